// Processing element of the distance array: one INT8 multiply-accumulate.
module knn_pe
  import knn_pkg::*;
(
  input  logic                 clk,
  input  logic [7:0]           query_in,       // from the west
  input  logic [7:0]           candidate_in,   // from the north
  input  logic                 valid,          // accumulate stage controls
  input  logic                 first,
  input  logic                 last,
  output logic [7:0]           query_out,      // to the east
  output logic [7:0]           candidate_out,  // to the south
  output logic [ACC_WIDTH-1:0] sum             // sum of the last finished pass
);

  logic signed [7:0]           query_q;
  logic signed [7:0]           candidate_q;
  logic signed [15:0]          product_q;
  logic signed [ACC_WIDTH-1:0] product_wide;
  logic signed [ACC_WIDTH-1:0] partial;
  logic signed [ACC_WIDTH-1:0] total;
  logic signed [ACC_WIDTH-1:0] accumulator_q;
  logic        [ACC_WIDTH-1:0] sum_q;

  // OPERANDS
  always_ff @(posedge clk) begin
    query_q <= query_in;
    candidate_q <= candidate_in;
  end

  assign query_out = query_q;
  assign candidate_out = candidate_q;

  // MULTIPLY
  always_ff @(posedge clk) begin
    product_q <= 16'(query_q) * 16'(candidate_q);
  end

  // ACCUMULATE
  assign product_wide = {{(ACC_WIDTH - 16){product_q[15]}}, product_q};
  assign partial = first ? '0 : accumulator_q;
  assign total = partial + product_wide;

  always_ff @(posedge clk) begin
    if (valid) begin
      accumulator_q <= total;
    end
  end

  // HAND-OVER
  // The finished sum leaves the accumulator at once, so the next pass can start in the following cycle.
  always_ff @(posedge clk) begin
    if (valid && last) begin
      sum_q <= total;
    end
  end

  assign sum = sum_q;

endmodule
