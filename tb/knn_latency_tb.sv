`timescale 1ns / 1ps

module knn_latency_tb;
  import knn_pkg::*;

  localparam int POINTS = 64;
  localparam int BROADCAST_LIMIT = 6;
  localparam int FETCH_LIMIT = 8;
  localparam int COMPARE_CYCLES = 1;
  localparam int QUIET_CYCLES = 64;
  localparam int STAGES = 5;

  logic out_ready = 1'b1;

  `include "tb/knn_top_harness.svh"

  // PROBES
  // Stage 0 is the bank read, 1 the bank output register, 2 the station, 3 the tile
  // input register and 4 the first array row.
  logic bank_read_probe;
  logic bank_out_probe;
  logic [TILES-1:0] station_probe;
  logic [TILES-1:0] tile_input_probe;
  logic [TILES-1:0] first_row_probe;
  logic [TILES-1:0] request_probe;
  logic [TILES-1:0] row_probe;
  logic accept_probe;

`ifdef NETLIST
  // The registers are found in the netlists by tb/latency_netlist.py. The merge units'
  // accept flag has no load and is removed by synthesis, so the compare is left to the RTL.
  `include "latency_probes.svh"
  assign accept_probe = 1'b0;
`else
  assign bank_read_probe = dut.u_query_bank.read_valid;
  assign bank_out_probe = dut.u_query_bank.out_valid;
  assign station_probe = {dut.u_bcast_station3.out_valid, dut.u_bcast_station2.out_valid,
                          dut.u_bcast_station1.out_valid, dut.u_bcast_station0.out_valid};
  assign tile_input_probe = {dut.u_tile3.bcast_valid_q, dut.u_tile2.bcast_valid_q,
                             dut.u_tile1.bcast_valid_q, dut.u_tile0.bcast_valid_q};
  assign first_row_probe = {dut.u_tile3.u_array.first_row_valid, dut.u_tile2.u_array.first_row_valid,
                            dut.u_tile1.u_array.first_row_valid, dut.u_tile0.u_array.first_row_valid};
  assign request_probe = {dut.u_selector.req3_valid, dut.u_selector.req2_valid,
                          dut.u_selector.req1_valid, dut.u_selector.req0_valid};
  assign row_probe = dut.u_selector.row_valid_q;
  assign accept_probe = dut.u_selector.g_merge[0].u_merge.accept_valid;
`endif

  logic [STAGES-1:0] broadcast [TILES];
  logic [TILES-1:0] request;
  logic [TILES-1:0] row;
  logic accept;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      broadcast[t] = {first_row_probe[t], tile_input_probe[t], station_probe[t], bank_out_probe, bank_read_probe};
    end
    request = request_probe;
    row = row_probe;
    accept = accept_probe;
  end

  // MEASUREMENT
  // Once armed, the first cycle in which each probe is high is kept. The bench arms
  // in a quiet period, so these are the first rising edges of the next block.
  longint cycle = 0;
  bit armed = 1'b0;
  longint broadcast_first [TILES][STAGES];
  longint request_first [TILES];
  longint row_first [TILES];
  longint rows_last = -1;
  longint accept_first = -1;
  longint results = 0;

  always @(posedge clk) begin
    cycle++;
    if (out_valid === 1'b1) begin
      results++;
    end
    if (armed) begin
      for (int t = 0; t < TILES; t++) begin
        for (int s = 0; s < STAGES; s++) begin
          if (broadcast_first[t][s] < 0 && broadcast[t][s] === 1'b1) broadcast_first[t][s] = cycle;
        end
        if (request_first[t] < 0 && request[t] === 1'b1) request_first[t] = cycle;
        if (request_first[t] >= 0 && row_first[t] < 0 && row[t] === 1'b1) row_first[t] = cycle;
      end
      if (accept_first < 0 && accept === 1'b1) accept_first = cycle;
      if (accept_first < 0 && row !== '0) rows_last = cycle;
    end
  end

  // TRAFFIC
  logic [256:0] beats [$];

  always @(negedge clk) begin
    if (beats.size() > 0) begin
      in_valid = 1'b1;
      {in_last, in_data} = beats[0];
    end else begin
      in_valid = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst_n && in_valid && in_ready) begin
      void'(beats.pop_front());
    end
  end

  function automatic void send_config(int count, int k, int dims);
    logic [255:0] header = '0;
    header[3:0] = 4'd1;
    header[26:16] = 11'(count);
    header[37:32] = 6'(k);
    header[46:40] = 7'(dims);
    beats.push_back({1'b1, header});
  endfunction

  function automatic void send_load(int count);
    logic [255:0] header = '0;
    header[3:0] = 4'd2;
    header[42:32] = 11'(count);
    beats.push_back({1'b0, header});
    for (int j = 0; j < 2 * count; j++) begin
      logic [255:0] word;
      for (int w = 0; w < 8; w++) begin
        word[32 * w +: 32] = $urandom;
      end
      beats.push_back({j == 2 * count - 1, word});
    end
  endfunction

  function automatic void send_query();
    logic [255:0] header = '0;
    header[3:0] = 4'd3;
    beats.push_back({1'b0, header});
    for (int b = 0; b < 16; b++) begin
      logic [255:0] word;
      for (int w = 0; w < 8; w++) begin
        word[32 * w +: 32] = $urandom;
      end
      beats.push_back({b == 15, word});
    end
  endfunction

  function automatic bit probes_quiet();
    for (int t = 0; t < TILES; t++) begin
      if (broadcast[t] !== '0) return 1'b0;
    end
    return request === '0 && row === '0 && accept === 1'b0;
  endfunction

  // RUN
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR: %s", message);
  endfunction

  initial begin
    static int quiet = 0;
    static int waited = 0;
    longint broadcast_latency [TILES];

    for (int t = 0; t < TILES; t++) begin
      for (int s = 0; s < STAGES; s++) begin
        broadcast_first[t][s] = -1;
      end
      request_first[t] = -1;
      row_first[t] = -1;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    send_config(POINTS, 32, MAX_DIMS);
    send_load(POINTS);
    send_query();

    // The first block also runs the norm sweep. The bench arms once it has gone quiet,
    // so the second block, with passes only, is measured.
    while ((results < QUERIES * 4 || quiet < QUIET_CYCLES) && waited < 20000) begin
      @(negedge clk);
      waited++;
      quiet = beats.size() == 0 && probes_quiet() ? quiet + 1 : 0;
    end
    if (waited >= 20000) fail("first block never finished");
    armed = 1'b1;
    send_query();
    waited = 0;
    while (results < 2 * QUERIES * 4 && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (results < 2 * QUERIES * 4) fail($sformatf("only %0d result beats arrived", results));

    // broadcast
    for (int t = 0; t < TILES; t++) begin
      $display("tile %0d broadcast stages at cycles %0d %0d %0d %0d %0d", t, broadcast_first[t][0],
               broadcast_first[t][1], broadcast_first[t][2], broadcast_first[t][3], broadcast_first[t][4]);
      for (int s = 1; s < STAGES; s++) begin
        if (broadcast_first[t][s] < 0 || broadcast_first[t][s] <= broadcast_first[t][s - 1]) begin
          fail($sformatf("tile %0d broadcast stage %0d out of order", t, s));
        end
      end
      broadcast_latency[t] = broadcast_first[t][4] - broadcast_first[t][0];
      $display("FIGURE bcast_latency_tile%0d %0d", t, broadcast_latency[t]);
      if (broadcast_latency[t] > BROADCAST_LIMIT) begin
        fail($sformatf("tile %0d broadcast latency %0d exceeds %0d", t, broadcast_latency[t], BROADCAST_LIMIT));
      end
      if (broadcast_latency[t] != broadcast_latency[0]) begin
        fail($sformatf("tile %0d broadcast latency differs from tile 0", t));
      end
    end

    // row fetch
    for (int t = 0; t < TILES; t++) begin
      longint latency;
      latency = row_first[t] - request_first[t];
      $display("tile %0d request at cycle %0d, row at cycle %0d", t, request_first[t], row_first[t]);
      $display("FIGURE fetch_latency_tile%0d %0d", t, latency);
      if (request_first[t] < 0 || row_first[t] < 0) begin
        fail($sformatf("tile %0d fetch not seen", t));
      end else if (latency > FETCH_LIMIT) begin
        fail($sformatf("tile %0d fetch latency %0d exceeds %0d", t, latency, FETCH_LIMIT));
      end
    end

    // accept-or-drop compare
`ifdef NETLIST
    $display("compare not measured: the netlist has no accept flag");
`else
    $display("rows last in the input registers at cycle %0d, accept at cycle %0d", rows_last, accept_first);
    $display("FIGURE compare_cycles %0d", accept_first - rows_last);
    if (rows_last < 0 || accept_first < 0 || accept_first - rows_last != COMPARE_CYCLES) begin
      fail($sformatf("compare takes %0d cycles, not %0d", accept_first - rows_last, COMPARE_CYCLES));
    end
`endif

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
