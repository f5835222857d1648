// Ingress: input FIFO, packet parser, load bus and query bank writes.
module knn_ingress
  import knn_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   port_enable,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [255:0]           in_data,
  input  logic                   in_last,

  output logic                   load_valid,
  output logic [1:0]             load_tile,
  output logic [7:0]             load_addr,
  output logic [1:0]             load_word,
  output logic [127:0]           load_data,
  output logic                   load_busy,

  output logic                   bank_write_enable,
  output logic [6:0]             bank_write_addr,
  output logic [63:0]            bank_write_data,

  output logic                   block_valid,
  input  logic [1:0]             half_free,
  input  logic                   blocks_idle,

  output logic [COUNT_WIDTH-1:0] config_count,
  output logic [K_WIDTH-1:0]     config_k,
  output logic [DIMS_WIDTH-1:0]  config_dims,
  output logic [5:0]             config_last_dim,
  output logic [PASS_WIDTH:0]    config_passes,
  output logic                   loaded,
  output logic                   stale,
  input  logic                   stale_clear
);

  localparam int DEPTH = 4;
  localparam int QUERY_BEATS = 16;

  localparam logic [3:0] TYPE_CONFIG = 4'd1;
  localparam logic [3:0] TYPE_LOAD = 4'd2;
  localparam logic [3:0] TYPE_QUERY = 4'd3;

  typedef enum logic [2:0] {
    PARSE_HEADER,
    PARSE_HOLD,
    PARSE_LOAD,
    PARSE_QUERY,
    PARSE_DROP
  } parse_state_t;

  // BEAT CAPTURE
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_valid & in_ready;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= in_data;
    beat_last <= in_last;
  end

  // INPUT FIFO
  logic [255:0]     fifo_data [DEPTH];
  logic [DEPTH-1:0] fifo_last;
  logic [1:0]       write_ptr;
  logic [1:0]       read_ptr;
  logic [2:0]       fifo_count;
  logic [2:0]       fifo_count_next;
  logic             head_valid;
  logic [255:0]     head_data;
  logic             head_last;
  logic             pop;

  assign head_valid = fifo_count != 3'd0;
  assign head_data = fifo_data[read_ptr];
  assign head_last = fifo_last[read_ptr];
  assign fifo_count_next = fifo_count + {2'd0, beat_valid} - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      fifo_data[write_ptr] <= beat_data;
      fifo_last[write_ptr] <= beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      write_ptr <= write_ptr + {1'b0, beat_valid};
      read_ptr <= read_ptr + {1'b0, pop};
      fifo_count <= fifo_count_next;
    end
  end

  // A beat accepted now lands in the FIFO two edges later, so ready also
  // reserves an entry for the beat that the current ready may still take.
  always_ff @(posedge clk) begin
    in_ready <= port_enable & ((fifo_count_next + {2'd0, in_ready}) < 3'(DEPTH));
  end

  // HEADER FIELDS
  logic [3:0]             head_type;
  logic [COUNT_WIDTH-1:0] field_count;
  logic [K_WIDTH-1:0]     field_k;
  logic [DIMS_WIDTH-1:0]  field_dims;
  logic [COUNT_WIDTH-1:0] field_first;
  logic [COUNT_WIDTH-1:0] field_points;
  logic [COUNT_WIDTH:0]   field_end;
  logic                   config_legal;
  logic                   load_legal;

  assign head_type = head_data[3:0];
  assign field_count = head_data[26:16];
  assign field_k = head_data[37:32];
  assign field_dims = head_data[46:40];
  assign field_first = head_data[26:16];
  assign field_points = head_data[42:32];
  assign field_end = {1'b0, field_first} + {1'b0, field_points};

  assign config_legal = (field_count != '0)
                      && (field_count <= COUNT_WIDTH'(MAX_POINTS))
                      && (field_k != '0)
                      && (field_k <= K_WIDTH'(MAX_K))
                      && ({5'd0, field_k} <= field_count)
                      && (field_dims != '0)
                      && (field_dims <= DIMS_WIDTH'(MAX_DIMS));

  assign load_legal = (field_first < COUNT_WIDTH'(MAX_POINTS))
                    && (field_points != '0)
                    && (field_end <= (COUNT_WIDTH + 1)'(MAX_POINTS));

  // PARSER
  parse_state_t           state;
  logic                   hold_load;
  logic                   hold_legal;
  logic                   hold_last;
  logic [COUNT_WIDTH-1:0] hold_count;
  logic [K_WIDTH-1:0]     hold_k;
  logic [DIMS_WIDTH-1:0]  hold_dims;
  logic [COUNT_WIDTH-1:0] hold_points;
  logic [9:0]             point_index;
  logic [COUNT_WIDTH-1:0] points_left;
  logic                   point_second;
  logic                   word_upper;
  logic [3:0]             query_beat;
  logic [1:0]             query_word;
  logic                   write_half;
  logic [1:0]             half_full;
  logic                   config_apply;
  logic                   load_start;
  logic                   block_done;
  logic                   query_start;
  logic [8:0]             apply_quarter;
  logic [2:0]             apply_groups;
  logic [5:0]             query_dim;

  assign query_start = (state == PARSE_HEADER) && head_valid && (head_type == TYPE_QUERY)
                     && !half_full[write_half];
  assign config_apply = (state == PARSE_HOLD) && blocks_idle && !block_valid
                      && !hold_load && hold_legal && hold_last;
  assign load_start = (state == PARSE_HOLD) && blocks_idle && !block_valid
                    && hold_load && hold_legal;
  assign query_dim = {query_beat, query_word};
  assign block_done = (state == PARSE_QUERY) && head_valid && (query_word == 2'd3) && head_last
                    && (query_beat == 4'(QUERY_BEATS - 1));

  always_comb begin
    pop = 1'b0;
    case (state)
      PARSE_HEADER: begin
        pop = head_valid && ((head_type != TYPE_QUERY) || !half_full[write_half]);
      end
      PARSE_LOAD: begin
        pop = head_valid && ((points_left == '0) || word_upper);
      end
      PARSE_QUERY: begin
        pop = head_valid && (query_word == 2'd3);
      end
      PARSE_DROP: begin
        pop = head_valid;
      end
      default: begin
        pop = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= PARSE_HEADER;
    end else begin
      case (state)
        PARSE_HEADER: begin
          if (head_valid) begin
            if ((head_type == TYPE_CONFIG) || (head_type == TYPE_LOAD)) begin
              state <= PARSE_HOLD;
            end else if (head_type == TYPE_QUERY) begin
              if (query_start && !head_last) begin
                state <= PARSE_QUERY;
              end
            end else if (!head_last) begin
              state <= PARSE_DROP;
            end
          end
        end
        PARSE_HOLD: begin
          if (blocks_idle && !block_valid) begin
            if (hold_load && hold_legal) begin
              state <= parse_state_t'(hold_last ? PARSE_HEADER : PARSE_LOAD);
            end else begin
              state <= parse_state_t'(hold_last ? PARSE_HEADER : PARSE_DROP);
            end
          end
        end
        PARSE_LOAD: begin
          if (pop && head_last) begin
            state <= PARSE_HEADER;
          end
        end
        PARSE_QUERY: begin
          if (pop) begin
            if (head_last) begin
              state <= PARSE_HEADER;
            end else if (query_beat == 4'(QUERY_BEATS - 1)) begin
              state <= PARSE_DROP;
            end
          end
        end
        PARSE_DROP: begin
          if (pop && head_last) begin
            state <= PARSE_HEADER;
          end
        end
        default: begin
          state <= PARSE_HEADER;
        end
      endcase
    end
  end

  // HELD HEADER
  always_ff @(posedge clk) begin
    if ((state == PARSE_HEADER) && head_valid) begin
      hold_load <= head_type == TYPE_LOAD;
      hold_legal <= (head_type == TYPE_LOAD) ? load_legal : config_legal;
      hold_last <= head_last;
      hold_count <= field_count;
      hold_k <= field_k;
      hold_dims <= field_dims;
      hold_points <= field_points;
    end
  end

  // POINT LOAD
  always_ff @(posedge clk) begin
    if (rst) begin
      points_left <= '0;
      point_second <= 1'b0;
      word_upper <= 1'b0;
    end else if (load_start) begin
      points_left <= hold_points;
      point_second <= 1'b0;
      word_upper <= 1'b0;
    end else if ((state == PARSE_LOAD) && head_valid && (points_left != '0)) begin
      word_upper <= ~word_upper;
      if (word_upper) begin
        point_second <= ~point_second;
        if (point_second) begin
          points_left <= points_left - 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      point_index <= hold_count[9:0];
    end else if ((state == PARSE_LOAD) && head_valid && (points_left != '0) && word_upper && point_second) begin
      point_index <= point_index + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= (state == PARSE_LOAD) && head_valid && (points_left != '0);
    end
  end

  always_ff @(posedge clk) begin
    load_tile <= point_index[1:0];
    load_addr <= point_index[9:2];
    load_word <= {point_second, word_upper};
    load_data <= word_upper ? head_data[255:128] : head_data[127:0];
  end

  logic [2:0] load_tail;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_tail <= 3'd0;
      load_busy <= 1'b0;
    end else begin
      load_tail <= {load_tail[1:0], load_valid};
      load_busy <= (state == PARSE_LOAD) || load_start || load_valid || (load_tail != 3'd0);
    end
  end

  // QUERY BLOCK WRITE
  always_ff @(posedge clk) begin
    if (rst) begin
      query_beat <= 4'd0;
      query_word <= 2'd0;
    end else if (query_start) begin
      query_beat <= 4'd0;
      query_word <= 2'd0;
    end else if ((state == PARSE_QUERY) && head_valid) begin
      query_word <= query_word + 2'd1;
      if (query_word == 2'd3) begin
        query_beat <= query_beat + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_write_enable <= 1'b0;
    end else begin
      bank_write_enable <= (state == PARSE_QUERY) && head_valid;
    end
  end

  always_ff @(posedge clk) begin
    bank_write_addr <= {write_half, query_dim};
    bank_write_data <= ({1'b0, query_dim} < config_dims) ? head_data[64 * query_word +: 64] : 64'd0;
  end

  // BANK HALVES
  always_ff @(posedge clk) begin
    if (rst) begin
      write_half <= 1'b0;
      half_full <= 2'b00;
      block_valid <= 1'b0;
    end else begin
      block_valid <= block_done;
      if (block_done) begin
        write_half <= ~write_half;
      end
      for (int h = 0; h < 2; h++) begin
        if (block_done && (write_half == h[0])) begin
          half_full[h] <= 1'b1;
        end else if (half_free[h]) begin
          half_full[h] <= 1'b0;
        end
      end
    end
  end

  // CONFIGURATION
  assign apply_quarter = 9'((hold_count + 11'd3) >> 2);
  assign apply_groups = 3'((hold_dims - 7'd1) >> 3);

  always_ff @(posedge clk) begin
    if (rst) begin
      config_count <= COUNT_WIDTH'(MAX_POINTS);
      config_k <= K_WIDTH'(MAX_K);
      config_dims <= DIMS_WIDTH'(MAX_DIMS);
      config_last_dim <= 6'(MAX_DIMS - 1);
      config_passes <= (PASS_WIDTH + 1)'((MAX_POINTS / TILES + COLUMNS - 1) / COLUMNS);
    end else if (config_apply) begin
      config_count <= hold_count;
      config_k <= hold_k;
      config_dims <= hold_dims;
      config_last_dim <= {apply_groups, 3'b111};
      config_passes <= (PASS_WIDTH + 1)'((apply_quarter + 9'(COLUMNS - 1)) / 9'(COLUMNS));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      loaded <= 1'b0;
      stale <= 1'b0;
    end else begin
      if (load_start) begin
        loaded <= 1'b1;
      end
      if (config_apply || load_start) begin
        stale <= 1'b1;
      end else if (stale_clear) begin
        stale <= 1'b0;
      end
    end
  end

endmodule
