// Top-K list of one query: accept-or-drop compare, candidate sort and list rewrite.
module knn_merge
  import knn_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // ACCEPT
  input  logic                        land,            // one address of rows in the input registers
  input  logic [TILES-1:0]            land_mask,       // candidate index below N
  input  logic                        land_first,      // first step of a block
  input  logic [TILES*DIST_WIDTH-1:0] land_distance,
  input  logic [1:0]                  land_group,

  // SORT AND MERGE
  input  logic                        slot_load,
  input  logic [SLOT_BITS-1:0]        slot_select,
  input  logic                        sort_shift,
  input  logic                        sort_clear,
  input  logic                        sort_from_list_next,
  input  logic                        list_in_valid_next,
  input  logic [INDEX_WIDTH-1:0]      candidate_index,
  input  logic                        kth_clear,
  input  logic                        kth_capture,

  // LIST MEMORY
  input  logic                        merge_read,
  input  logic [5:0]                  merge_read_addr,
  input  logic                        readout_read,
  input  logic [5:0]                  readout_read_addr,
  input  logic                        write_enable,
  input  logic [5:0]                  write_addr,
  output logic                        list_valid,
  output logic [INDEX_WIDTH-1:0]      list_index
);

  // A key is {invalid, distance with its sign bit inverted, source, index}.
  // The sort orders keys on the bits above the index. Old list entries (source
  // 0) always have lower indices than the candidates of a step (source 1), and
  // candidates arrive in index order, so equal distances keep index order
  // without comparing indices. A list entry is {valid, distance, index}.
  localparam int KEY_WIDTH = 2 + DIST_WIDTH + INDEX_WIDTH;
  localparam int ORDER_WIDTH = 2 + DIST_WIDTH;
  localparam int ENTRY_WIDTH = 1 + DIST_WIDTH + INDEX_WIDTH;
  localparam int SLOTS = TILES * COLUMNS;

  logic [DIST_WIDTH-1:0] distance [TILES];
  logic [TILES-1:0]      survive;
  // verilator lint_off UNUSEDSIGNAL
  logic                  accept_valid;             // kept for the latency testbench, which probes it
  // verilator lint_on UNUSEDSIGNAL
  logic                  slot_survive [SLOTS];
  logic [DIST_WIDTH-1:0] slot_distance [SLOTS];
  logic                  head_clk;
  logic                  head_survive_q;
  logic [DIST_WIDTH-1:0] head_distance_q;
  logic                  kth_valid_q;
  logic [DIST_WIDTH-1:0] kth_distance_q;
  logic [KEY_WIDTH-1:0]  slot_key;
  logic [KEY_WIDTH-1:0]  list_key;
  logic [KEY_WIDTH-1:0]  sort_key_in;
  logic [KEY_WIDTH-1:0]  sort_key_out;
  logic [ENTRY_WIDTH-1:0] out_entry_q;
  logic [ENTRY_WIDTH-1:0] list_entry_q;
  logic                  sort_from_list;
  logic                  list_in_valid;
  logic                  read_enable;
  logic [5:0]            read_addr;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]           read_data;                // bits above the entry are written as zero
  // verilator lint_on UNUSEDSIGNAL
  logic [63:0]           write_data;

  // ACCEPT OR DROP
  // The K-th entry may be one merge old here, which only lets more candidates through.
  for (genvar t = 0; t < TILES; t++) begin : g_accept
    assign distance[t] = land_distance[t*DIST_WIDTH +: DIST_WIDTH];
    assign survive[t] = land_mask[t] & (land_first | ~kth_valid_q | ($signed(distance[t]) < $signed(kth_distance_q)));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_valid <= 1'b0;
    end else begin
      accept_valid <= land;
    end
  end

  // CANDIDATE SLOTS
  // Each landing fills the slot group of its address, so a step's candidates
  // sit in index order. The head register takes one slot a cycle for the sort,
  // and the next step lands into a group once its candidates have left it.
  for (genvar g = 0; g < COLUMNS; g++) begin : g_group
    logic                  group_clk;
    logic                  survive_q [TILES];
    logic [DIST_WIDTH-1:0] distance_q [TILES];

    knn_clock_gate u_group_gate (
      .clk       (clk),
      .enable    (land && land_group == 2'(g)),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int t = 0; t < TILES; t++) begin
        survive_q[t] <= survive[t];
        distance_q[t] <= distance[t];
      end
    end

    for (genvar t = 0; t < TILES; t++) begin : g_slot
      assign slot_survive[g*TILES+t] = survive_q[t];
      assign slot_distance[g*TILES+t] = distance_q[t];
    end
  end

  knn_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (slot_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_survive_q <= slot_survive[slot_select];
    head_distance_q <= slot_distance[slot_select];
  end

  // SORT AND MERGE
  // Local copies of the shared selects, to keep their fan-out off the sort path.
  always_ff @(posedge clk) begin
    if (rst) begin
      sort_from_list <= 1'b0;
    end else begin
      sort_from_list <= sort_from_list_next;
    end
  end

  always_ff @(posedge clk) begin
    list_in_valid <= list_in_valid_next;
  end

  // Candidates past 1,023 wrap in candidate_index, but they never survive.
  assign slot_key = head_survive_q ? {1'b0, ~head_distance_q[DIST_WIDTH-1], head_distance_q[DIST_WIDTH-2:0], 1'b1, candidate_index} : '1;
  assign list_key = (list_in_valid & list_entry_q[ENTRY_WIDTH-1]) ? {1'b0, ~list_entry_q[ENTRY_WIDTH-2], list_entry_q[ENTRY_WIDTH-3:INDEX_WIDTH], 1'b0, list_entry_q[INDEX_WIDTH-1:0]} : '1;
  assign sort_key_in = sort_from_list ? list_key : slot_key;

  knn_sort #(
    .DEPTH       (SLOTS),
    .WIDTH       (KEY_WIDTH),
    .ORDER_WIDTH (ORDER_WIDTH)
  ) u_sort (
    .clk     (clk),
    .shift   (sort_shift),
    .clear   (sort_clear),
    .key_in  (sort_key_in),
    .key_out (sort_key_out)
  );

  always_ff @(posedge clk) begin
    out_entry_q <= {~sort_key_out[KEY_WIDTH-1], ~sort_key_out[KEY_WIDTH-2], sort_key_out[KEY_WIDTH-3:INDEX_WIDTH+1], sort_key_out[INDEX_WIDTH-1:0]};
  end

  // K-TH ENTRY
  always_ff @(posedge clk) begin
    if (rst || kth_clear) begin
      kth_valid_q <= 1'b0;
    end else if (kth_capture) begin
      kth_valid_q <= out_entry_q[ENTRY_WIDTH-1];
    end
  end

  always_ff @(posedge clk) begin
    if (kth_capture) begin
      kth_distance_q <= out_entry_q[ENTRY_WIDTH-2:INDEX_WIDTH];
    end
  end

  // LIST MEMORY
  // Merge reads win the read port. The read-out only asks when merge_read is low.
  assign read_enable = merge_read | readout_read;
  assign read_addr = merge_read ? merge_read_addr : readout_read_addr;
  assign write_data = {{(64 - ENTRY_WIDTH){1'b0}}, out_entry_q};

  knn_sram_64x64_2p u_list (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data)
  );

  always_ff @(posedge clk) begin
    list_entry_q <= read_data[ENTRY_WIDTH-1:0];
  end

  assign list_valid = list_entry_q[ENTRY_WIDTH-1];
  assign list_index = list_entry_q[INDEX_WIDTH-1:0];

  // CHECKS
`ifndef SYNTHESIS
  logic reset_seen;

  knn_check_guard u_check_guard (.clk(clk), .rst(rst), .armed(reset_seen));

  a_read_collision: assert property (@(posedge clk) rst || !reset_seen || !(merge_read && readout_read));

  a_slot_select: assert property (@(posedge clk) rst || !reset_seen || !slot_load || 5'(slot_select) < 5'(SLOTS));
`endif

endmodule
