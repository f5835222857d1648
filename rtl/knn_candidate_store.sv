// Candidate SRAMs with the staging and current word registers of each array column.
module knn_candidate_store
  import knn_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      load_valid,
  input  logic [7:0]                load_addr,
  input  logic [1:0]                load_word,
  input  logic [127:0]              load_data,
  input  logic                      read_valid,
  input  logic [7:0]                read_addr,
  input  logic [1:0]                read_word,
  input  logic [1:0]                read_column,
  input  logic                      segment_start,   // first word of a segment in the tile input register
  output logic [COLUMNS-1:0][127:0] current_word
);

  localparam int WORDS = MAX_DIMS / 16;

  logic [WORDS-1:0][127:0]   read_data;
  logic                      pending_valid_q;
  logic [1:0]                pending_word_q;
  logic [1:0]                pending_column_q;
  logic [127:0]              landing;
  logic [COLUMNS-1:0][127:0] staging_word;
  logic [COLUMNS-1:0][127:0] current_q;
  logic                      current_clk;

  // WORD SRAMS
  for (genvar k = 0; k < WORDS; k++) begin : gen_word
    logic load_hit;
    logic read_hit;

    assign load_hit = load_valid && (load_word == 2'(k));
    assign read_hit = read_valid && (read_word == 2'(k));

    knn_sram_256x128 u_ram (
      .clk        (clk),
      .enable     (load_hit | read_hit),
      .write      (load_hit),
      .addr       (load_valid ? load_addr : read_addr),
      .write_data (load_data),
      .read_data  (read_data[k])
    );
  end

  // READ PIPELINE
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid_q <= 1'b0;
    end else begin
      pending_valid_q <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    pending_word_q <= read_word;
    pending_column_q <= read_column;
  end

  assign landing = read_data[pending_word_q];

  // STAGING
  // A column's staging register loads only in the cycle after a read for that column, because the
  // SRAM output is not defined after a cycle without a read.
  for (genvar c = 0; c < COLUMNS; c++) begin : gen_staging
    logic         staging_clk;
    logic [127:0] word_q;

    knn_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (pending_valid_q && (pending_column_q == 2'(c))),
      .scan_en   (scan_en),
      .gated_clk (staging_clk)
    );

    always_ff @(posedge staging_clk) begin
      word_q <= landing;
    end

    assign staging_word[c] = word_q;
  end

  // CURRENT WORDS
  // Every column takes its next word while the segment's first word is in the tile input register,
  // because with 8-cycle passes column 0's staging register is reloaded two cycles later.
  knn_clock_gate u_current_gate (
    .clk       (clk),
    .enable    (segment_start),
    .scan_en   (scan_en),
    .gated_clk (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_q <= staging_word;
  end

  assign current_word = current_q;

  // CHECKS
`ifndef SYNTHESIS
  logic reset_seen;

  knn_check_guard u_check_guard (.clk(clk), .rst(rst), .armed(reset_seen));

  always @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (!(load_valid && read_valid))
      else $error("load write meets a candidate read");
    end
  end
`endif

endmodule
