// Sorted key buffer that takes one key and gives up its smallest key every cycle.
module knn_sort #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 36,
  parameter int ORDER_WIDTH = 26                 // upper key bits that set the order
) (
  input  logic             clk,
  input  logic             shift,                // insert key_in, remove the smallest key
  input  logic             clear,                // fill with keys that sort ahead of any other
  input  logic [WIDTH-1:0] key_in,
  output logic [WIDTH-1:0] key_out
);

  logic [WIDTH-1:0]       entry_q [DEPTH];
  logic [WIDTH-1:0]       entry_next [DEPTH];
  logic [DEPTH-1:0]       fill_q;                // entry is a filler from the last clear
  logic [DEPTH-1:0]       fill_next;
  logic [DEPTH-1:0]       below;                 // entry i leaves ahead of key_in
  logic [ORDER_WIDTH-1:0] order_in;

  // COMPARE
  // Entries stay in ascending order, so below is a thermometer code. An equal
  // entry counts as below, which keeps equal keys in their order of arrival.
  assign order_in = key_in[WIDTH-1 -: ORDER_WIDTH];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      below[i] = fill_q[i] | (entry_q[i][WIDTH-1 -: ORDER_WIDTH] <= order_in);
    end
  end

  assign key_out = below[0] ? entry_q[0] : key_in;

  // INSERT AND REMOVE
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    if (i < DEPTH - 1) begin : g_inner
      always_comb begin
        if (below[i+1]) begin
          entry_next[i] = entry_q[i+1];
          fill_next[i] = fill_q[i+1];
        end else if (below[i]) begin
          entry_next[i] = key_in;
          fill_next[i] = 1'b0;
        end else begin
          entry_next[i] = entry_q[i];
          fill_next[i] = fill_q[i];
        end
      end
    end else begin : g_tail
      always_comb begin
        if (below[i]) begin
          entry_next[i] = key_in;
          fill_next[i] = 1'b0;
        end else begin
          entry_next[i] = entry_q[i];
          fill_next[i] = fill_q[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      fill_q <= '1;
    end else if (shift) begin
      fill_q <= fill_next;
    end
  end

  // Entries load every cycle. While idle they only take filler values, which
  // the fill flags mask, so they need no enable. They are copied one by one
  // because Icarus does not assign a whole unpacked array.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_q[i] <= entry_next[i];
    end
  end

endmodule
