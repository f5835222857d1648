// Distance tile: candidate store, systolic array, distance unit and row store.
module knn_tile
  import knn_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // The chains are stitched by the flow after synthesis.
  input  logic [1:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]           scan_out,

  input  logic                 load_valid,
  input  logic [7:0]           load_addr,
  input  logic [1:0]           load_word,
  input  logic [127:0]         load_data,

  input  logic                 bcast_valid,
  input  logic [63:0]          bcast_data,
  input  logic                 bcast_ctrl_first,
  input  logic                 bcast_ctrl_last,
  input  logic                 bcast_ctrl_norm,
  input  logic                 bcast_ctrl_pad,
  /* verilator lint_off UNUSEDSIGNAL */
  // Only the byte within the word is needed, because segments arrive in order.
  input  logic [3:0]           bcast_ctrl_dim,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]           bcast_ctrl_pass,
  input  logic                 bcast_ctrl_read,
  input  logic [7:0]           bcast_ctrl_read_addr,
  input  logic [1:0]           bcast_ctrl_read_word,
  input  logic [1:0]           bcast_ctrl_read_column,

  input  logic                 req_valid,
  input  logic [7:0]           req_addr,
  output logic                 row_valid,
  output logic [191:0]         row_data,

  input  logic                 ft_req_in_valid,
  input  logic [7:0]           ft_req_in_addr,
  output logic                 ft_req_out_valid,
  output logic [7:0]           ft_req_out_addr,
  input  logic                 ft_row_in_valid,
  input  logic [191:0]         ft_row_in_data,
  output logic                 ft_row_out_valid,
  output logic [191:0]         ft_row_out_data
);

  logic                        rst_n_q;
  logic                        rst;

  logic                        load_valid_q;
  logic [7:0]                  load_addr_q;
  logic [1:0]                  load_word_q;
  logic [127:0]                load_data_q;

  logic                        bcast_valid_q;
  logic [63:0]                 bcast_data_q;
  logic                        bcast_first_q;
  logic                        bcast_last_q;
  logic                        bcast_norm_q;
  logic                        bcast_pad_q;
  logic [3:0]                  bcast_byte_q;
  logic [7:0]                  bcast_pass_q;
  logic                        bcast_read_q;
  logic [7:0]                  bcast_read_addr_q;
  logic [1:0]                  bcast_read_word_q;
  logic [1:0]                  bcast_read_column_q;

  logic                        req_valid_q;
  logic [7:0]                  req_addr_q;

  logic [COLUMNS-1:0][127:0]                     current_word;
  logic [COLUMNS-1:0][QUERIES-1:0][ACC_WIDTH-1:0] sums;
  logic                                          push_valid;
  logic [7:0]                                    push_addr;
  logic [ROW_WIDTH-1:0]                          push_data;

  // RESET
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign rst = ~rst_n_q;

  assign scan_out = 2'b00;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      load_valid_q <= 1'b0;
      bcast_valid_q <= 1'b0;
      bcast_read_q <= 1'b0;
      req_valid_q <= 1'b0;
    end else begin
      load_valid_q <= load_valid;
      bcast_valid_q <= bcast_valid;
      bcast_read_q <= bcast_ctrl_read;
      req_valid_q <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    load_addr_q <= load_addr;
    load_word_q <= load_word;
    load_data_q <= load_data;
    bcast_data_q <= bcast_data;
    bcast_first_q <= bcast_ctrl_first;
    bcast_last_q <= bcast_ctrl_last;
    bcast_norm_q <= bcast_ctrl_norm;
    bcast_pad_q <= bcast_ctrl_pad;
    bcast_byte_q <= bcast_ctrl_dim;
    bcast_pass_q <= bcast_ctrl_pass;
    bcast_read_addr_q <= bcast_ctrl_read_addr;
    bcast_read_word_q <= bcast_ctrl_read_word;
    bcast_read_column_q <= bcast_ctrl_read_column;
    req_addr_q <= req_addr;
  end

  // CANDIDATES
  knn_candidate_store u_candidates (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .load_valid    (load_valid_q),
    .load_addr     (load_addr_q),
    .load_word     (load_word_q),
    .load_data     (load_data_q),
    .read_valid    (bcast_read_q),
    .read_addr     (bcast_read_addr_q),
    .read_word     (bcast_read_word_q),
    .read_column   (bcast_read_column_q),
    .segment_start (bcast_valid_q && (bcast_byte_q == 4'd0)),
    .current_word  (current_word)
  );

  // ARRAY
  knn_array u_array (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .word_valid     (bcast_valid_q),
    .word_data      (bcast_data_q),
    .word_first     (bcast_first_q),
    .word_last      (bcast_last_q),
    .word_norm      (bcast_norm_q),
    .word_pad       (bcast_pad_q),
    .word_byte      (bcast_byte_q),
    .candidate_word (current_word),
    .sums           (sums)
  );

  // DISTANCES
  knn_distance u_distance (
    .clk        (clk),
    .rst        (rst),
    .pass_last  (bcast_valid_q && bcast_last_q),
    .pass_norm  (bcast_norm_q),
    .pass_index (bcast_pass_q),
    .sums       (sums),
    .push_valid (push_valid),
    .push_addr  (push_addr),
    .push_data  (push_data)
  );

  // ROW STORE
  knn_row_store u_rows (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .request_valid (req_valid_q),
    .request_addr  (req_addr_q),
    .push_valid    (push_valid),
    .push_addr     (push_addr),
    .push_data     (push_data),
    .row_valid     (row_valid),
    .row_data      (row_data)
  );

  // FEEDTHROUGHS
  knn_station #(
    .WIDTH (8)
  ) u_ft_req_station (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (ft_req_in_valid),
    .in_data   (ft_req_in_addr),
    .out_valid (ft_req_out_valid),
    .out_data  (ft_req_out_addr)
  );

  knn_station #(
    .WIDTH (ROW_WIDTH)
  ) u_ft_row_station (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (ft_row_in_valid),
    .in_data   (ft_row_in_data),
    .out_valid (ft_row_out_valid),
    .out_data  (ft_row_out_data)
  );

endmodule
