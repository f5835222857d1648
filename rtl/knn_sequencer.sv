// Sequencer: sweep, block and pass schedule driving the query broadcast.
module knn_sequencer
  import knn_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   block_valid,
  output logic [1:0]             half_free,
  input  logic [COUNT_WIDTH-1:0] config_count,
  input  logic [K_WIDTH-1:0]     config_k,
  input  logic [DIMS_WIDTH-1:0]  config_dims,
  input  logic [5:0]             config_last_dim,
  input  logic [PASS_WIDTH:0]    config_passes,
  input  logic                   loaded,
  input  logic                   stale,
  output logic                   stale_clear,
  input  logic                   load_busy,

  output logic                   read_enable,
  output logic [6:0]             read_addr,
  output logic                   ctrl_first,
  output logic                   ctrl_last,
  output logic                   ctrl_norm,
  output logic                   ctrl_pad,
  output logic [3:0]             ctrl_dim,
  output logic [PASS_WIDTH-1:0]  ctrl_pass,
  output logic                   ctrl_read,
  output logic [7:0]             ctrl_read_addr,
  output logic [1:0]             ctrl_read_word,
  output logic [1:0]             ctrl_read_column,

  output logic                   seq_block_valid,
  output logic [COUNT_WIDTH-1:0] seq_block_count,
  output logic [K_WIDTH-1:0]     seq_block_k,
  output logic                   seq_block_empty,
  output logic                   seq_ready,
  input  logic                   seq_drained,
  input  logic                   seq_block_done
);

  // The slot READ_LEAD cycles behind the generator drives the bank address,
  // and the next one is aligned with the bank read data.
  localparam int STAGES = READ_LEAD + 1;
  localparam int ADDRESS_STAGE = READ_LEAD - 1;
  localparam int DATA_STAGE = READ_LEAD;

  typedef struct packed {
    logic                  first;
    logic                  last;
    logic                  norm;
    logic                  pad;
    logic [5:0]            dim;
    logic [PASS_WIDTH-1:0] pass;
    logic                  half;
    logic                  ready;
    logic                  free;
  } slot_t;

  // SELECTOR FEEDBACK
  logic drained;
  logic block_answered;

  always_ff @(posedge clk) begin
    if (rst) begin
      drained <= 1'b0;
      block_answered <= 1'b0;
    end else begin
      drained <= seq_drained;
      block_answered <= seq_block_done;
    end
  end

  // PENDING BLOCKS
  // Ingress fills the halves in turn, so the next block is always in the
  // half after the one last taken.
  logic [1:0] pending_count;
  logic       pending_half;
  logic       block_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_count <= 2'd0;
      pending_half <= 1'b0;
    end else begin
      pending_count <= pending_count + {1'b0, block_valid} - {1'b0, block_take};
      if (block_take) begin
        pending_half <= ~pending_half;
      end
    end
  end

  // CREDIT COUNTERS
  logic [PASS_WIDTH:0] passes_in_flight;
  logic [1:0]          blocks_at_selector;
  logic                block_pass_start;
  logic                descriptor_send;
  logic                drain_ok;
  logic                descriptor_ok;

  assign drain_ok = passes_in_flight < config_passes;
  assign descriptor_ok = blocks_at_selector < 2'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      passes_in_flight <= '0;
      blocks_at_selector <= 2'd0;
    end else begin
      passes_in_flight <= passes_in_flight + {{PASS_WIDTH{1'b0}}, block_pass_start}
                                           - {{PASS_WIDTH{1'b0}}, drained};
      blocks_at_selector <= blocks_at_selector + {1'b0, descriptor_send}
                                               - {1'b0, block_answered};
    end
  end

  // CONTEXT AND PASS DECISION
  logic                  context_open;
  logic                  context_norm;
  logic                  context_half;
  logic [PASS_WIDTH:0]   context_pass;
  logic                  generator_valid;
  logic [5:0]            generator_dim;
  logic [PASS_WIDTH-1:0] generator_pass;
  logic                  generator_norm;
  logic                  generator_half;
  logic                  generator_final;
  logic                  word_free;
  logic                  pending;
  logic                  continue_pass;
  logic                  open_sweep;
  logic                  open_block;
  logic                  empty_block;
  logic                  pass_start;
  logic                  start_norm;
  logic                  start_half;
  logic [PASS_WIDTH:0]   start_pass;
  logic                  start_final;

  assign pending = pending_count != 2'd0;
  assign word_free = !generator_valid || (generator_dim == config_last_dim);
  assign continue_pass = word_free && context_open && (context_norm || drain_ok);
  assign open_sweep = word_free && !context_open && pending && loaded && stale && !load_busy;
  assign open_block = word_free && !context_open && pending && loaded && !stale
                    && descriptor_ok && drain_ok;
  assign empty_block = !context_open && pending && !loaded && descriptor_ok;
  assign pass_start = continue_pass || open_sweep || open_block;
  assign block_take = open_block || empty_block;
  assign descriptor_send = open_block || empty_block;
  assign block_pass_start = (continue_pass && !context_norm) || open_block;

  assign start_norm = context_open ? context_norm : open_sweep;
  assign start_half = context_open ? context_half : pending_half;
  assign start_pass = context_open ? context_pass : '0;
  assign start_final = (start_pass + 1'b1) == config_passes;

  always_ff @(posedge clk) begin
    if (rst) begin
      context_open <= 1'b0;
    end else if (pass_start) begin
      context_open <= !start_final;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      context_norm <= start_norm;
      context_half <= start_half;
      context_pass <= start_pass + 1'b1;
    end
  end

  assign stale_clear = open_sweep;

  // WORD GENERATOR
  always_ff @(posedge clk) begin
    if (rst) begin
      generator_valid <= 1'b0;
    end else if (word_free) begin
      generator_valid <= pass_start;
    end
  end

  always_ff @(posedge clk) begin
    if (word_free) begin
      generator_dim <= 6'd0;
      generator_pass <= start_pass[PASS_WIDTH-1:0];
      generator_norm <= start_norm;
      generator_half <= start_half;
      generator_final <= start_final;
    end else begin
      generator_dim <= generator_dim + 6'd1;
    end
  end

  // SLOT DELAY LINE
  slot_t              generated;
  slot_t [STAGES-1:0] slot;                 // packed, as Icarus fails on members of unpacked elements
  logic [STAGES-1:0]  slot_valid;

  always_comb begin
    generated.first = generator_dim == 6'd0;
    generated.last = generator_dim == config_last_dim;
    generated.norm = generator_norm;
    generated.pad = {1'b0, generator_dim} >= config_dims;
    generated.dim = generator_dim;
    generated.pass = generator_pass;
    generated.half = generator_half;
    generated.ready = !generator_norm && (generator_dim == config_last_dim);
    generated.free = !generator_norm && generator_final && (generator_dim == config_last_dim);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= {slot_valid[STAGES-2:0], generator_valid};
    end
  end

  always_ff @(posedge clk) begin
    slot[0] <= generated;
    for (int s = 1; s < STAGES; s++) begin
      slot[s] <= slot[s-1];
    end
  end

  assign read_enable = slot_valid[ADDRESS_STAGE];
  assign read_addr = {slot[ADDRESS_STAGE].half, slot[ADDRESS_STAGE].dim};

  assign ctrl_first = slot[DATA_STAGE].first;
  assign ctrl_last = slot[DATA_STAGE].last;
  assign ctrl_norm = slot[DATA_STAGE].norm;
  assign ctrl_pad = slot[DATA_STAGE].pad;
  assign ctrl_dim = slot[DATA_STAGE].dim[3:0];
  assign ctrl_pass = slot[DATA_STAGE].pass;

  // CANDIDATE READ COMMANDS
  // The first word of each segment leaves the generator READ_LEAD cycles
  // before its slot, so the reads for columns 0, 1, 2 follow it directly.
  logic       read_pending;
  logic [1:0] read_column;
  logic [9:0] read_candidate;
  logic [1:0] read_word;
  logic       segment_start;

  assign segment_start = generator_valid && (generator_dim[3:0] == 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else if (segment_start) begin
      read_pending <= 1'b1;
    end else if (read_column == 2'(COLUMNS - 1)) begin
      read_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (segment_start) begin
      read_column <= 2'd0;
      read_candidate <= 10'(COLUMNS) * {2'd0, generator_pass};
      read_word <= generator_dim[5:4];
    end else begin
      read_column <= read_column + 2'd1;
      read_candidate <= read_candidate + 10'd1;
    end
  end

  assign ctrl_read = read_pending && (read_candidate[9:8] == 2'd0);
  assign ctrl_read_addr = read_candidate[7:0];
  assign ctrl_read_word = read_word;
  assign ctrl_read_column = read_column;

  // BLOCK DESCRIPTOR
  always_ff @(posedge clk) begin
    if (rst) begin
      seq_block_valid <= 1'b0;
    end else begin
      seq_block_valid <= descriptor_send;
    end
  end

  always_ff @(posedge clk) begin
    if (descriptor_send) begin
      seq_block_count <= config_count;
      seq_block_k <= config_k;
      seq_block_empty <= empty_block;
    end
  end

  // ROWS READY
  // The delay counts from the bank read data, and the selector adds its own
  // input register on top.
  logic [READY_DELAY-1:0] ready_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_delay <= '0;
    end else begin
      ready_delay <= {ready_delay[READY_DELAY-2:0], slot_valid[DATA_STAGE] && slot[DATA_STAGE].ready};
    end
  end

  assign seq_ready = ready_delay[READY_DELAY-1];

  // HALF RELEASE
  always_ff @(posedge clk) begin
    if (rst) begin
      half_free <= 2'b00;
    end else begin
      half_free[0] <= (slot_valid[DATA_STAGE] && slot[DATA_STAGE].free && !slot[DATA_STAGE].half)
                   || (empty_block && !pending_half);
      half_free[1] <= (slot_valid[DATA_STAGE] && slot[DATA_STAGE].free && slot[DATA_STAGE].half)
                   || (empty_block && pending_half);
    end
  end

endmodule
