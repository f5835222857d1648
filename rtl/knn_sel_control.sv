// Step sequencer shared by the merge units: candidate sort, list rewrite and list halves.
module knn_sel_control
  import knn_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // STEP ISSUE
  input  logic                   step_issue,
  input  logic [7:0]             step_base,
  input  logic                   step_first,
  input  logic                   step_last,
  input  logic [K_WIDTH-1:0]     step_k,
  output logic                   step_open,

  // MERGE UNITS
  output logic                   slot_load,               // load the slot head register
  output logic [SLOT_BITS-1:0]   slot_select,             // slot that the head register loads
  output logic                   sort_shift,
  output logic                   sort_clear,
  output logic                   sort_from_list_next,     // sort_from_list of the next cycle
  output logic                   list_in_valid_next,      // list_in_valid of the next cycle
  output logic [INDEX_WIDTH-1:0] candidate_index,
  output logic                   kth_clear,
  output logic                   kth_capture,
  output logic                   merge_read,
  output logic [5:0]             merge_read_addr,
  output logic                   write_enable,
  output logic [5:0]             write_addr,

  // READ-OUT
  output logic                   list_ready,
  output logic                   read_half,
  input  logic                   list_release
);

  // A step runs SLOTS sort cycles and then K merge cycles. The old list is read
  // from two cycles before the first merge cycle, and each merged entry is
  // written one cycle after it leaves the sort buffer.
  localparam int SLOTS = TILES * COLUMNS;
  localparam int COUNT_BITS = 6;
  localparam logic [COUNT_BITS-1:0] SORT_LAST = COUNT_BITS'(SLOTS - 1);
  localparam logic [COUNT_BITS-1:0] READ_START = COUNT_BITS'(SLOTS - 2);
  localparam logic [COUNT_BITS-1:0] MERGE_START = COUNT_BITS'(SLOTS);
  // A step's first rows land 8 cycles after its issue, and the slot head
  // register takes slot 0 in the cycle after, which is the start.
  localparam int START_DELAY = 9;

  logic [START_DELAY-1:0] issue_delay_q;
  logic                  held_q;                   // newest step writes a reserved half and has not started
  logic                  waiting_q;                // a held step is past its start delay
  logic                  due;
  logic                  start_blocked;
  logic                  issue_entry_q;            // descriptor entry of the next issue
  logic                  start_entry_q;            // descriptor entry of the next start
  logic [7:0]            entry_base_q [2];
  logic                  entry_first_q [2];
  logic                  entry_last_q [2];
  logic [K_WIDTH-1:0]    entry_k_q [2];
  logic                  entry_held_q [2];
  logic [COUNT_BITS-1:0] gap_q;                    // cycles until the next issue may go
  logic                  issue_half_q;             // half written by the newest issued step
  logic [1:0]            reserved_q;               // half will hold or holds an unread final list
  logic                  busy_q;
  logic [COUNT_BITS-1:0] count_q;
  logic                  active_first_q;
  logic                  active_last_q;
  logic [K_WIDTH-1:0]    active_k_q;
  logic [7:0]            active_base_q;
  logic                  list_half_q;              // half that holds or receives the newest list
  logic [COUNT_BITS-1:0] step_end_count;
  logic                  step_end;
  logic                  start;
  logic [COUNT_BITS-1:0] read_position;
  logic [4:0]            write_position;
  logic                  write_enable_q;
  logic [5:0]            write_addr_q;
  logic                  kth_capture_q;
  logic                  final_q;                  // last write of a block's final list
  logic                  final_half_q;
  logic [1:0]            unread_q;                 // half holds a final list not yet read out
  logic                  read_half_q;              // oldest unread final list

  // STEP ISSUE
  // A step starts START_DELAY cycles after its issue, when its rows have
  // landed. Issues are spaced by the previous step's length, so each start
  // meets the previous step's end and no landing overwrites a slot group before
  // its candidates have gone to the head register. A step whose list half holds,
  // or will hold, an unread final list is still issued, so that its rows land
  // during the read-out, but it is held: its start waits for the release, and
  // the gap count and further issues wait with it.
  assign step_open = gap_q == '0 && !held_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      gap_q <= '0;
      issue_half_q <= 1'b0;
      issue_entry_q <= 1'b0;
    end else if (step_issue) begin
      gap_q <= COUNT_BITS'(SLOTS) + COUNT_BITS'(step_k) - COUNT_BITS'(1);
      issue_half_q <= ~issue_half_q;
      issue_entry_q <= ~issue_entry_q;
    end else if (gap_q != '0 && !start_blocked) begin
      gap_q <= gap_q - COUNT_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (step_issue) begin
      entry_base_q[issue_entry_q] <= step_base;
      entry_first_q[issue_entry_q] <= step_first;
      entry_last_q[issue_entry_q] <= step_last;
      entry_k_q[issue_entry_q] <= step_k;
      entry_held_q[issue_entry_q] <= reserved_q[~issue_half_q];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_delay_q <= '0;
      start_entry_q <= 1'b0;
      held_q <= 1'b0;
      waiting_q <= 1'b0;
    end else begin
      issue_delay_q <= {issue_delay_q[START_DELAY-2:0], step_issue};
      if (start) begin
        start_entry_q <= ~start_entry_q;
      end
      if (step_issue) begin
        held_q <= reserved_q[~issue_half_q];
      end else if (start && entry_held_q[start_entry_q]) begin
        held_q <= 1'b0;
      end
      waiting_q <= start_blocked;
    end
  end

  // STEP START AND COUNT
  // No step is issued behind a held one, so issue_half_q is its half.
  assign step_end_count = COUNT_BITS'(SLOTS) + COUNT_BITS'(active_k_q) - COUNT_BITS'(1);
  assign step_end = busy_q && count_q == step_end_count;
  assign due = issue_delay_q[START_DELAY-1] || waiting_q;
  assign start_blocked = due && entry_held_q[start_entry_q] && reserved_q[issue_half_q];
  assign start = due && !start_blocked;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= 1'b0;
      count_q <= '0;
      list_half_q <= 1'b0;
    end else if (start) begin
      busy_q <= 1'b1;
      count_q <= '0;
      list_half_q <= ~list_half_q;
    end else if (step_end) begin
      busy_q <= 1'b0;
    end else if (busy_q) begin
      count_q <= count_q + COUNT_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      active_first_q <= entry_first_q[start_entry_q];
      active_last_q <= entry_last_q[start_entry_q];
      active_k_q <= entry_k_q[start_entry_q];
      active_base_q <= entry_base_q[start_entry_q];
    end
  end

  // SLOT HEAD
  assign slot_load = start || (busy_q && count_q < SORT_LAST);
  assign slot_select = start ? '0 : SLOT_BITS'(count_q + COUNT_BITS'(1));

  // SORT CONTROLS
  // The sort buffer is cleared while idle and in the last merge cycle, so that
  // each step starts from all-zero keys, which the candidates push out.
  assign sort_shift = busy_q;
  assign sort_clear = !busy_q || step_end;
  // The two selects below drive every key bit of all eight units, so each unit
  // registers its own copy of them. These are their values for the next cycle.
  always_comb begin
    if (start) begin
      sort_from_list_next = 1'b0;
    end else if (busy_q && !step_end) begin
      sort_from_list_next = (count_q + COUNT_BITS'(1)) >= MERGE_START;
    end else begin
      sort_from_list_next = count_q >= MERGE_START;
    end
  end

  assign list_in_valid_next = start ? !entry_first_q[start_entry_q] : !active_first_q;
  assign candidate_index = {active_base_q, 2'b00} + INDEX_WIDTH'(count_q);
  assign kth_clear = busy_q && count_q == '0 && active_first_q;

  // OLD LIST READ
  // A block's first merge starts from an empty list and reads nothing.
  assign read_position = count_q - READ_START;
  assign merge_read = busy_q && !active_first_q && count_q >= READ_START && read_position < COUNT_BITS'(active_k_q);
  assign merge_read_addr = {~list_half_q, read_position[4:0]};

  // NEW LIST WRITE
  assign write_position = 5'(count_q - MERGE_START);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable_q <= 1'b0;
      kth_capture_q <= 1'b0;
      final_q <= 1'b0;
    end else begin
      write_enable_q <= busy_q && count_q >= MERGE_START;
      kth_capture_q <= step_end;
      final_q <= step_end && active_last_q;
    end
  end

  always_ff @(posedge clk) begin
    write_addr_q <= {list_half_q, write_position};
    final_half_q <= list_half_q;
  end

  assign write_enable = write_enable_q;
  assign write_addr = write_addr_q;
  assign kth_capture = kth_capture_q;

  // FINAL LISTS
  // Both halves can hold an unread final list, one of each of two blocks.
  // read_half_q points at the older one, which the read-out takes first.
  always_ff @(posedge clk) begin
    if (rst) begin
      unread_q <= 2'b00;
      read_half_q <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (final_q && final_half_q == h[0]) begin
          unread_q[h] <= 1'b1;
        end else if (list_release && read_half_q == h[0]) begin
          unread_q[h] <= 1'b0;
        end
      end
      if (list_release) begin
        read_half_q <= ~read_half_q;
      end else if (final_q && unread_q == 2'b00) begin
        read_half_q <= final_half_q;
      end
    end
  end

  // A held last step reserves its half when it starts, after the release of
  // the list that held it there.
  always_ff @(posedge clk) begin
    if (rst) begin
      reserved_q <= 2'b00;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (step_issue && step_last && ~issue_half_q == h[0] && !reserved_q[h]) begin
          reserved_q[h] <= 1'b1;
        end else if (start && entry_held_q[start_entry_q] && entry_last_q[start_entry_q] && issue_half_q == h[0]) begin
          reserved_q[h] <= 1'b1;
        end else if (list_release && read_half_q == h[0]) begin
          reserved_q[h] <= 1'b0;
        end
      end
    end
  end

  assign list_ready = unread_q[read_half_q];
  assign read_half = read_half_q;

  // CHECKS
`ifndef SYNTHESIS
  logic reset_seen;

  knn_check_guard u_check_guard (.clk(clk), .rst(rst), .armed(reset_seen));

  a_write_unread: assert property (@(posedge clk) rst || !reset_seen || !write_enable_q || !unread_q[write_addr_q[5]]);

  a_final_unread: assert property (@(posedge clk) rst || !reset_seen || !final_q || !unread_q[final_half_q]);

  a_release_unread: assert property (@(posedge clk) rst || !reset_seen || !list_release || unread_q[read_half_q]);

  a_step_k: assert property (@(posedge clk) rst || !reset_seen || !step_issue || (step_k != '0 && step_k <= K_WIDTH'(MAX_K)));

  a_start_free: assert property (@(posedge clk) rst || !reset_seen || !start || ((!busy_q || step_end) && !unread_q[~list_half_q]));

  a_unread_reserved: assert property (@(posedge clk) rst || !reset_seen || (unread_q & ~reserved_q) == 2'b00);

  a_issue_halves: assert property (@(posedge clk) rst || !reset_seen || !start || issue_delay_q[START_DELAY-2:0] != '0 || issue_half_q == ~list_half_q);
`endif

endmodule
