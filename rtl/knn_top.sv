// Top level of the k-nearest-neighbour engine: fabric ports, query broadcast, load bus and row buses.
module knn_top
  import knn_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic         in_last,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_last,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  scan_in,             // bits 11:10 feed the chains stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]  scan_out
);

  localparam int LOAD_WIDTH = 8 + 2 + 128;
  localparam int BCAST_WIDTH = 64 + 4 + 4 + PASS_WIDTH + 1 + 8 + 2 + 2;

  // RESET
  logic             top_rst;
  logic             port_enable;
  logic [TILES-1:0] tile_rst_n;
  logic             selector_rst_n;

  knn_reset u_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .top_rst        (top_rst),
    .port_enable    (port_enable),
    .tile_rst_n     (tile_rst_n),
    .selector_rst_n (selector_rst_n)
  );

  // INGRESS
  logic                   load_valid;
  logic [1:0]             load_tile;
  logic [7:0]             load_addr;
  logic [1:0]             load_word;
  logic [127:0]           load_data;
  logic                   load_busy;
  logic                   bank_write_enable;
  logic [6:0]             bank_write_addr;
  logic [63:0]            bank_write_data;
  logic                   block_valid;
  logic [1:0]             half_free;
  logic                   blocks_idle;
  logic [COUNT_WIDTH-1:0] config_count;
  logic [K_WIDTH-1:0]     config_k;
  logic [DIMS_WIDTH-1:0]  config_dims;
  logic [5:0]             config_last_dim;
  logic [PASS_WIDTH:0]    config_passes;
  logic                   loaded;
  logic                   stale;
  logic                   stale_clear;

  knn_ingress u_ingress (
    .clk               (clk),
    .rst               (top_rst),
    .port_enable       (port_enable),
    .in_valid          (in_valid),
    .in_ready          (in_ready),
    .in_data           (in_data),
    .in_last           (in_last),
    .load_valid        (load_valid),
    .load_tile         (load_tile),
    .load_addr         (load_addr),
    .load_word         (load_word),
    .load_data         (load_data),
    .load_busy         (load_busy),
    .bank_write_enable (bank_write_enable),
    .bank_write_addr   (bank_write_addr),
    .bank_write_data   (bank_write_data),
    .block_valid       (block_valid),
    .half_free         (half_free),
    .blocks_idle       (blocks_idle),
    .config_count      (config_count),
    .config_k          (config_k),
    .config_dims       (config_dims),
    .config_last_dim   (config_last_dim),
    .config_passes     (config_passes),
    .loaded            (loaded),
    .stale             (stale),
    .stale_clear       (stale_clear)
  );

  // SEQUENCER
  logic                   read_enable;
  logic [6:0]             read_addr;
  logic                   ctrl_first;
  logic                   ctrl_last;
  logic                   ctrl_norm;
  logic                   ctrl_pad;
  logic [3:0]             ctrl_dim;
  logic [PASS_WIDTH-1:0]  ctrl_pass;
  logic                   ctrl_read;
  logic [7:0]             ctrl_read_addr;
  logic [1:0]             ctrl_read_word;
  logic [1:0]             ctrl_read_column;
  logic                   seq_block_valid;
  logic [COUNT_WIDTH-1:0] seq_block_count;
  logic [K_WIDTH-1:0]     seq_block_k;
  logic                   seq_block_empty;
  logic                   seq_ready;
  logic                   seq_drained;
  logic                   seq_block_done;

  knn_sequencer u_sequencer (
    .clk              (clk),
    .rst              (top_rst),
    .block_valid      (block_valid),
    .half_free        (half_free),
    .config_count     (config_count),
    .config_k         (config_k),
    .config_dims      (config_dims),
    .config_last_dim  (config_last_dim),
    .config_passes    (config_passes),
    .loaded           (loaded),
    .stale            (stale),
    .stale_clear      (stale_clear),
    .load_busy        (load_busy),
    .read_enable      (read_enable),
    .read_addr        (read_addr),
    .ctrl_first       (ctrl_first),
    .ctrl_last        (ctrl_last),
    .ctrl_norm        (ctrl_norm),
    .ctrl_pad         (ctrl_pad),
    .ctrl_dim         (ctrl_dim),
    .ctrl_pass        (ctrl_pass),
    .ctrl_read        (ctrl_read),
    .ctrl_read_addr   (ctrl_read_addr),
    .ctrl_read_word   (ctrl_read_word),
    .ctrl_read_column (ctrl_read_column),
    .seq_block_valid  (seq_block_valid),
    .seq_block_count  (seq_block_count),
    .seq_block_k      (seq_block_k),
    .seq_block_empty  (seq_block_empty),
    .seq_ready        (seq_ready),
    .seq_drained      (seq_drained),
    .seq_block_done   (seq_block_done)
  );

  // QUERY BANK
  logic                  bank_valid;
  logic [63:0]           bank_data;
  logic                  bank_first;
  logic                  bank_last;
  logic                  bank_norm;
  logic                  bank_pad;
  logic [3:0]            bank_dim;
  logic [PASS_WIDTH-1:0] bank_pass;
  logic                  bank_read;
  logic [7:0]            bank_read_addr;
  logic [1:0]            bank_read_word;
  logic [1:0]            bank_read_column;

  knn_query_bank u_query_bank (
    .clk              (clk),
    .rst              (top_rst),
    .write_enable     (bank_write_enable),
    .write_addr       (bank_write_addr),
    .write_data       (bank_write_data),
    .read_enable      (read_enable),
    .read_addr        (read_addr),
    .ctrl_first       (ctrl_first),
    .ctrl_last        (ctrl_last),
    .ctrl_norm        (ctrl_norm),
    .ctrl_pad         (ctrl_pad),
    .ctrl_dim         (ctrl_dim),
    .ctrl_pass        (ctrl_pass),
    .ctrl_read        (ctrl_read),
    .ctrl_read_addr   (ctrl_read_addr),
    .ctrl_read_word   (ctrl_read_word),
    .ctrl_read_column (ctrl_read_column),
    .out_valid        (bank_valid),
    .out_data         (bank_data),
    .out_first        (bank_first),
    .out_last         (bank_last),
    .out_norm         (bank_norm),
    .out_pad          (bank_pad),
    .out_dim          (bank_dim),
    .out_pass         (bank_pass),
    .out_read         (bank_read),
    .out_read_addr    (bank_read_addr),
    .out_read_word    (bank_read_word),
    .out_read_column  (bank_read_column)
  );

  // EGRESS
  logic         eg_valid;
  logic [127:0] eg_data;
  logic         eg_last;
  logic         eg_ready;

  knn_egress u_egress (
    .clk            (clk),
    .rst            (top_rst),
    .port_enable    (port_enable),
    .eg_valid       (eg_valid),
    .eg_data        (eg_data),
    .eg_last        (eg_last),
    .eg_ready       (eg_ready),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_last       (out_last),
    .block_accepted (block_valid),
    .blocks_idle    (blocks_idle)
  );

  // LOAD AND BROADCAST STATIONS
  logic [BCAST_WIDTH-1:0] bcast_bus;
  logic [LOAD_WIDTH-1:0]  load_bus;

  assign bcast_bus = {bank_first, bank_last, bank_norm, bank_pad, bank_dim, bank_pass,
                      bank_read, bank_read_addr, bank_read_word, bank_read_column, bank_data};
  assign load_bus = {load_addr, load_word, load_data};

  logic                   tile_load_valid [TILES];
  logic [LOAD_WIDTH-1:0]  tile_load_bus   [TILES];
  logic                   tile_bcast_valid [TILES];
  logic [BCAST_WIDTH-1:0] tile_bcast_bus   [TILES];

  knn_station #(.WIDTH(LOAD_WIDTH)) u_load_station0 (
    .clk       (clk),
    .rst       (top_rst),
    .in_valid  (load_valid && (load_tile == 2'd0)),
    .in_data   (load_bus),
    .out_valid (tile_load_valid[0]),
    .out_data  (tile_load_bus[0])
  );

  knn_station #(.WIDTH(LOAD_WIDTH)) u_load_station1 (
    .clk       (clk),
    .rst       (top_rst),
    .in_valid  (load_valid && (load_tile == 2'd1)),
    .in_data   (load_bus),
    .out_valid (tile_load_valid[1]),
    .out_data  (tile_load_bus[1])
  );

  knn_station #(.WIDTH(LOAD_WIDTH)) u_load_station2 (
    .clk       (clk),
    .rst       (top_rst),
    .in_valid  (load_valid && (load_tile == 2'd2)),
    .in_data   (load_bus),
    .out_valid (tile_load_valid[2]),
    .out_data  (tile_load_bus[2])
  );

  knn_station #(.WIDTH(LOAD_WIDTH)) u_load_station3 (
    .clk       (clk),
    .rst       (top_rst),
    .in_valid  (load_valid && (load_tile == 2'd3)),
    .in_data   (load_bus),
    .out_valid (tile_load_valid[3]),
    .out_data  (tile_load_bus[3])
  );

  knn_station #(.WIDTH(BCAST_WIDTH)) u_bcast_station0 (
    .clk       (clk),
    .rst       (top_rst),
    .in_valid  (bank_valid),
    .in_data   (bcast_bus),
    .out_valid (tile_bcast_valid[0]),
    .out_data  (tile_bcast_bus[0])
  );

  knn_station #(.WIDTH(BCAST_WIDTH)) u_bcast_station1 (
    .clk       (clk),
    .rst       (top_rst),
    .in_valid  (bank_valid),
    .in_data   (bcast_bus),
    .out_valid (tile_bcast_valid[1]),
    .out_data  (tile_bcast_bus[1])
  );

  knn_station #(.WIDTH(BCAST_WIDTH)) u_bcast_station2 (
    .clk       (clk),
    .rst       (top_rst),
    .in_valid  (bank_valid),
    .in_data   (bcast_bus),
    .out_valid (tile_bcast_valid[2]),
    .out_data  (tile_bcast_bus[2])
  );

  knn_station #(.WIDTH(BCAST_WIDTH)) u_bcast_station3 (
    .clk       (clk),
    .rst       (top_rst),
    .in_valid  (bank_valid),
    .in_data   (bcast_bus),
    .out_valid (tile_bcast_valid[3]),
    .out_data  (tile_bcast_bus[3])
  );

  // BROADCAST FIELDS PER TILE
  logic                  tile_first       [TILES];
  logic                  tile_last        [TILES];
  logic                  tile_norm        [TILES];
  logic                  tile_pad         [TILES];
  logic [3:0]            tile_dim         [TILES];
  logic [PASS_WIDTH-1:0] tile_pass        [TILES];
  logic                  tile_read        [TILES];
  logic [7:0]            tile_read_addr   [TILES];
  logic [1:0]            tile_read_word   [TILES];
  logic [1:0]            tile_read_column [TILES];
  logic [63:0]           tile_data        [TILES];

  for (genvar t = 0; t < TILES; t++) begin : g_bcast_fields
    assign {tile_first[t], tile_last[t], tile_norm[t], tile_pad[t], tile_dim[t], tile_pass[t],
            tile_read[t], tile_read_addr[t], tile_read_word[t], tile_read_column[t],
            tile_data[t]} = tile_bcast_bus[t];
  end

  // ROW BUSES
  logic         req_valid [TILES];
  logic [7:0]   req_addr  [TILES];
  logic         row_valid [TILES];
  logic [191:0] row_data  [TILES];
  logic         far_req_valid [TILES];
  logic [7:0]   far_req_addr  [TILES];
  logic         far_row_valid [TILES];
  logic [191:0] far_row_data  [TILES];

  // TILES
  // Tile 0 is reached through tile 1's feedthroughs and tile 3 through
  // tile 2's; the outer tiles' own feedthroughs are tied off.
  knn_tile u_tile0 (
    .clk                    (clk),
    .rst_n                  (tile_rst_n[0]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[1:0]),
    .scan_out               (scan_out[1:0]),
    .load_valid             (tile_load_valid[0]),
    .load_addr              (tile_load_bus[0][137:130]),
    .load_word              (tile_load_bus[0][129:128]),
    .load_data              (tile_load_bus[0][127:0]),
    .bcast_valid            (tile_bcast_valid[0]),
    .bcast_data             (tile_data[0]),
    .bcast_ctrl_first       (tile_first[0]),
    .bcast_ctrl_last        (tile_last[0]),
    .bcast_ctrl_norm        (tile_norm[0]),
    .bcast_ctrl_pad         (tile_pad[0]),
    .bcast_ctrl_dim         (tile_dim[0]),
    .bcast_ctrl_pass        (tile_pass[0]),
    .bcast_ctrl_read        (tile_read[0]),
    .bcast_ctrl_read_addr   (tile_read_addr[0]),
    .bcast_ctrl_read_word   (tile_read_word[0]),
    .bcast_ctrl_read_column (tile_read_column[0]),
    .req_valid              (far_req_valid[0]),
    .req_addr               (far_req_addr[0]),
    .row_valid              (far_row_valid[0]),
    .row_data               (far_row_data[0]),
    .ft_req_in_valid        (1'b0),
    .ft_req_in_addr         (8'd0),
    /* verilator lint_off PINCONNECTEMPTY */
    .ft_req_out_valid       (),
    .ft_req_out_addr        (),
    .ft_row_in_valid        (1'b0),
    .ft_row_in_data         (192'd0),
    .ft_row_out_valid       (),
    .ft_row_out_data        ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  knn_tile u_tile1 (
    .clk                    (clk),
    .rst_n                  (tile_rst_n[1]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[3:2]),
    .scan_out               (scan_out[3:2]),
    .load_valid             (tile_load_valid[1]),
    .load_addr              (tile_load_bus[1][137:130]),
    .load_word              (tile_load_bus[1][129:128]),
    .load_data              (tile_load_bus[1][127:0]),
    .bcast_valid            (tile_bcast_valid[1]),
    .bcast_data             (tile_data[1]),
    .bcast_ctrl_first       (tile_first[1]),
    .bcast_ctrl_last        (tile_last[1]),
    .bcast_ctrl_norm        (tile_norm[1]),
    .bcast_ctrl_pad         (tile_pad[1]),
    .bcast_ctrl_dim         (tile_dim[1]),
    .bcast_ctrl_pass        (tile_pass[1]),
    .bcast_ctrl_read        (tile_read[1]),
    .bcast_ctrl_read_addr   (tile_read_addr[1]),
    .bcast_ctrl_read_word   (tile_read_word[1]),
    .bcast_ctrl_read_column (tile_read_column[1]),
    .req_valid              (req_valid[1]),
    .req_addr               (req_addr[1]),
    .row_valid              (row_valid[1]),
    .row_data               (row_data[1]),
    .ft_req_in_valid        (req_valid[0]),
    .ft_req_in_addr         (req_addr[0]),
    .ft_req_out_valid       (far_req_valid[0]),
    .ft_req_out_addr        (far_req_addr[0]),
    .ft_row_in_valid        (far_row_valid[0]),
    .ft_row_in_data         (far_row_data[0]),
    .ft_row_out_valid       (row_valid[0]),
    .ft_row_out_data        (row_data[0])
  );

  knn_tile u_tile2 (
    .clk                    (clk),
    .rst_n                  (tile_rst_n[2]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[5:4]),
    .scan_out               (scan_out[5:4]),
    .load_valid             (tile_load_valid[2]),
    .load_addr              (tile_load_bus[2][137:130]),
    .load_word              (tile_load_bus[2][129:128]),
    .load_data              (tile_load_bus[2][127:0]),
    .bcast_valid            (tile_bcast_valid[2]),
    .bcast_data             (tile_data[2]),
    .bcast_ctrl_first       (tile_first[2]),
    .bcast_ctrl_last        (tile_last[2]),
    .bcast_ctrl_norm        (tile_norm[2]),
    .bcast_ctrl_pad         (tile_pad[2]),
    .bcast_ctrl_dim         (tile_dim[2]),
    .bcast_ctrl_pass        (tile_pass[2]),
    .bcast_ctrl_read        (tile_read[2]),
    .bcast_ctrl_read_addr   (tile_read_addr[2]),
    .bcast_ctrl_read_word   (tile_read_word[2]),
    .bcast_ctrl_read_column (tile_read_column[2]),
    .req_valid              (req_valid[2]),
    .req_addr               (req_addr[2]),
    .row_valid              (row_valid[2]),
    .row_data               (row_data[2]),
    .ft_req_in_valid        (req_valid[3]),
    .ft_req_in_addr         (req_addr[3]),
    .ft_req_out_valid       (far_req_valid[3]),
    .ft_req_out_addr        (far_req_addr[3]),
    .ft_row_in_valid        (far_row_valid[3]),
    .ft_row_in_data         (far_row_data[3]),
    .ft_row_out_valid       (row_valid[3]),
    .ft_row_out_data        (row_data[3])
  );

  knn_tile u_tile3 (
    .clk                    (clk),
    .rst_n                  (tile_rst_n[3]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[7:6]),
    .scan_out               (scan_out[7:6]),
    .load_valid             (tile_load_valid[3]),
    .load_addr              (tile_load_bus[3][137:130]),
    .load_word              (tile_load_bus[3][129:128]),
    .load_data              (tile_load_bus[3][127:0]),
    .bcast_valid            (tile_bcast_valid[3]),
    .bcast_data             (tile_data[3]),
    .bcast_ctrl_first       (tile_first[3]),
    .bcast_ctrl_last        (tile_last[3]),
    .bcast_ctrl_norm        (tile_norm[3]),
    .bcast_ctrl_pad         (tile_pad[3]),
    .bcast_ctrl_dim         (tile_dim[3]),
    .bcast_ctrl_pass        (tile_pass[3]),
    .bcast_ctrl_read        (tile_read[3]),
    .bcast_ctrl_read_addr   (tile_read_addr[3]),
    .bcast_ctrl_read_word   (tile_read_word[3]),
    .bcast_ctrl_read_column (tile_read_column[3]),
    .req_valid              (far_req_valid[3]),
    .req_addr               (far_req_addr[3]),
    .row_valid              (far_row_valid[3]),
    .row_data               (far_row_data[3]),
    .ft_req_in_valid        (1'b0),
    .ft_req_in_addr         (8'd0),
    /* verilator lint_off PINCONNECTEMPTY */
    .ft_req_out_valid       (),
    .ft_req_out_addr        (),
    .ft_row_in_valid        (1'b0),
    .ft_row_in_data         (192'd0),
    .ft_row_out_valid       (),
    .ft_row_out_data        ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // SELECTOR
  knn_selector u_selector (
    .clk              (clk),
    .rst_n            (selector_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[9:8]),
    .scan_out         (scan_out[9:8]),
    .seq_block_valid  (seq_block_valid),
    .seq_block_count  (seq_block_count),
    .seq_block_k      (seq_block_k),
    .seq_block_empty  (seq_block_empty),
    .seq_ready        (seq_ready),
    .seq_drained      (seq_drained),
    .seq_block_done   (seq_block_done),
    .req0_valid       (req_valid[0]),
    .req0_addr        (req_addr[0]),
    .row0_valid       (row_valid[0]),
    .row0_data        (row_data[0]),
    .req1_valid       (req_valid[1]),
    .req1_addr        (req_addr[1]),
    .row1_valid       (row_valid[1]),
    .row1_data        (row_data[1]),
    .req2_valid       (req_valid[2]),
    .req2_addr        (req_addr[2]),
    .row2_valid       (row_valid[2]),
    .row2_data        (row_data[2]),
    .req3_valid       (req_valid[3]),
    .req3_addr        (req_addr[3]),
    .row3_valid       (row_valid[3]),
    .row3_data        (row_data[3]),
    .eg_valid         (eg_valid),
    .eg_data          (eg_data),
    .eg_last          (eg_last),
    .eg_ready         (eg_ready)
  );

  // The top's own chains are stitched by the flow.
  assign scan_out[11:10] = 2'b00;

endmodule
