// Queue of the block descriptors that the selector has not yet answered.
module knn_sel_queue
  import knn_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // SEQUENCER
  input  logic                   push,
  input  logic [COUNT_WIDTH-1:0] push_count,
  input  logic [K_WIDTH-1:0]     push_k,
  input  logic                   push_empty,

  // FETCH ENGINE
  input  logic                   fetch_advance,
  output logic                   fetch_valid,
  output logic [COUNT_WIDTH-1:0] fetch_count,
  output logic [K_WIDTH-1:0]     fetch_k,
  output logic                   fetch_empty,

  // READ-OUT
  input  logic                   head_pop,
  output logic                   head_valid,
  output logic [K_WIDTH-1:0]     head_k,
  output logic                   head_empty
);

  // Two entries, with pointers that count to four so that full and empty differ.
  localparam int DEPTH = 2;

  logic [COUNT_WIDTH-1:0] count_q [DEPTH];
  logic [K_WIDTH-1:0]     k_q [DEPTH];
  logic                   empty_q [DEPTH];
  logic [1:0]             write_ptr_q;
  logic [1:0]             fetch_ptr_q;
  logic [1:0]             head_ptr_q;
  logic [1:0]             occupancy;

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr_q <= '0;
      fetch_ptr_q <= '0;
      head_ptr_q <= '0;
    end else begin
      if (push) begin
        write_ptr_q <= write_ptr_q + 2'd1;
      end
      if (fetch_advance) begin
        fetch_ptr_q <= fetch_ptr_q + 2'd1;
      end
      if (head_pop) begin
        head_ptr_q <= head_ptr_q + 2'd1;
      end
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (push) begin
      count_q[write_ptr_q[0]] <= push_count;
      k_q[write_ptr_q[0]] <= push_k;
      empty_q[write_ptr_q[0]] <= push_empty;
    end
  end

  assign occupancy = write_ptr_q - head_ptr_q;
  assign fetch_valid = fetch_ptr_q != write_ptr_q;
  assign fetch_count = count_q[fetch_ptr_q[0]];
  assign fetch_k = k_q[fetch_ptr_q[0]];
  assign fetch_empty = empty_q[fetch_ptr_q[0]];
  assign head_valid = head_ptr_q != write_ptr_q;
  assign head_k = k_q[head_ptr_q[0]];
  assign head_empty = empty_q[head_ptr_q[0]];

  // CHECKS
`ifndef SYNTHESIS
  logic reset_seen;

  knn_check_guard u_check_guard (.clk(clk), .rst(rst), .armed(reset_seen));

  a_overflow: assert property (@(posedge clk) rst || !reset_seen || !push || occupancy != 2'(DEPTH));

  a_fetch_underflow: assert property (@(posedge clk) rst || !reset_seen || !fetch_advance || fetch_valid);

  a_head_underflow: assert property (@(posedge clk) rst || !reset_seen || !head_pop || head_valid);

  a_head_fetched: assert property (@(posedge clk) rst || !reset_seen || !head_pop || head_ptr_q != fetch_ptr_q);

  a_legal_k: assert property (@(posedge clk) rst || !reset_seen || !push || (push_k != '0 && push_k <= K_WIDTH'(MAX_K)));
`endif

endmodule
