// Distance unit: candidate norms and the rows of eight distances.
module knn_distance
  import knn_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst,
  input  logic                                           pass_last,   // last word of a pass in the tile input register
  input  logic                                           pass_norm,
  input  logic [PASS_WIDTH-1:0]                          pass_index,
  input  logic [COLUMNS-1:0][QUERIES-1:0][ACC_WIDTH-1:0] sums,
  output logic                                           push_valid,
  output logic [7:0]                                     push_addr,
  output logic [ROW_WIDTH-1:0]                           push_data
);

  // Cycles after the last word of a pass is in the tile input register. Column c's sums are all
  // complete at SUM_DELAY + c and its norm is read two cycles earlier.
  localparam int SUM_DELAY = 11;
  localparam int NORM_DELAY = SUM_DELAY - 2;
  localparam int DONE_STAGES = SUM_DELAY + COLUMNS - 1;
  localparam int BASE_WIDTH = PASS_WIDTH + 2;

  logic [DONE_STAGES:1]                  done_q;
  logic [BASE_WIDTH-1:0]                 base_q;
  logic                                  norm_pass_q;
  logic [BASE_WIDTH-1:0]                 drain_base_q;
  logic                                  drain_norm_q;
  logic                                  read_slot;
  logic [BASE_WIDTH-1:0]                 read_address;
  logic                                  norm_read;
  logic                                  norm_pending_q;
  /* verilator lint_off UNUSEDSIGNAL */
  // A squared norm fits the accumulator width, so the upper bits are sign copies.
  logic [NORM_WIDTH-1:0]                 norm_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [ACC_WIDTH-1:0]                  norm_q;
  logic                                  sum_slot;
  logic [BASE_WIDTH-1:0]                 sum_address;
  logic [QUERIES-1:0][ACC_WIDTH-1:0]     column_sums;
  logic [COLUMNS-1:0][ACC_WIDTH-1:0]     diagonals;
  logic [ACC_WIDTH-1:0]                  diagonal_sum;
  logic                                  sum_in_range;
  logic                                  norm_write;
  logic [NORM_WIDTH-1:0]                 norm_write_data;

  // PASS TRACKING
  always_ff @(posedge clk) begin
    if (rst) begin
      done_q <= '0;
    end else begin
      done_q <= {done_q[DONE_STAGES-1:1], pass_last};
    end
  end

  always_ff @(posedge clk) begin
    if (pass_last) begin
      base_q <= BASE_WIDTH'(COLUMNS) * BASE_WIDTH'(pass_index);
      norm_pass_q <= pass_norm;
    end
  end

  // Passes can follow every 8 cycles, so the drain works from a second copy taken just before the
  // next pass can overwrite the first.
  always_ff @(posedge clk) begin
    if (done_q[NORM_DELAY-1]) begin
      drain_base_q <= base_q;
      drain_norm_q <= norm_pass_q;
    end
  end

  // NORM READ
  always_comb begin
    read_slot = 1'b0;
    read_address = drain_base_q;
    for (int c = 0; c < COLUMNS; c++) begin
      if (done_q[NORM_DELAY+c]) begin
        read_slot = 1'b1;
        read_address = drain_base_q + BASE_WIDTH'(c);
      end
    end
  end

  assign norm_read = read_slot && !drain_norm_q && (read_address < BASE_WIDTH'(TILE_ROWS));

  always_ff @(posedge clk) begin
    if (rst) begin
      norm_pending_q <= 1'b0;
    end else begin
      norm_pending_q <= norm_read;
    end
  end

  always_ff @(posedge clk) begin
    if (norm_pending_q) begin
      norm_q <= norm_data[ACC_WIDTH-1:0];
    end
  end

  // COLUMN SELECT
  for (genvar c = 0; c < COLUMNS; c++) begin : gen_diagonal
    assign diagonals[c] = sums[c][c];
  end

  always_comb begin
    sum_slot = 1'b0;
    sum_address = drain_base_q;
    column_sums = '0;
    diagonal_sum = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      if (done_q[SUM_DELAY+c]) begin
        sum_slot = 1'b1;
        sum_address = drain_base_q + BASE_WIDTH'(c);
        column_sums = sums[c];
        diagonal_sum = diagonals[c];
      end
    end
  end

  assign sum_in_range = sum_address < BASE_WIDTH'(TILE_ROWS);

  // DISTANCES
  for (genvar q = 0; q < QUERIES; q++) begin : gen_query
    logic signed [DIST_WIDTH-1:0] norm_wide;
    logic signed [DIST_WIDTH-1:0] dot_wide;

    assign norm_wide = {{(DIST_WIDTH - ACC_WIDTH){norm_q[ACC_WIDTH-1]}}, norm_q};
    assign dot_wide = {{(DIST_WIDTH - ACC_WIDTH){column_sums[q][ACC_WIDTH-1]}}, column_sums[q]};
    assign push_data[DIST_WIDTH*q +: DIST_WIDTH] = norm_wide - (dot_wide <<< 1);
  end

  assign push_valid = sum_slot && !drain_norm_q && sum_in_range;
  assign push_addr = sum_address[7:0];

  // NORM SRAM
  assign norm_write = sum_slot && drain_norm_q && sum_in_range;
  assign norm_write_data = {{(NORM_WIDTH - ACC_WIDTH){diagonal_sum[ACC_WIDTH-1]}}, diagonal_sum};

  knn_sram_256x32 u_norm_ram (
    .clk        (clk),
    .enable     (norm_read | norm_write),
    .write      (norm_write),
    .addr       (norm_write ? sum_address[7:0] : read_address[7:0]),
    .write_data (norm_write_data),
    .read_data  (norm_data)
  );

  // CHECKS
`ifndef SYNTHESIS
  logic reset_seen;

  knn_check_guard u_check_guard (.clk(clk), .rst(rst), .armed(reset_seen));

  always @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (!(norm_read && norm_write))
      else $error("norm read meets a norm write");
    end
  end
`endif

endmodule
