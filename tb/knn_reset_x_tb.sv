`timescale 1ns / 1ps

module knn_reset_x_tb;

  localparam int RESET_EDGES = 4;
  localparam int READY_LIMIT = 16;
  localparam int IDLE_CYCLES = 200;
  localparam int CONFIG_CYCLES = 100;
  localparam int CONTROLS = 33;

  logic out_ready = 1'b1;

  `include "tb/knn_top_harness.svh"

  // CONTROL SIGNALS
  logic [CONTROLS-1:0] control;
  string               control_name [CONTROLS];

  assign control = {
    in_ready, out_valid, out_last,
    dut.u_tile0.row_valid, dut.u_tile0.ft_req_out_valid, dut.u_tile0.ft_row_out_valid,
    dut.u_tile1.row_valid, dut.u_tile1.ft_req_out_valid, dut.u_tile1.ft_row_out_valid,
    dut.u_tile2.row_valid, dut.u_tile2.ft_req_out_valid, dut.u_tile2.ft_row_out_valid,
    dut.u_tile3.row_valid, dut.u_tile3.ft_req_out_valid, dut.u_tile3.ft_row_out_valid,
    dut.u_selector.eg_valid, dut.u_selector.eg_last,
    dut.u_selector.seq_drained, dut.u_selector.seq_block_done,
    dut.u_selector.req0_valid, dut.u_selector.req1_valid,
    dut.u_selector.req2_valid, dut.u_selector.req3_valid,
    dut.u_load_station0.out_valid, dut.u_load_station1.out_valid,
    dut.u_load_station2.out_valid, dut.u_load_station3.out_valid,
    dut.u_bcast_station0.out_valid, dut.u_bcast_station1.out_valid,
    dut.u_bcast_station2.out_valid, dut.u_bcast_station3.out_valid,
    dut.seq_block_valid, dut.seq_ready
  };

  string tile_outputs [3];
  string selector_outputs [8];
  int    index;

  initial begin
    tile_outputs = '{"row_valid", "ft_req_out_valid", "ft_row_out_valid"};
    selector_outputs = '{"eg_valid", "eg_last", "seq_drained", "seq_block_done",
                         "req0_valid", "req1_valid", "req2_valid", "req3_valid"};
    index = 0;
    control_name[index++] = "in_ready";
    control_name[index++] = "out_valid";
    control_name[index++] = "out_last";
    for (int t = 0; t < 4; t++) begin
      foreach (tile_outputs[o]) begin
        control_name[index++] = $sformatf("u_tile%0d.%s", t, tile_outputs[o]);
      end
    end
    foreach (selector_outputs[o]) begin
      control_name[index++] = {"u_selector.", selector_outputs[o]};
    end
    for (int s = 0; s < 4; s++) begin
      control_name[index++] = $sformatf("u_load_station%0d.out_valid", s);
    end
    for (int s = 0; s < 4; s++) begin
      control_name[index++] = $sformatf("u_bcast_station%0d.out_valid", s);
    end
    control_name[index++] = "seq_block_valid";
    control_name[index++] = "seq_ready";
  end

  // CHECKS
  int    errors = 0;
  bit    checking = 1'b0;
  int    checked_cycles = 0;
  int    unknown_cycles [CONTROLS];
  string first_unknown [CONTROLS];

  function automatic void fail(string message);
    errors++;
    $display("%t: %s", $realtime, message);
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      for (int i = 0; i < CONTROLS; i++) begin
        if (control[CONTROLS-1-i] !== 1'b0 && control[CONTROLS-1-i] !== 1'b1) begin
          if (unknown_cycles[i] == 0) begin
            first_unknown[i] = $sformatf("%t", $realtime);
          end
          unknown_cycles[i]++;
          errors++;
        end
      end
    end
  end

  task automatic finish_run();
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_cycles[i] != 0) begin
        $display("%s unknown in %0d of %0d cycles, first at %s", control_name[i], unknown_cycles[i],
                 checked_cycles, first_unknown[i]);
      end
    end
    if (errors == 0) begin
      $display("checked %0d control signals over %0d cycles", CONTROLS, checked_cycles);
      $display("RESET-X PASS");
      $finish;
    end
    $display("%0d errors", errors);
    $display("RESET-X FAIL");
    $fatal(1);
  endtask

  // X INJECTION
  // With +inject_x the sequencer's pending block count is forced unknown for
  // one cycle, so the run must fail.
  task automatic inject_x();
    force dut.u_sequencer.pending_count = 'x;
    @(negedge clk);
    release dut.u_sequencer.pending_count;
  endtask

  // SEQUENCE
  int edges;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    edges = 0;
    repeat (RESET_EDGES) @(negedge clk);
    if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
      fail($sformatf("in reset, in_ready is %b and out_valid is %b", in_ready, out_valid));
    end
    rst_n = 1'b1;

    while (in_ready !== 1'b1 && edges < READY_LIMIT) begin
      @(negedge clk);
      edges++;
    end
    if (in_ready !== 1'b1) begin
      fail($sformatf("in_ready is %b %0d edges after the release", in_ready, edges));
      finish_run();
    end
    $display("in_ready rose %0d edges after the release", edges);
    checking = 1'b1;

    if ($test$plusargs("inject_x")) begin
      repeat (20) @(negedge clk);
      inject_x();
      repeat (IDLE_CYCLES - 21) @(negedge clk);
    end else begin
      repeat (IDLE_CYCLES) @(negedge clk);
    end

    // one CONFIG of N 16, K 4, D 8
    in_data[3:0] = 4'd1;
    in_data[26:16] = 11'd16;
    in_data[37:32] = 6'd4;
    in_data[46:40] = 7'd8;
    in_last = 1'b1;
    in_valid = 1'b1;
    do @(posedge clk); while (in_ready !== 1'b1);
    @(negedge clk);
    in_valid = 1'b0;
    in_last = 1'b0;
    in_data = '0;

    repeat (CONFIG_CYCLES) @(negedge clk);
    finish_run();
  end

  // WATCHDOG
  initial begin
    repeat (RESET_EDGES + READY_LIMIT + IDLE_CYCLES + CONFIG_CYCLES + 1000) @(negedge clk);
    fail("watchdog: run did not finish");
    finish_run();
  end

endmodule
