// Selector partition: fetches the distance rows, keeps one top-K list per query and sends the results.
module knn_selector
  import knn_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]             scan_in,          // chains are stitched by the flow
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]             scan_out,

  // SEQUENCER
  input  logic                   seq_block_valid,
  input  logic [COUNT_WIDTH-1:0] seq_block_count,
  input  logic [K_WIDTH-1:0]     seq_block_k,
  input  logic                   seq_block_empty,
  input  logic                   seq_ready,
  output logic                   seq_drained,
  output logic                   seq_block_done,

  // ROW FETCH
  output logic                   req0_valid,
  output logic [7:0]             req0_addr,
  output logic                   req1_valid,
  output logic [7:0]             req1_addr,
  output logic                   req2_valid,
  output logic [7:0]             req2_addr,
  output logic                   req3_valid,
  output logic [7:0]             req3_addr,
  input  logic                   row0_valid,
  input  logic [ROW_WIDTH-1:0]   row0_data,
  input  logic                   row1_valid,
  input  logic [ROW_WIDTH-1:0]   row1_data,
  input  logic                   row2_valid,
  input  logic [ROW_WIDTH-1:0]   row2_data,
  input  logic                   row3_valid,
  input  logic [ROW_WIDTH-1:0]   row3_data,

  // EGRESS
  output logic                   eg_valid,
  input  logic                   eg_ready,
  output logic [127:0]           eg_data,
  output logic                   eg_last
);

  // RESET
  logic rst_n_q;
  logic rst;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign rst = ~rst_n_q;

  // INPUT REGISTERS
  logic                   block_valid_q;
  logic [COUNT_WIDTH-1:0] block_count_q;
  logic [K_WIDTH-1:0]     block_k_q;
  logic                   block_empty_q;
  logic                   ready_q;
  logic                   eg_ready_q;
  logic [TILES-1:0]       row_valid_q;             // row of tile t in the input register
  logic [ROW_WIDTH-1:0]   row_data_q [TILES];
  logic                   row_clk;
  logic                   land_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_valid_q <= 1'b0;
      ready_q <= 1'b0;
      eg_ready_q <= 1'b0;
      row_valid_q <= '0;
    end else begin
      block_valid_q <= seq_block_valid;
      ready_q <= seq_ready;
      eg_ready_q <= eg_ready;
      row_valid_q <= {row3_valid, row2_valid, row1_valid, row0_valid};
    end
  end

  always_ff @(posedge clk) begin
    block_count_q <= seq_block_count;
    block_k_q <= seq_block_k;
    block_empty_q <= seq_block_empty;
  end

  // The row registers load only in the cycle before a landing that the fetch
  // engine expects, which keeps 768 flip-flops off the clock most of the time.
  knn_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (land_next),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_data_q[0] <= row0_data;
    row_data_q[1] <= row1_data;
    row_data_q[2] <= row2_data;
    row_data_q[3] <= row3_data;
  end

  // DESCRIPTOR QUEUE
  logic                   fetch_valid;
  logic [COUNT_WIDTH-1:0] fetch_count;
  logic [K_WIDTH-1:0]     fetch_k;
  logic                   fetch_empty;
  logic                   fetch_advance;
  logic                   head_valid;
  logic [K_WIDTH-1:0]     head_k;
  logic                   head_empty;
  logic                   head_pop;

  knn_sel_queue u_queue (
    .clk           (clk),
    .rst           (rst),
    .push          (block_valid_q),
    .push_count    (block_count_q),
    .push_k        (block_k_q),
    .push_empty    (block_empty_q),
    .fetch_advance (fetch_advance),
    .fetch_valid   (fetch_valid),
    .fetch_count   (fetch_count),
    .fetch_k       (fetch_k),
    .fetch_empty   (fetch_empty),
    .head_pop      (head_pop),
    .head_valid    (head_valid),
    .head_k        (head_k),
    .head_empty    (head_empty)
  );

  // FETCH ENGINE
  logic             far_request;
  logic [7:0]       far_addr;
  logic             near_request;
  logic [7:0]       near_addr;
  logic             land;
  logic [TILES-1:0] land_mask;
  logic             land_first;
  logic [1:0]       land_group;
  logic             step_open;
  logic             step_issue;
  logic [7:0]       step_base;
  logic             step_first;
  logic             step_last;
  logic [K_WIDTH-1:0] step_k;

  knn_fetch u_fetch (
    .clk           (clk),
    .rst           (rst),
    .ready         (ready_q),
    .drained       (seq_drained),
    .block_valid   (fetch_valid),
    .block_count   (fetch_count),
    .block_k       (fetch_k),
    .block_empty   (fetch_empty),
    .block_advance (fetch_advance),
    .far_request   (far_request),
    .far_addr      (far_addr),
    .near_request  (near_request),
    .near_addr     (near_addr),
    .row_valid     (row_valid_q),
    .land_next     (land_next),
    .land          (land),
    .land_mask     (land_mask),
    .land_first    (land_first),
    .land_group    (land_group),
    .step_open     (step_open),
    .step_issue    (step_issue),
    .step_base     (step_base),
    .step_first    (step_first),
    .step_last     (step_last),
    .step_k        (step_k)
  );

  // REQUEST REGISTERS
  // Tiles 0 and 3 are one feedthrough station further away, so they get the
  // far requests, which the fetch engine decides two cycles earlier.
  logic [TILES-1:0] req_valid_q;
  logic [7:0]       req_addr_q [TILES];

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid_q <= '0;
    end else begin
      req_valid_q <= {far_request, near_request, near_request, far_request};
    end
  end

  always_ff @(posedge clk) begin
    req_addr_q[0] <= far_addr;
    req_addr_q[1] <= near_addr;
    req_addr_q[2] <= near_addr;
    req_addr_q[3] <= far_addr;
  end

  assign req0_valid = req_valid_q[0];
  assign req0_addr = req_addr_q[0];
  assign req1_valid = req_valid_q[1];
  assign req1_addr = req_addr_q[1];
  assign req2_valid = req_valid_q[2];
  assign req2_addr = req_addr_q[2];
  assign req3_valid = req_valid_q[3];
  assign req3_addr = req_addr_q[3];

  // MERGE CONTROL
  logic                   slot_load;
  logic [SLOT_BITS-1:0]   slot_select;
  logic                   sort_shift;
  logic                   sort_clear;
  logic                   sort_from_list_next;
  logic                   list_in_valid_next;
  logic [INDEX_WIDTH-1:0] candidate_index;
  logic                   kth_clear;
  logic                   kth_capture;
  logic                   merge_read;
  logic [5:0]             merge_read_addr;
  logic                   write_enable;
  logic [5:0]             write_addr;
  logic                   list_ready;
  logic                   read_half;
  logic                   list_release;

  knn_sel_control u_control (
    .clk             (clk),
    .rst             (rst),
    .step_issue      (step_issue),
    .step_base       (step_base),
    .step_first      (step_first),
    .step_last       (step_last),
    .step_k          (step_k),
    .step_open       (step_open),
    .slot_load       (slot_load),
    .slot_select     (slot_select),
    .sort_shift      (sort_shift),
    .sort_clear      (sort_clear),
    .sort_from_list_next (sort_from_list_next),
    .list_in_valid_next (list_in_valid_next),
    .candidate_index (candidate_index),
    .kth_clear       (kth_clear),
    .kth_capture     (kth_capture),
    .merge_read      (merge_read),
    .merge_read_addr (merge_read_addr),
    .write_enable    (write_enable),
    .write_addr      (write_addr),
    .list_ready      (list_ready),
    .read_half       (read_half),
    .list_release    (list_release)
  );

  // MERGE UNITS
  logic [QUERIES-1:0]             readout_read;
  logic [5:0]                     readout_read_addr;
  logic [QUERIES-1:0]             list_valid;
  logic [QUERIES*INDEX_WIDTH-1:0] list_index;

  for (genvar q = 0; q < QUERIES; q++) begin : g_merge
    logic [TILES*DIST_WIDTH-1:0] land_distance;

    for (genvar t = 0; t < TILES; t++) begin : g_tile
      assign land_distance[t*DIST_WIDTH +: DIST_WIDTH] = row_data_q[t][q*DIST_WIDTH +: DIST_WIDTH];
    end

    knn_merge u_merge (
      .clk               (clk),
      .rst               (rst),
      .scan_en           (scan_en),
      .land              (land),
      .land_mask         (land_mask),
      .land_first        (land_first),
      .land_distance     (land_distance),
      .land_group        (land_group),
      .slot_load         (slot_load),
      .slot_select       (slot_select),
      .sort_shift        (sort_shift),
      .sort_clear        (sort_clear),
      .sort_from_list_next (sort_from_list_next),
      .list_in_valid_next (list_in_valid_next),
      .candidate_index   (candidate_index),
      .kth_clear         (kth_clear),
      .kth_capture       (kth_capture),
      .merge_read        (merge_read),
      .merge_read_addr   (merge_read_addr),
      .readout_read      (readout_read[q]),
      .readout_read_addr (readout_read_addr),
      .write_enable      (write_enable),
      .write_addr        (write_addr),
      .list_valid        (list_valid[q]),
      .list_index        (list_index[q*INDEX_WIDTH +: INDEX_WIDTH])
    );
  end

  // RESULT READ-OUT
  knn_readout u_readout (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .head_valid   (head_valid),
    .head_k       (head_k),
    .head_empty   (head_empty),
    .head_pop     (head_pop),
    .list_ready   (list_ready),
    .list_half    (read_half),
    .list_release (list_release),
    .merge_read   (merge_read),
    .read_enable  (readout_read),
    .read_addr    (readout_read_addr),
    .list_valid   (list_valid),
    .list_index   (list_index),
    .eg_ready     (eg_ready_q),
    .eg_valid     (eg_valid),
    .eg_data      (eg_data),
    .eg_last      (eg_last),
    .block_done   (seq_block_done)
  );

  // SCAN
  assign scan_out = 2'b00;

endmodule
