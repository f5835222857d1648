// Query bank: two 8-query blocks in one two-port register file, with the broadcast output register.
module knn_query_bank
  import knn_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  write_enable,
  input  logic [6:0]            write_addr,
  input  logic [63:0]           write_data,

  input  logic                  read_enable,
  input  logic [6:0]            read_addr,
  input  logic                  ctrl_first,
  input  logic                  ctrl_last,
  input  logic                  ctrl_norm,
  input  logic                  ctrl_pad,
  input  logic [3:0]            ctrl_dim,
  input  logic [PASS_WIDTH-1:0] ctrl_pass,
  input  logic                  ctrl_read,
  input  logic [7:0]            ctrl_read_addr,
  input  logic [1:0]            ctrl_read_word,
  input  logic [1:0]            ctrl_read_column,

  output logic                  out_valid,
  output logic [63:0]           out_data,
  output logic                  out_first,
  output logic                  out_last,
  output logic                  out_norm,
  output logic                  out_pad,
  output logic [3:0]            out_dim,
  output logic [PASS_WIDTH-1:0] out_pass,
  output logic                  out_read,
  output logic [7:0]            out_read_addr,
  output logic [1:0]            out_read_word,
  output logic [1:0]            out_read_column
);

  logic        read_valid;
  logic [63:0] read_data;

  knn_sram_128x64_2p u_sram (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_enable;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_read <= 1'b0;
    end else begin
      out_valid <= read_valid;
      out_read <= ctrl_read;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      out_data <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    out_first <= ctrl_first;
    out_last <= ctrl_last;
    out_norm <= ctrl_norm;
    out_pad <= ctrl_pad;
    out_dim <= ctrl_dim;
    out_pass <= ctrl_pass;
    out_read_addr <= ctrl_read_addr;
    out_read_word <= ctrl_read_word;
    out_read_column <= ctrl_read_column;
  end

endmodule
