// Result read-out: reads the final lists in query order and packs their indices into egress beats.
module knn_readout
  import knn_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  // BLOCK
  input  logic                           head_valid,
  input  logic [K_WIDTH-1:0]             head_k,
  input  logic                           head_empty,
  output logic                           head_pop,
  input  logic                           list_ready,
  input  logic                           list_half,
  output logic                           list_release,

  // LIST MEMORIES
  input  logic                           merge_read,
  output logic [QUERIES-1:0]             read_enable,
  output logic [5:0]                     read_addr,
  input  logic [QUERIES-1:0]             list_valid,
  input  logic [QUERIES*INDEX_WIDTH-1:0] list_index,

  // EGRESS
  input  logic                           eg_ready,       // registered copy
  output logic                           eg_valid,
  output logic [127:0]                   eg_data,
  output logic                           eg_last,
  output logic                           block_done
);

  localparam int FIELDS = 8;
  localparam int FIELD_WIDTH = 16;
  localparam int QUERY_BITS = $clog2(QUERIES);

  logic                   active_q;
  logic [QUERY_BITS-1:0]  query_q;
  logic [1:0]             beat_q;
  logic [3:0]             issue_count_q;           // fields of the beat sent down the read pipe
  logic [3:0]             shift_count_q;           // fields of the beat in eg_data_q
  logic [1:0]             field_valid_q;
  logic [1:0]             field_read_q;
  logic [1:0]             last_beat;
  logic [4:0]             entry;
  logic                   start;
  logic                   issuing;
  logic                   needs_read;
  logic                   issue;
  logic                   launch;
  logic                   block_last_beat;
  logic                   shift;
  logic                   beat_clk;
  logic [FIELD_WIDTH-1:0] field;
  logic [INDEX_WIDTH-1:0] index;
  logic                   eg_valid_q;
  logic                   eg_last_q;
  logic                   block_done_q;
  logic [127:0]           eg_data_q;

  // BLOCK START
  // An empty block needs no list and reads nothing.
  assign start = !active_q && head_valid && (head_empty || list_ready);
  assign last_beat = 2'((head_k - K_WIDTH'(1)) >> 3);
  assign block_last_beat = query_q == QUERY_BITS'(QUERIES - 1) && beat_q == last_beat;
  assign launch = active_q && shift_count_q == 4'(FIELDS) && eg_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      query_q <= '0;
      beat_q <= '0;
    end else if (start) begin
      active_q <= 1'b1;
      query_q <= '0;
      beat_q <= '0;
    end else if (launch) begin
      if (block_last_beat) begin
        active_q <= 1'b0;
      end
      if (beat_q == last_beat) begin
        beat_q <= '0;
        query_q <= query_q + QUERY_BITS'(1);
      end else begin
        beat_q <= beat_q + 2'd1;
      end
    end
  end

  assign head_pop = launch && block_last_beat;
  assign list_release = launch && block_last_beat && !head_empty;

  // FIELD ISSUE
  // Merge reads win the read port, because their timing is fixed by the step
  // count. The read-out holds its field for a cycle when both want it.
  assign entry = {beat_q, issue_count_q[2:0]};
  assign issuing = active_q && issue_count_q != 4'(FIELDS);
  assign needs_read = !head_empty && {1'b0, entry} < head_k;
  assign issue = issuing && !(needs_read && merge_read);

  always_ff @(posedge clk) begin
    if (rst || start || launch) begin
      issue_count_q <= '0;
    end else if (issue) begin
      issue_count_q <= issue_count_q + 4'd1;
    end
  end

  for (genvar q = 0; q < QUERIES; q++) begin : g_read
    assign read_enable[q] = issue && needs_read && query_q == QUERY_BITS'(q);
  end

  assign read_addr = {list_half, entry};

  // FIELD COLLECT
  // A read issued in cycle n is in the merge unit's read register in cycle n+2.
  always_ff @(posedge clk) begin
    if (rst) begin
      field_valid_q <= '0;
    end else begin
      field_valid_q <= {field_valid_q[0], issue};
    end
  end

  always_ff @(posedge clk) begin
    field_read_q <= {field_read_q[0], needs_read};
  end

  assign shift = field_valid_q[1];
  assign index = list_index[query_q*INDEX_WIDTH +: INDEX_WIDTH];
  assign field = (field_read_q[1] && list_valid[query_q]) ? {1'b1, 5'b00000, index} : '0;

  always_ff @(posedge clk) begin
    if (rst || start || launch) begin
      shift_count_q <= '0;
    end else if (shift) begin
      shift_count_q <= shift_count_q + 4'd1;
    end
  end

  // BEAT REGISTER
  // Fields shift in from the top, so the first one ends in bits [15:0]. The
  // next beat's first field arrives three cycles after a launch, after the
  // launched beat has left.
  knn_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (shift),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    eg_data_q <= {field, eg_data_q[127:FIELD_WIDTH]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      eg_valid_q <= 1'b0;
      eg_last_q <= 1'b0;
      block_done_q <= 1'b0;
    end else begin
      eg_valid_q <= launch;
      eg_last_q <= launch && block_last_beat;
      block_done_q <= launch && block_last_beat;
    end
  end

  assign eg_valid = eg_valid_q;
  assign eg_data = eg_data_q;
  assign eg_last = eg_last_q;
  assign block_done = block_done_q;

  // CHECKS
`ifndef SYNTHESIS
  logic reset_seen;

  knn_check_guard u_check_guard (.clk(clk), .rst(rst), .armed(reset_seen));

  a_start_head: assert property (@(posedge clk) rst || !reset_seen || !active_q || head_valid);

  a_beat_stable: assert property (@(posedge clk) rst || !reset_seen || !launch || !shift);
`endif

endmodule
