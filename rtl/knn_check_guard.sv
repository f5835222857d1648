// Simulation-only enable for a module's assertions once its reset has been seen.
module knn_check_guard (
  input  logic clk,
  input  logic rst,
  output logic armed
);

  // The reset reaches a partition through four flops, whose random start can
  // assert rst for a few edges before the true reset arrives. The checks start
  // once rst has been asserted on five edges in a row.
  int unsigned reset_edges = 0;
  logic        armed_q     = 1'b0;

  always @(posedge clk) begin
    reset_edges <= rst ? reset_edges + 1 : 0;
    if (rst && reset_edges >= 4) begin
      armed_q <= 1'b1;
    end
  end

  assign armed = armed_q;

endmodule
