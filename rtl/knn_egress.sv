// Egress: skid buffer from the selector's result beats to the fabric, with block accounting.
module knn_egress
  import knn_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         port_enable,

  input  logic         eg_valid,
  input  logic [127:0] eg_data,
  input  logic         eg_last,
  output logic         eg_ready,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_last,

  input  logic         block_accepted,
  output logic         blocks_idle
);

  // The output register is the fourth entry.
  localparam int SKID = 3;
  localparam int ENTRIES = SKID + 1;

  // SKID ENTRIES
  logic [127:0] skid_data [SKID];
  logic [SKID-1:0] skid_last;
  logic [1:0]   skid_head;
  logic [1:0]   skid_tail;
  logic [2:0]   skid_count;
  logic [2:0]   skid_count_next;
  logic         output_free;
  logic         skid_to_output;
  logic         bypass;
  logic         skid_write;
  logic         output_valid_next;

  assign output_free = !out_valid || out_ready;
  assign skid_to_output = output_free && (skid_count != 3'd0);
  assign bypass = output_free && (skid_count == 3'd0) && eg_valid;
  assign skid_write = eg_valid && !bypass;
  assign skid_count_next = skid_count + {2'd0, skid_write} - {2'd0, skid_to_output};
  assign output_valid_next = output_free ? (skid_to_output || bypass) : 1'b1;

  always_ff @(posedge clk) begin
    if (skid_write) begin
      skid_data[skid_tail] <= eg_data;
      skid_last[skid_tail] <= eg_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_head <= 2'd0;
      skid_tail <= 2'd0;
      skid_count <= 3'd0;
    end else begin
      if (skid_to_output) begin
        skid_head <= (skid_head == 2'(SKID - 1)) ? 2'd0 : skid_head + 2'd1;
      end
      if (skid_write) begin
        skid_tail <= (skid_tail == 2'(SKID - 1)) ? 2'd0 : skid_tail + 2'd1;
      end
      skid_count <= skid_count_next;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    out_valid <= port_enable & output_valid_next;
  end

  always_ff @(posedge clk) begin
    if (skid_to_output) begin
      out_data <= skid_data[skid_head];
    end else if (bypass) begin
      out_data <= eg_data;
    end
  end

  // out_last is a control output, so it is reset to a known value like out_valid.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_last <= 1'b0;
    end else if (skid_to_output) begin
      out_last <= skid_last[skid_head];
    end else if (bypass) begin
      out_last <= eg_last;
    end
  end

  // SELECTOR CREDIT
  // Up to four beats may still arrive on eg_ready values already sent (ours,
  // the selector's copy, its launch register), so ready rises only when the
  // entries left cover the next four cycles.
  logic [1:0] ready_history;
  logic [2:0] entries_next;
  logic [2:0] in_flight;

  assign entries_next = skid_count_next + {2'd0, port_enable & output_valid_next};
  assign in_flight = {2'd0, eg_ready} + {2'd0, ready_history[0]} + {2'd0, ready_history[1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      eg_ready <= 1'b0;
      ready_history <= 2'b00;
    end else begin
      eg_ready <= ({1'b0, entries_next} + {1'b0, in_flight}) < 4'(ENTRIES);
      ready_history <= {ready_history[0], eg_ready};
    end
  end

  // BLOCKS OUTSTANDING
  logic [3:0] blocks_outstanding;
  logic       result_taken;

  assign result_taken = out_valid && out_ready && out_last;
  assign blocks_idle = blocks_outstanding == 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      blocks_outstanding <= 4'd0;
    end else begin
      blocks_outstanding <= blocks_outstanding + {3'd0, block_accepted} - {3'd0, result_taken};
    end
  end

endmodule
