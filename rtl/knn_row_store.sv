// Distance row SRAMs with the fetch port and the row write buffer.
module knn_row_store
  import knn_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 request_valid,   // tile input register
  input  logic [7:0]           request_addr,
  input  logic                 push_valid,
  input  logic [7:0]           push_addr,
  input  logic [ROW_WIDTH-1:0] push_data,
  output logic                 row_valid,
  output logic [ROW_WIDTH-1:0] row_data
);

  localparam int SLICES = ROW_WIDTH / 64;
  localparam int DEPTH = 3;

  logic [DEPTH-1:0][7:0]           buffer_addr;
  logic [DEPTH-1:0][ROW_WIDTH-1:0] buffer_data;
  logic [1:0]                      head_q;
  logic [1:0]                      tail_q;
  logic [1:0]                      count_q;
  logic                            row_write;
  logic [7:0]                      write_addr;
  logic [ROW_WIDTH-1:0]            write_data;
  logic [ROW_WIDTH-1:0]            read_data;
  logic                            read_q;
  logic                            row_clk;

  // WRITE BUFFER
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic                 entry_clk;
    logic [7:0]           addr_q;
    logic [ROW_WIDTH-1:0] data_q;

    knn_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (push_valid && (tail_q == 2'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      addr_q <= push_addr;
      data_q <= push_data;
    end

    assign buffer_addr[i] = addr_q;
    assign buffer_data[i] = data_q;
  end

  // Fetch reads take the SRAMs first and a buffered row is written in the next free cycle.
  assign row_write = (count_q != 2'd0) && !request_valid;
  assign write_addr = buffer_addr[head_q];
  assign write_data = buffer_data[head_q];

  always_ff @(posedge clk) begin
    if (rst) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
    end else begin
      if (push_valid) begin
        tail_q <= (tail_q == 2'(DEPTH - 1)) ? 2'd0 : tail_q + 2'd1;
      end
      if (row_write) begin
        head_q <= (head_q == 2'(DEPTH - 1)) ? 2'd0 : head_q + 2'd1;
      end
      count_q <= count_q + 2'(push_valid) - 2'(row_write);
    end
  end

  // ROW SRAMS
  for (genvar j = 0; j < SLICES; j++) begin : gen_slice
    knn_sram_256x64 u_ram (
      .clk        (clk),
      .enable     (request_valid | row_write),
      .write      (row_write),
      .addr       (request_valid ? request_addr : write_addr),
      .write_data (write_data[64*j +: 64]),
      .read_data  (read_data[64*j +: 64])
    );
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      read_q <= request_valid;
      row_valid <= read_q;
    end
  end

  knn_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (read_q),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_data <= read_data;
  end

  // CHECKS
`ifndef SYNTHESIS
  logic reset_seen;

  knn_check_guard u_check_guard (.clk(clk), .rst(rst), .armed(reset_seen));

  always @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (!(push_valid && !row_write && (count_q == 2'(DEPTH))))
      else $error("row write buffer overflow");
      assert (!(request_valid && read_q))
      else $error("row requests in consecutive cycles");
    end
  end
`endif

endmodule
