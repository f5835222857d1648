// Row fetch engine: one step per pass, with the requests to the four tiles and their landing.
module knn_fetch
  import knn_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // SEQUENCER
  input  logic                   ready,
  output logic                   drained,

  // DESCRIPTOR
  input  logic                   block_valid,
  input  logic [COUNT_WIDTH-1:0] block_count,
  input  logic [K_WIDTH-1:0]     block_k,
  input  logic                   block_empty,
  output logic                   block_advance,

  // REQUESTS
  output logic                   far_request,      // tiles 0 and 3
  output logic [7:0]             far_addr,
  output logic                   near_request,     // tiles 1 and 2
  output logic [7:0]             near_addr,

  // LANDING
  input  logic [TILES-1:0]       row_valid,
  output logic                   land_next,
  output logic                   land,
  output logic [TILES-1:0]       land_mask,
  output logic                   land_first,
  output logic [1:0]             land_group,       // slot group of the address, 0 to COLUMNS - 1

  // STEP ISSUE
  input  logic                   step_open,        // the merge units can take a step 9 cycles from now
  output logic                   step_issue,
  output logic [7:0]             step_base,
  output logic                   step_first,
  output logic                   step_last,
  output logic [K_WIDTH-1:0]     step_k
);

  // A near request reaches the input registers 5 cycles after this engine
  // decides it, and the far request of the same address was decided 2 cycles
  // earlier.
  localparam int LAND_DELAY = 5;
  localparam int READY_BITS = 9;
  localparam int COLUMN_BITS = 2;

  logic [READY_BITS-1:0]  ready_count_q;           // seq_ready pulses not yet used by a step
  logic [7:0]             next_base_q;             // first address of the next step of the block
  logic [8:0]             rows;
  logic                   step_is_last;
  logic                   issue_start;
  logic                   issuing_q;
  logic                   issue_wait_q;
  logic [COLUMN_BITS-1:0] issue_column_q;
  logic [8:0]             far_address_q;
  logic [8:0]             near_address_q;
  logic [COUNT_WIDTH-1:0] step_count_q;
  logic                   step_first_q;
  logic                   issue_slot;
  logic                   near_decision;
  logic [TILES-1:0]       near_mask;
  logic                   far_in_range;
  logic                   land_valid_q [LAND_DELAY];
  logic [TILES-1:0]       land_mask_q [LAND_DELAY];
  logic                   land_final_q [LAND_DELAY];
  logic                   land_first_q [LAND_DELAY];
  logic [1:0]             land_group_q [LAND_DELAY];
  logic                   drained_q;

  // STEP ISSUE
  // The last step is found from N rather than from the pass count, which
  // cannot hold 256 passes at COLUMNS = 1.
  assign rows = 9'((block_count + COUNT_WIDTH'(3)) >> 2);
  assign step_is_last = 9'(next_base_q) + 9'(COLUMNS) >= rows;
  assign issue_start = block_valid && !block_empty && ready_count_q != '0 && step_open;
  assign block_advance = (block_valid && block_empty) || (issue_start && step_is_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_count_q <= '0;
    end else if (ready && !issue_start) begin
      ready_count_q <= ready_count_q + READY_BITS'(1);
    end else if (!ready && issue_start) begin
      ready_count_q <= ready_count_q - READY_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_base_q <= '0;
    end else if (issue_start) begin
      if (step_is_last) begin
        next_base_q <= '0;
      end else begin
        next_base_q <= next_base_q + 8'(COLUMNS);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_start) begin
      step_count_q <= block_count;
      step_first_q <= next_base_q == '0;
    end
  end

  assign step_issue = issue_start;
  assign step_base = next_base_q;
  assign step_first = next_base_q == '0;
  assign step_last = step_is_last;
  assign step_k = block_k;

  // REQUEST SCHEDULE
  // Every second cycle the far tiles get address base + column and the near
  // tiles the address before it, so each tile sees one request in two cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      issuing_q <= 1'b0;
      issue_wait_q <= 1'b0;
      issue_column_q <= '0;
    end else if (issue_start) begin
      issuing_q <= 1'b1;
      issue_wait_q <= 1'b0;
      issue_column_q <= '0;
    end else if (issuing_q) begin
      if (issue_wait_q) begin
        issue_wait_q <= 1'b0;
      end else if (issue_column_q == COLUMN_BITS'(COLUMNS)) begin
        issuing_q <= 1'b0;
      end else begin
        issue_wait_q <= 1'b1;
        issue_column_q <= issue_column_q + COLUMN_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_start) begin
      far_address_q <= 9'(next_base_q);
    end else if (issue_slot) begin
      far_address_q <= far_address_q + 9'(1);
      near_address_q <= far_address_q;
    end
  end

  assign issue_slot = issuing_q && !issue_wait_q;
  assign near_decision = issue_slot && issue_column_q != '0;

  // Addresses whose candidates all lie past N are not requested, but they
  // still land, with an empty mask, so that every step has the same shape.
  for (genvar t = 0; t < TILES; t++) begin : g_mask
    assign near_mask[t] = {near_address_q, 2'(t)} < step_count_q;
  end

  assign far_in_range = {far_address_q, 2'b00} < step_count_q;
  assign far_request = issue_slot && issue_column_q != COLUMN_BITS'(COLUMNS) && far_in_range;
  assign far_addr = far_address_q[7:0];
  assign near_request = near_decision && near_mask[0];
  assign near_addr = near_address_q[7:0];

  // LANDING
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < LAND_DELAY; i++) begin
        land_valid_q[i] <= 1'b0;
      end
    end else begin
      land_valid_q[0] <= near_decision;
      for (int i = 1; i < LAND_DELAY; i++) begin
        land_valid_q[i] <= land_valid_q[i-1];
      end
    end
  end

  // A step can be issued before the previous one has landed, so each landing
  // carries its own step's first flag.
  always_ff @(posedge clk) begin
    land_mask_q[0] <= near_mask;
    land_final_q[0] <= issue_column_q == COLUMN_BITS'(COLUMNS);
    land_first_q[0] <= step_first_q;
    land_group_q[0] <= 2'(issue_column_q - COLUMN_BITS'(1));
    for (int i = 1; i < LAND_DELAY; i++) begin
      land_mask_q[i] <= land_mask_q[i-1];
      land_final_q[i] <= land_final_q[i-1];
      land_first_q[i] <= land_first_q[i-1];
      land_group_q[i] <= land_group_q[i-1];
    end
  end

  assign land_next = land_valid_q[LAND_DELAY-2] && land_mask_q[LAND_DELAY-2][0];
  assign land = land_valid_q[LAND_DELAY-1];
  assign land_mask = land_mask_q[LAND_DELAY-1];
  assign land_first = land_first_q[LAND_DELAY-1];
  assign land_group = land_group_q[LAND_DELAY-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      drained_q <= 1'b0;
    end else begin
      drained_q <= land && land_final_q[LAND_DELAY-1];
    end
  end

  assign drained = drained_q;

  // CHECKS
`ifndef SYNTHESIS
  logic reset_seen;

  knn_check_guard u_check_guard (.clk(clk), .rst(rst), .armed(reset_seen));

  a_rows_landed: assert property (@(posedge clk) rst || !reset_seen || row_valid == {TILES{land && land_mask[0]}});

  a_ready_overflow: assert property (@(posedge clk) rst || !reset_seen || !ready || ready_count_q != '1);

  a_issue_idle: assert property (@(posedge clk) rst || !reset_seen || !issue_start || !issuing_q);
`endif

endmodule
