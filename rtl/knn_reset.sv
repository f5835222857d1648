// Reset synchronizer, top reset stretch and partition reset copies.
module knn_reset
  import knn_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  output logic             top_rst,
  output logic             port_enable,
  output logic [TILES-1:0] tile_rst_n,
  output logic             selector_rst_n
);

  localparam int STRETCH = 8;

  logic       rst_meta;
  logic       rst_sync;
  logic [3:0] stretch_count;

  // TWO-STAGE CAPTURE
  always_ff @(posedge clk) begin
    rst_meta <= ~rst_n;
    rst_sync <= rst_meta;
  end

  // TOP RESET STRETCH
  // The top stays in reset 8 cycles past rst_sync, so every partition has
  // left its own reset and gone idle before the top logic runs again.
  always_ff @(posedge clk) begin
    if (rst_sync) begin
      stretch_count <= 4'(STRETCH);
    end else if (stretch_count != 4'd0) begin
      stretch_count <= stretch_count - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    top_rst <= rst_sync | (stretch_count != 4'd0);
  end

  // Port handshakes close from the edge that first samples rst_n low and stay
  // closed until the stretched top reset has ended.
  assign port_enable = rst_n & ~rst_meta & ~rst_sync & ~top_rst;

  // PARTITION RESETS
  always_ff @(posedge clk) begin
    tile_rst_n <= {TILES{~rst_sync}};
    selector_rst_n <= ~rst_sync;
  end

endmodule
