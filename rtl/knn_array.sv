// Systolic array of eight query rows by COLUMNS candidate columns.
module knn_array
  import knn_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst,
  input  logic                                          scan_en,
  input  logic                                          word_valid,      // tile input register
  input  logic [8*QUERIES-1:0]                          word_data,
  input  logic                                          word_first,
  input  logic                                          word_last,
  input  logic                                          word_norm,
  input  logic                                          word_pad,
  input  logic [3:0]                                    word_byte,       // dimension mod 16
  input  logic [COLUMNS-1:0][127:0]                     candidate_word,  // current word per column
  output logic [COLUMNS-1:0][QUERIES-1:0][ACC_WIDTH-1:0] sums
);

  // Stage s of the control line holds the controls of the word that was in the tile input
  // register s + 1 cycles earlier. PE (r, c) accumulates at stage r + c + 2.
  localparam int LAST_STAGE = QUERIES + COLUMNS;

  logic [LAST_STAGE:0]   stage_valid;
  logic [LAST_STAGE:0]   stage_first;
  logic [LAST_STAGE:0]   stage_last;
  logic [QUERIES-1:0]    stage_norm;
  logic                  stage_pad;
  logic [3:0]            stage_byte;
  logic                  first_row_valid;
  logic                  array_enable;
  logic                  array_clk;
  logic [8*QUERIES-1:0]  word_q;
  logic [COLUMNS-1:0][7:0] column_feed;
  logic [QUERIES-1:0][7:0] row_feed;
  /* verilator lint_off UNUSEDSIGNAL */
  // The east column and the south row pass nothing on.
  logic [QUERIES-1:0][COLUMNS-1:0][7:0] query_link;
  logic [QUERIES-1:0][COLUMNS-1:0][7:0] candidate_link;
  /* verilator lint_on UNUSEDSIGNAL */

  // CONTROL LINE
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LAST_STAGE-1:0], word_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_first <= {stage_first[LAST_STAGE-1:0], word_first};
    stage_last <= {stage_last[LAST_STAGE-1:0], word_last};
    stage_norm <= {stage_norm[QUERIES-2:0], word_norm};
    stage_pad <= word_pad;
    stage_byte <= word_byte;
  end

  assign first_row_valid = stage_valid[0];

  // ARRAY CLOCK GATE
  // The data registers below run only while a word is between the tile input register and the
  // last hand-over.
  assign array_enable = word_valid | first_row_valid | (|stage_valid[LAST_STAGE:1]);

  knn_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (array_enable),
    .scan_en   (scan_en),
    .gated_clk (array_clk)
  );

  // FIRST ROW INPUT REGISTER
  always_ff @(posedge array_clk) begin
    word_q <= word_data;
  end

  // CANDIDATE FEED
  // Every column selects its byte from a current word that changes for all columns at once, and
  // column c then delays the byte by c cycles to follow the skew.
  for (genvar c = 0; c < COLUMNS; c++) begin : gen_column
    logic [7:0] selected;

    assign selected = stage_pad ? 8'd0 : candidate_word[c][8*stage_byte +: 8];

    if (c == 0) begin : gen_direct
      assign column_feed[c] = selected;
    end else begin : gen_skew
      logic [c-1:0][7:0] skew_q;

      always_ff @(posedge array_clk) begin
        skew_q[0] <= selected;
        for (int i = 1; i < c; i++) begin
          skew_q[i] <= skew_q[i-1];
        end
      end

      assign column_feed[c] = skew_q[c-1];
    end
  end

  // QUERY FEED
  // In a norm pass row r takes column r's candidate bytes, which reach the west edge of row r
  // in the same cycle as they reach the north edge of column r.
  for (genvar r = 0; r < QUERIES; r++) begin : gen_row
    logic [7:0] query_skewed;
    logic [7:0] norm_byte;

    if (r == 0) begin : gen_direct
      assign query_skewed = word_q[7:0];
    end else begin : gen_skew
      logic [r-1:0][7:0] skew_q;

      always_ff @(posedge array_clk) begin
        skew_q[0] <= word_q[8*r +: 8];
        for (int i = 1; i < r; i++) begin
          skew_q[i] <= skew_q[i-1];
        end
      end

      assign query_skewed = skew_q[r-1];
    end

    if (r < COLUMNS) begin : gen_norm_column
      assign norm_byte = column_feed[r];
    end else begin : gen_norm_zero
      assign norm_byte = 8'd0;
    end

    assign row_feed[r] = stage_norm[r] ? norm_byte : query_skewed;
  end

  // PROCESSING ELEMENTS
  for (genvar r = 0; r < QUERIES; r++) begin : gen_pe_row
    for (genvar c = 0; c < COLUMNS; c++) begin : gen_pe
      logic [7:0] query_in;
      logic [7:0] candidate_in;

      if (c == 0) begin : gen_west
        assign query_in = row_feed[r];
      end else begin : gen_inner_west
        assign query_in = query_link[r][c-1];
      end

      if (r == 0) begin : gen_north
        assign candidate_in = column_feed[c];
      end else begin : gen_inner_north
        assign candidate_in = candidate_link[r-1][c];
      end

      knn_pe u_pe (
        .clk           (array_clk),
        .query_in      (query_in),
        .candidate_in  (candidate_in),
        .valid         (stage_valid[r+c+2]),
        .first         (stage_first[r+c+2]),
        .last          (stage_last[r+c+2]),
        .query_out     (query_link[r][c]),
        .candidate_out (candidate_link[r][c]),
        .sum           (sums[c][r])
      );
    end
  end

endmodule
