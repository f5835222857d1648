// Checks on internal registers that no port shows, bound into the RTL by the own benches.

// A register of the single clock domain may change only at a rising edge of clk.
module knn_rising_edge_check #(
  parameter int WIDTH = 1,
  parameter string NAME = "register"
) (
  input logic             clk,
  input logic [WIDTH-1:0] value
);

  bit running = 1'b0;                 // values settle at time 0

  always @(posedge clk) begin
    running <= 1'b1;
  end

  always @(value) begin
    if (running && clk === 1'b0) begin
      $error("%m: %s changed while clk was low", NAME);
    end
  end

endmodule

// A PE's accumulator holds across every edge at which its stage has no valid word.
module knn_accumulator_check #(
  parameter int WIDTH = 22
) (
  input logic             clk,
  input logic             valid,
  input logic [WIDTH-1:0] accumulator
);

  logic             idle_edge = 1'b0;
  logic [WIDTH-1:0] held;

  always @(posedge clk) begin
    idle_edge <= valid === 1'b0;
    held <= accumulator;
  end

  always @(negedge clk) begin
    if (idle_edge && accumulator !== held) begin
      $error("%m: accumulator changed at an edge with no valid word");
    end
  end

endmodule

// BINDINGS
bind knn_candidate_store knn_rising_edge_check #(
  .WIDTH (knn_pkg::COLUMNS * 128),
  .NAME  ("staging word")
) u_staging_edge_check (
  .clk   (clk),
  .value (staging_word)
);

bind knn_candidate_store knn_rising_edge_check #(
  .WIDTH (knn_pkg::COLUMNS * 128),
  .NAME  ("current word")
) u_current_edge_check (
  .clk   (clk),
  .value (current_q)
);

bind knn_pe knn_accumulator_check #(
  .WIDTH (knn_pkg::ACC_WIDTH)
) u_accumulator_check (
  .clk         (clk),
  .valid       (valid),
  .accumulator (accumulator_q)
);
