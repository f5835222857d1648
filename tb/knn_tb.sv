`timescale 1ns / 1ps

module knn_tb;
  import knn_pkg::*;

  localparam int CONFIG_TYPE = 1;
  localparam int LOAD_TYPE = 2;
  localparam int QUERY_TYPE = 3;
  localparam int QUERY_BEATS = 16;
  localparam int RESET_COUNT = 1024;
  localparam int RESET_K = 32;
  localparam int RESET_DIMS = 64;
  localparam int READY_EDGES = 16;         // in_ready rises within this many edges of release
  localparam int ERROR_LIMIT = 20;
  localparam int CASE_BEATS = 4096;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  logic out_ready = 1'b0;

  `include "tb/knn_top_harness.svh"

  // REFERENCE MODEL
  // The model lives in classes because Verilator inlines module functions at every call.
  class Reference;
    logic [7:0] point [MAX_POINTS][MAX_DIMS];
    bit known [MAX_POINTS][MAX_DIMS];
    int count;
    int k;
    int dims;
    bit loaded;
    logic [255:0] packet [$];
    logic [128:0] expected [$];        // {last, data} of every result beat still to come
    int blocks = 0;
    int faults = 0;                    // features read that no LOAD wrote
    logic [7:0] query [QUERIES][MAX_DIMS];
    int distance [MAX_POINTS];
    bit taken [MAX_POINTS];
    int nearest [MAX_K];

    function new();
      reset();
    endfunction

    function void reset();
      count = RESET_COUNT;
      k = RESET_K;
      dims = RESET_DIMS;
      loaded = 1'b0;
      packet.delete();
      expected.delete();
      for (int i = 0; i < MAX_POINTS; i++) begin
        for (int m = 0; m < MAX_DIMS; m++) begin
          known[i][m] = 1'b0;
        end
      end
    endfunction

    function void take_config(logic [255:0] header);
      int new_count = int'(header[26:16]);
      int new_k = int'(header[37:32]);
      int new_dims = int'(header[46:40]);
      if (new_count < 1 || new_count > MAX_POINTS) return;
      if (new_k < 1 || new_k > MAX_K || new_k > new_count) return;
      if (new_dims < 1 || new_dims > MAX_DIMS) return;
      count = new_count;
      k = new_k;
      dims = new_dims;
    endfunction

    function void take_load();
      int first = int'(packet[0][26:16]);
      int points = int'(packet[0][42:32]);
      int beats = packet.size() - 1;
      if (first > MAX_POINTS - 1 || points < 1 || points > MAX_POINTS - first) return;
      loaded = 1'b1;
      if (beats > 2 * points) beats = 2 * points;
      for (int j = 0; j < beats; j++) begin
        int index = first + j / 2;
        int half = j % 2;
        for (int m = 0; m < 32; m++) begin
          point[index][32 * half + m] = packet[j + 1][8 * m +: 8];
          known[index][32 * half + m] = 1'b1;
        end
      end
    endfunction

    function int distance_of(int q, int index);
      int norm = 0;
      int dot = 0;
      for (int m = 0; m < dims; m++) begin
        int c = int'($signed(point[index][m]));
        int v = int'($signed(query[q][m]));
        if (!known[index][m]) faults++;
        norm += c * c;
        dot += v * c;
      end
      return norm - 2 * dot;
    endfunction

    function void answer();
      int per_query = (k + 7) / 8;
      for (int b = 0; b < QUERY_BEATS; b++) begin
        for (int j = 0; j < 4; j++) begin
          for (int q = 0; q < QUERIES; q++) begin
            query[q][4 * b + j] = packet[b + 1][64 * j + 8 * q +: 8];
          end
        end
      end
      for (int q = 0; q < QUERIES; q++) begin
        int listed = 0;
        if (loaded) begin
          for (int i = 0; i < count; i++) begin
            distance[i] = distance_of(q, i);
            taken[i] = 1'b0;
          end

          // selection keeps the lower index on a tie
          for (int r = 0; r < k; r++) begin
            int best = -1;
            for (int i = 0; i < count; i++) begin
              if (!taken[i] && (best < 0 || distance[i] < distance[best])) begin
                best = i;
              end
            end
            taken[best] = 1'b1;
            nearest[r] = best;
          end
          listed = k;
        end

        for (int r = 0; r < per_query; r++) begin
          logic [127:0] word = '0;
          for (int f = 0; f < 8; f++) begin
            if (8 * r + f < listed) begin
              word[16 * f +: 16] = {1'b1, 5'b0, 10'(nearest[8 * r + f])};
            end
          end
          expected.push_back({q == QUERIES - 1 && r == per_query - 1, word});
        end
      end
      blocks++;
    endfunction

    function void beat(logic [255:0] data, bit last);
      packet.push_back(data);
      if (!last) return;
      case (int'(packet[0][3:0]))
        CONFIG_TYPE: if (packet.size() == 1) take_config(packet[0]);
        LOAD_TYPE: take_load();
        QUERY_TYPE: if (packet.size() == QUERY_BEATS + 1) answer();
        default: ;
      endcase
      packet.delete();
    endfunction
  endclass

  // TRAFFIC
  class Traffic;
    Reference reference;
    logic [256:0] beats [$];           // {last, data} still to send
    logic [7:0] cloud [MAX_POINTS][MAX_DIMS];
    logic [7:0] block [QUERIES][MAX_DIMS];

    function new(Reference model);
      reference = model;
    endfunction

    function logic [255:0] noise();
      logic [255:0] word;
      for (int w = 0; w < 8; w++) begin
        word[32 * w +: 32] = $urandom;
      end
      return word;
    endfunction

    function void send(logic [255:0] data, bit last);
      beats.push_back({last, data});
      reference.beat(data, last);
    endfunction

    function void config_packet(int count, int k, int dims);
      logic [255:0] header = noise();
      header[3:0] = 4'(CONFIG_TYPE);
      header[26:16] = 11'(count);
      header[37:32] = 6'(k);
      header[46:40] = 7'(dims);
      send(header, 1'b1);
    endfunction

    function logic [255:0] point_beat(int index, int half);
      logic [255:0] word;
      for (int m = 0; m < 32; m++) begin
        word[8 * m +: 8] = cloud[index][32 * half + m];
      end
      return word;
    endfunction

    function void load_packet(int first, int count);
      logic [255:0] header = noise();
      header[3:0] = 4'(LOAD_TYPE);
      header[26:16] = 11'(first);
      header[42:32] = 11'(count);
      send(header, 1'b0);
      for (int i = 0; i < count; i++) begin
        send(point_beat(first + i, 0), 1'b0);
        send(point_beat(first + i, 1), i == count - 1);
      end
    endfunction

    function void query_packet();
      logic [255:0] header = noise();
      header[3:0] = 4'(QUERY_TYPE);
      send(header, 1'b0);
      for (int b = 0; b < QUERY_BEATS; b++) begin
        logic [255:0] word;
        for (int j = 0; j < 4; j++) begin
          for (int q = 0; q < QUERIES; q++) begin
            word[64 * j + 8 * q +: 8] = block[q][4 * b + j];
          end
        end
        send(word, b == QUERY_BEATS - 1);
      end
    endfunction

    function void fill_cloud(int first, int count);
      for (int i = first; i < first + count; i++) begin
        for (int m = 0; m < MAX_DIMS; m++) begin
          cloud[i][m] = 8'($urandom);
        end
      end
    endfunction

    function void fill_block();
      for (int q = 0; q < QUERIES; q++) begin
        for (int m = 0; m < MAX_DIMS; m++) begin
          block[q][m] = 8'($urandom);
        end
      end
    endfunction

    function void new_cloud(int count, int k, int dims);
      config_packet(count, k, dims);
      fill_cloud(0, count);
      load_packet(0, count);
    endfunction

    function void random_blocks(int count);
      repeat (count) begin
        fill_block();
        query_packet();
      end
    endfunction
  endclass

  // BENCH STATE
  Reference model = new();
  Traffic traffic = new(model);
  longint cycle = 0;
  int errors = 0;
  int ready_mode = READY_HIGH;
  int in_gap_percent = 0;              // chance of a cycle without in_valid
  longint block_end_cycles [$];
  longint block_start_cycles [$];      // first result beat of each block
  longint beats_sent = 0;
  longint beats_received = 0;
  int resets = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // SCAN ENABLE
  // The top's func constraints give scan-in paths a second cycle, which holds only while scan_en is low. The
  // scan_en_high argument drives it high to show the check firing.
  initial begin
    if ($test$plusargs("scan_en_high")) begin
      scan_en = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (scan_en !== 1'b0) begin
      fail("scan_en is not low in func");
    end
  end

  // Case files come from the Python model. Every beat also goes through this bench's own
  // reference, and the two lists of result beats must agree.
  logic [256:0] case_in [CASE_BEATS];
  logic [128:0] case_out [CASE_BEATS];

  task automatic send_case(string name);
    int first_beat = model.expected.size();
    int beats_in;
    int beats_out;
    $readmemh({"tests/cases/", name, "_in.hex"}, case_in);
    $readmemh({"tests/cases/", name, "_out.hex"}, case_out);
    beats_in = int'(case_in[0]);
    beats_out = int'(case_out[0]);
    if (beats_in < 1 || beats_in >= CASE_BEATS || beats_out >= CASE_BEATS) begin
      fail($sformatf("case %s: bad beat counts %0d and %0d", name, beats_in, beats_out));
      return;
    end
    for (int i = 1; i <= beats_in; i++) begin
      traffic.send(case_in[i][255:0], case_in[i][256]);
    end
    if (model.expected.size() - first_beat != beats_out) begin
      fail($sformatf("case %s: bench reference gives %0d result beats, Python model %0d", name,
                     model.expected.size() - first_beat, beats_out));
      return;
    end
    for (int i = 0; i < beats_out; i++) begin
      if (model.expected[first_beat + i] !== case_out[i + 1]) begin
        fail($sformatf("case %s: references differ at result beat %0d", name, i));
      end
    end
  endtask

  // INPUT DRIVER
  // Inputs change on the falling edge. During reset in_valid is held high with noise,
  // so a beat accepted in reset shows up as a protocol error.
  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      in_valid = 1'b1;
      in_data = traffic.noise();
      in_last = 1'($urandom);
    end else if (traffic.beats.size() > 0 && $urandom_range(99) >= in_gap_percent) begin
      in_valid = 1'b1;
      {in_last, in_data} = traffic.beats[0];
    end else begin
      in_valid = 1'b0;
      in_data = traffic.noise();
      in_last = 1'($urandom);
    end

    case (ready_mode)
      READY_RANDOM: out_ready = 1'($urandom);
      READY_LOW: out_ready = 1'b0;
      default: out_ready = 1'b1;
    endcase
  end

  // MONITOR AND SCOREBOARD
  bit started = 1'b0;                  // a reset edge has been seen
  bit recovering = 1'b0;               // from a reset edge until in_ready rises
  int release_edges = 0;
  bit out_waiting = 1'b0;
  logic [128:0] out_offered = '0;
  longint ready_rise_cycle = 0;
  bit result_open = 1'b0;              // a result packet has begun and not ended

  function automatic void take_result(logic [127:0] data, bit last);
    logic [128:0] expected;
    beats_received++;
    if (model.expected.size() == 0) begin
      fail($sformatf("unexpected result beat %h last %0d", data, last));
      return;
    end
    expected = model.expected.pop_front();
    if ({last, data} !== expected) begin
      fail($sformatf("result beat %0d of block %0d: got %h last %0d, expected %h last %0d",
                     beats_received, block_end_cycles.size(), data, last, expected[127:0], expected[128]));
    end
    if (!result_open) begin
      block_start_cycles.push_back(cycle);
    end
    result_open = !last;
    if (last) begin
      block_end_cycles.push_back(cycle);
    end
  endfunction

  function automatic void flush();
    traffic.beats.delete();
    model.reset();
    result_open = 1'b0;
  endfunction

  always @(posedge clk) begin
    cycle++;

    // an offered beat must wait unchanged
    if (out_waiting && (out_valid !== 1'b1 || {out_last, out_data} !== out_offered)) begin
      fail("out_valid fell or out_data changed before the beat was taken");
    end

    if (started && $isunknown({in_ready, out_valid})) begin
      fail("in_ready or out_valid unknown after reset");
    end

    // reset and recovery
    if (recovering) begin
      if (out_valid !== 1'b0) begin
        fail("out_valid high after a reset edge before in_ready rose");
      end
      if (in_ready === 1'b1 && release_edges == 0) begin
        fail("in_ready high after a reset edge with rst_n low");
      end else if (in_ready === 1'b1) begin
        recovering = 1'b0;
        ready_rise_cycle = cycle;
      end else if (release_edges > READY_EDGES) begin
        fail($sformatf("in_ready still low %0d edges after reset release", release_edges));
        recovering = 1'b0;
      end
    end

    if (rst_n !== 1'b1) begin
      // a result beat taken at the reset edge counts, an ingress beat is lost
      if (started && !recovering && out_valid === 1'b1 && out_ready === 1'b1) begin
        take_result(out_data, out_last);
      end
      if (started && !recovering) begin
        resets++;
      end
      flush();
      started = 1'b1;
      recovering = 1'b1;
      release_edges = 0;
      out_waiting = 1'b0;
    end else if (started) begin
      if (recovering) begin
        release_edges++;
      end
      if (in_valid === 1'b1 && in_ready === 1'b1) begin
        if (traffic.beats.size() == 0) begin
          fail("bench: a beat was taken with nothing to send");
        end else begin
          void'(traffic.beats.pop_front());
          beats_sent++;
        end
      end
      if (out_valid === 1'b1 && out_ready === 1'b1) begin
        take_result(out_data, out_last);
      end
      out_waiting = out_valid === 1'b1 && out_ready !== 1'b1;
      out_offered = {out_last, out_data};
    end
  end

  // RUN CONTROL
  // A single column doubles the passes, and second_cloud then runs past 150,000 cycles.
  longint max_cycles = COLUMNS == 1 ? 300000 : 150000;

  initial begin
    void'($value$plusargs("max_cycles=%d", max_cycles));
    wait (cycle >= max_cycles);
    fail($sformatf("watchdog: run still going after %0d cycles", max_cycles));
    $display("BENCH FAIL");
    $finish;
  end

  task automatic idle(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic reset_engine(int edges);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (edges) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_idle(int limit);
    int waited = 0;
    while ((traffic.beats.size() != 0 || model.expected.size() != 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("timeout: %0d beats unsent, %0d result beats missing",
                     traffic.beats.size(), model.expected.size()));
      finish_run();
    end
  endtask

  task automatic wait_sent(int limit);
    int waited = 0;
    while (traffic.beats.size() != 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("timeout: %0d beats unsent", traffic.beats.size()));
      finish_run();
    end
  endtask

  task automatic finish_run();
    ready_mode = READY_HIGH;
    idle(300);
    if (model.expected.size() != 0) begin
      fail($sformatf("%0d result beats never arrived", model.expected.size()));
    end
    if (model.faults != 0) begin
      fail($sformatf("bench: %0d distances read features that were never loaded", model.faults));
    end
    $display("cycles %0d, beats in %0d, result beats %0d, result packets %0d of %0d sent, resets %0d, errors %0d",
             cycle, beats_sent, beats_received, block_end_cycles.size(), model.blocks, resets, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // BLOCK TIME
  // Blocks back to back take ceil(ceil(N/4)/COLUMNS) passes of 8 x ceil(D/8) cycles each.
  function automatic int block_passes(int count);
    return ((count + 3) / 4 + COLUMNS - 1) / COLUMNS;
  endfunction

  function automatic int block_limit(int count, int dims);
    return block_passes(count) * 8 * ((dims + 7) / 8);
  endfunction

  // The last blocks of the run, from first on, were sent back to back under one configuration. Steady
  // state starts after the first of them, whose start waits for the load and norm sweep.
  function automatic longint check_block_time(int first, int blocks, int count, int dims);
    longint worst = 0;
    int limit = block_limit(count, dims);
    if (block_end_cycles.size() != first + blocks) begin
      fail($sformatf("%0d blocks finished, %0d sent", block_end_cycles.size(), first + blocks));
      return -1;
    end
    for (int b = first + 2; b < first + blocks; b++) begin
      longint span = block_end_cycles[b] - block_end_cycles[b - 1];
      $display("block %0d ended %0d cycles after block %0d", b, span, b - 1);
      if (span > worst) worst = span;
    end
    if (worst > limit) begin
      fail($sformatf("block time %0d cycles exceeds %0d at N %0d, D %0d", worst, limit, count, dims));
    end
    return worst;
  endfunction

  task automatic report_block_cycles(int blocks);
    longint worst = check_block_time(0, blocks, RESET_COUNT, RESET_DIMS);
    if (worst >= 0) begin
      $display("FIGURE block_cycles %0d", worst);
    end
  endtask

  // steady block time between first result beats
  function automatic longint steady_block_time(int first, int blocks);
    longint worst = 0;
    for (int b = first + 2; b < first + blocks; b++) begin
      longint span = block_start_cycles[b] - block_start_cycles[b - 1];
      $display("block %0d started %0d cycles after block %0d", b, span, b - 1);
      if (span > worst) worst = span;
    end
    return worst;
  endfunction

  // RUNS
  task automatic run_workload();
    traffic.fill_cloud(0, MAX_POINTS);
    traffic.load_packet(0, MAX_POINTS);
    traffic.random_blocks(4);
    wait_idle(100000);
    report_block_cycles(4);
  endtask

  // Point i has squared norm 65536 h + l^2, where 1023 - i = 128 h + l. Queries are zero
  // where points hold -128 and lie in -64 to 0 in dimension 0, so the cross term stays
  // below 65536 and every distance is below that of the point before.
  task automatic run_falling();
    for (int i = 0; i < MAX_POINTS; i++) begin
      int rank = MAX_POINTS - 1 - i;
      for (int m = 0; m < MAX_DIMS; m++) begin
        traffic.cloud[i][m] = 8'd0;
      end
      traffic.cloud[i][0] = 8'(rank % 128);
      for (int m = 1; m <= 4 * (rank / 128); m++) begin
        traffic.cloud[i][m] = 8'h80;
      end
    end
    traffic.load_packet(0, MAX_POINTS);
    repeat (3) begin
      for (int q = 0; q < QUERIES; q++) begin
        for (int m = 0; m < MAX_DIMS; m++) begin
          traffic.block[q][m] = m >= 29 ? 8'($urandom) : 8'd0;
        end
        traffic.block[q][0] = 8'(-$urandom_range(64));
      end
      traffic.query_packet();
    end
    wait_idle(100000);
    report_block_cycles(3);
  endtask

  task automatic run_q_q_cfg_load_q();
    traffic.new_cloud(256, 32, 64);
    traffic.random_blocks(2);
    traffic.new_cloud(256, 13, 40);
    traffic.random_blocks(1);
    wait_idle(40000);
  endtask

  // At D 8 the merge units set the pace. Both point counts share K and D and differ only in their
  // pass counts, so fixed costs such as the read-out drop out of the difference of their block times.
  task automatic check_selector_pace();
    int counts [2] = '{256, 768};
    int blocks = 5;
    int k = 1;
    int dims = 8;
    int pass_length = 8 * ((dims + 7) / 8);
    int step_length = 4 * COLUMNS + k;
    int pass_limit = pass_length > step_length ? pass_length : step_length;
    int extra_passes = block_passes(counts[1]) - block_passes(counts[0]);
    int first = block_start_cycles.size();
    longint block_time [2];
    longint extra_cycles;
    real pass_cycles;

    foreach (counts[i]) begin
      traffic.config_packet(counts[i], k, dims);
      traffic.random_blocks(blocks);
    end
    wait_idle(60000);
    if (block_start_cycles.size() != first + 2 * blocks) begin
      fail($sformatf("%0d result packets began, %0d blocks sent", block_start_cycles.size() - first, 2 * blocks));
      return;
    end

    foreach (counts[i]) begin
      block_time[i] = steady_block_time(first + i * blocks, blocks);
      $display("FIGURE block_cycles_n%0d %0d", counts[i], block_time[i]);
    end
    extra_cycles = block_time[1] - block_time[0];
    pass_cycles = real'(extra_cycles) / extra_passes;
    $display("FIGURE pass_cycles %0.2f", pass_cycles);
    if (extra_cycles > longint'(pass_limit) * extra_passes) begin
      string limit = $sformatf("max(8 x ceil(D/8), 4 x COLUMNS + K) = %0d at K %0d, D %0d, COLUMNS %0d",
                               pass_limit, k, dims, COLUMNS);
      string figures = $sformatf("block %0d cycles at N %0d, %0d at N %0d, %0d passes apart",
                                 block_time[1], counts[1], block_time[0], counts[0], extra_passes);
      fail($sformatf("a pass costs %0.2f cycles, above %s (%s)", pass_cycles, limit, figures));
    end
  endtask

  // Listed hold-back of the open item interface_block_time, where the previous block's read-out delays the
  // next block's second step. Row c - 1 holds the block times at N 64, D 64 and at N 1,024, D 40 that the RTL
  // before commit 1f627a1 met at COLUMNS c, and the check keeps the miss from growing past them.
  localparam longint HELD_BACK_LIMITS [3][2] = '{'{1024, 10240}, '{635, 5435}, '{575, 4095}};

  task automatic check_held_back_blocks();
    int counts [2] = '{64, MAX_POINTS};
    int dims [2] = '{64, 40};
    bit has_limits = COLUMNS >= 1 && COLUMNS <= $size(HELD_BACK_LIMITS);
    int row = has_limits ? COLUMNS - 1 : 0;
    int k = 32;
    int blocks = 6;
    int first = block_start_cycles.size();

    if (!has_limits) begin
      fail($sformatf("no held-back block time limits for COLUMNS %0d, only for 1 to %0d",
                     COLUMNS, $size(HELD_BACK_LIMITS)));
    end

    traffic.fill_cloud(0, MAX_POINTS);
    traffic.load_packet(0, MAX_POINTS);
    foreach (counts[i]) begin
      traffic.config_packet(counts[i], k, dims[i]);
      traffic.random_blocks(blocks);
    end

    // The blocks take about 84,000 cycles at COLUMNS 1, so the wait shrinks with the column count.
    wait_idle(160000 / COLUMNS);
    if (block_start_cycles.size() != first + 2 * blocks) begin
      fail($sformatf("%0d result packets began, %0d blocks sent", block_start_cycles.size() - first, 2 * blocks));
      return;
    end

    foreach (counts[i]) begin
      longint block_time = steady_block_time(first + i * blocks, blocks);
      longint limit = HELD_BACK_LIMITS[row][i];
      $display("FIGURE block_cycles_n%0d_d%0d %0d", counts[i], dims[i], block_time);
      if (has_limits && block_time > limit) begin
        fail($sformatf("held-back block time %0d cycles exceeds %0d at N %0d, K %0d, D %0d, COLUMNS %0d",
                       block_time, limit, counts[i], k, dims[i], COLUMNS));
      end
    end
  endtask

  task automatic run_second_cloud();
    traffic.new_cloud(9, 9, 64);
    traffic.random_blocks(2);
    traffic.new_cloud(MAX_POINTS, 32, 64);
    traffic.random_blocks(2);
    wait_idle(60000);

    // At N 112 the read-out of 32 beats a block leaves the selector little slack behind the passes.
    traffic.new_cloud(112, 32, 64);
    traffic.random_blocks(4);
    wait_idle(20000);
    void'(check_block_time(4, 4, 112, 64));

    // The pace phase loads nothing, because the N 1,024 cloud still holds every index from 112 on.
    check_selector_pace();

    // blocks held back by read-out
    check_held_back_blocks();
  endtask

  task automatic run_random_ready();
    ready_mode = READY_RANDOM;
    in_gap_percent = 30;
    traffic.new_cloud(64, 20, 16);
    traffic.random_blocks(6);
    traffic.new_cloud(200, 32, 24);
    traffic.random_blocks(3);
    traffic.new_cloud(5, 3, 57);
    traffic.random_blocks(2);
    wait_idle(40000);

    // random configurations
    repeat (5) begin
      int count = $urandom_range(300, 1);
      int k = $urandom_range(count < MAX_K ? count : MAX_K, 1);
      traffic.new_cloud(count, k, $urandom_range(MAX_DIMS, 1));
      traffic.random_blocks(2);
    end
    wait_idle(80000);
  endtask

  // A header of another type whose N, K and D bits would make a legal CONFIG (N 5, K 2, D 3).
  function automatic logic [255:0] config_lookalike(int kind);
    logic [255:0] header = traffic.noise();
    header[3:0] = 4'(kind);
    header[26:16] = 11'd5;
    header[37:32] = 6'd2;
    header[46:40] = 7'd3;
    return header;
  endfunction

  task automatic run_malformed();
    int kinds [3] = '{0, QUERY_TYPE, 9};
    ready_mode = READY_RANDOM;
    in_gap_percent = 20;
    send_case("malformed");
    wait_idle(40000);

    // One-beat packets that look like a CONFIG must leave N 24, K 16 and D 40 in force. Each
    // arrives with no block outstanding, when a legal CONFIG would be applied at once.
    traffic.new_cloud(24, 16, 40);
    traffic.random_blocks(1);
    wait_idle(10000);
    foreach (kinds[i]) begin
      traffic.send(config_lookalike(kinds[i]), 1'b1);
      wait_sent(1000);
      idle(20);
      traffic.random_blocks(1);
      wait_idle(10000);
    end
  endtask

  task automatic run_d8_held();
    traffic.new_cloud(MAX_POINTS, 32, 8);
    ready_mode = READY_LOW;
    traffic.random_blocks(4);
    wait (out_valid === 1'b1);
    idle(2500);
    ready_mode = READY_HIGH;
    wait_idle(40000);
  endtask

  task automatic run_reset_mid();
    longint taken;

    // during a load
    traffic.new_cloud(256, 16, 32);
    traffic.random_blocks(1);
    idle(300);
    reset_engine(3);

    // first beat at the first ready edge, before any load
    traffic.random_blocks(1);
    wait_idle(4000);
    if (ready_rise_cycle == 0) fail("in_ready never rose");

    // during the passes of a block
    traffic.new_cloud(64, 16, 64);
    traffic.random_blocks(2);
    wait_sent(4000);
    idle(700);
    if (block_end_cycles.size() != 1) begin
      $display("note: results arrived before the reset meant for the passes");
    end
    reset_engine(5);

    // one-edge pulse during read-out
    traffic.new_cloud(32, 32, 24);
    traffic.random_blocks(1);
    ready_mode = READY_RANDOM;
    taken = beats_received;
    wait (beats_received >= taken + 5);
    reset_engine(1);
    ready_mode = READY_HIGH;
    traffic.random_blocks(1);
    wait_idle(4000);

    // one-edge pulse inside a QUERY packet, then a CONFIG at the first ready edge
    traffic.random_blocks(1);
    wait (traffic.beats.size() < 10);
    reset_engine(1);
    traffic.config_packet(16, 8, 8);
    traffic.random_blocks(1);
    wait_idle(4000);

    // during the norm sweep
    traffic.new_cloud(128, 8, 64);
    traffic.random_blocks(1);
    wait_sent(4000);
    idle(100);
    reset_engine(2);

    // with a result offered and out_ready low
    ready_mode = READY_LOW;
    traffic.random_blocks(1);
    wait (out_valid === 1'b1);
    idle(20);
    reset_engine(2);
    ready_mode = READY_HIGH;
    traffic.random_blocks(1);
    wait_idle(4000);

    // normal traffic afterwards, on a new cloud
    traffic.new_cloud(48, 10, 64);
    traffic.random_blocks(2);
    wait_idle(10000);
    if (resets != 6) fail($sformatf("%0d resets seen in traffic, 6 applied", resets));
  endtask

  task automatic run_ties_extremes();
    send_case("ties");
    wait_idle(20000);

    // identical points in every tile and pass, all-extreme queries
    traffic.config_packet(40, 32, 64);
    for (int i = 0; i < 40; i++) begin
      for (int m = 0; m < MAX_DIMS; m++) begin
        traffic.cloud[i][m] = i % 5 == 0 ? 8'h80 : (i % 5 == 1 ? 8'h7f : 8'(m));
      end
    end
    traffic.load_packet(0, 40);
    for (int q = 0; q < QUERIES; q++) begin
      for (int m = 0; m < MAX_DIMS; m++) begin
        traffic.block[q][m] = q[0] ? 8'h80 : 8'h7f;
      end
    end
    traffic.query_packet();
    wait_idle(20000);

    // first step behind a low K-th distance
    first_step_after_low_kth();
  endtask

  // A block's first step must take every candidate, whatever K-th entry the previous block left. Points
  // from index 4 x COLUMNS on lie in -128 to -64 in every dimension, and block A's queries are such
  // points, so each of A's distances to them is at most 0. Block B's queries are zero, so its distances
  // are the squared norms: (4 x COLUMNS - i)^2 for point i of the first step, at least 262,144 for the rest.
  task automatic first_step_after_low_kth();
    int step_points = 4 * COLUMNS;
    int count = 4 * step_points;
    int k = step_points;

    traffic.config_packet(count, k, MAX_DIMS);
    for (int i = 0; i < count; i++) begin
      for (int m = 0; m < MAX_DIMS; m++) begin
        traffic.cloud[i][m] = i < step_points ? 8'd0 : 8'(-$urandom_range(128, 64));
      end
      if (i < step_points) traffic.cloud[i][0] = 8'(step_points - i);
    end
    traffic.load_packet(0, count);

    // block A
    for (int q = 0; q < QUERIES; q++) begin
      for (int m = 0; m < MAX_DIMS; m++) begin
        traffic.block[q][m] = traffic.cloud[step_points + q][m];
      end
    end
    traffic.query_packet();
    for (int q = 0; q < QUERIES; q++) begin
      int below = 0;
      for (int i = 0; i < count; i++) begin
        if (model.distance_of(q, i) <= 0) below++;
      end
      if (below < k) fail($sformatf("bench: block A's query %0d has %0d distances at or below 0", q, below));
    end

    // block B
    for (int q = 0; q < QUERIES; q++) begin
      for (int m = 0; m < MAX_DIMS; m++) begin
        traffic.block[q][m] = 8'd0;
      end
    end
    traffic.query_packet();
    for (int r = 0; r < k; r++) begin
      if (model.nearest[r] != step_points - 1 - r) begin
        fail($sformatf("bench: block B's entry %0d is point %0d, not one of the first step", r, model.nearest[r]));
      end
    end
    wait_idle(20000);
  endtask

  task automatic run_config_after_load();
    int first_beat;

    // point A at index 1 is nearer than point B only when D is 32
    for (int m = 0; m < MAX_DIMS; m++) begin
      traffic.cloud[0][m] = m == 0 ? 8'd1 : 8'd0;
      traffic.cloud[1][m] = m < 32 ? 8'd0 : 8'd10;
    end
    traffic.config_packet(2, 2, 64);
    traffic.load_packet(0, 2);
    for (int q = 0; q < QUERIES; q++) begin
      for (int m = 0; m < MAX_DIMS; m++) begin
        traffic.block[q][m] = q == 0 ? 8'd0 : (m < 32 ? 8'($urandom_range(3)) : 8'($urandom));
      end
    end
    traffic.query_packet();
    traffic.config_packet(2, 1, 32);
    first_beat = model.expected.size();
    traffic.query_packet();
    if (model.expected[first_beat] !== {1'b0, 112'd0, 16'h8001}) begin
      fail("bench: reference does not return point A at D = 32");
    end

    // raise N over points loaded under a smaller N
    traffic.config_packet(8, 4, 16);
    traffic.fill_cloud(0, 16);
    traffic.load_packet(0, 16);
    traffic.random_blocks(1);
    traffic.config_packet(16, 8, 16);
    traffic.query_packet();
    traffic.config_packet(13, 13, 16);
    traffic.random_blocks(1);

    // raise D over points loaded under a smaller D
    traffic.new_cloud(16, 8, 32);
    traffic.random_blocks(1);
    traffic.config_packet(16, 8, 64);
    traffic.query_packet();

    // smallest legal configuration
    traffic.config_packet(1, 1, 1);
    traffic.random_blocks(1);
    wait_idle(20000);
  endtask

  task automatic run_held_blocks();
    traffic.new_cloud(8, 8, 8);
    ready_mode = READY_LOW;
    traffic.random_blocks(3);
    wait_sent(4000);
    idle(2000);
    if (out_valid !== 1'b1) fail("no result offered while out_ready was held low");
    ready_mode = READY_HIGH;
    wait_idle(4000);
  endtask

  task automatic run_split_load();
    traffic.fill_cloud(0, MAX_POINTS);
    traffic.load_packet(0, 512);
    traffic.load_packet(512, 512);
    traffic.config_packet(1000, 17, 48);
    traffic.random_blocks(2);
    wait_idle(60000);
  endtask

  // MAIN
  initial begin
    static string test = "workload";
    static int seed = 0;
    void'($value$plusargs("test=%s", test));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("run %s, clock %0.3f ns", test, period_ns);
    reset_engine(4);

    if (test == "workload") run_workload();
    else if (test == "falling") run_falling();
    else if (test == "q_q_cfg_load_q") run_q_q_cfg_load_q();
    else if (test == "second_cloud") run_second_cloud();
    else if (test == "random_ready") run_random_ready();
    else if (test == "malformed") run_malformed();
    else if (test == "d8_held") run_d8_held();
    else if (test == "reset_mid") run_reset_mid();
    else if (test == "ties_extremes") run_ties_extremes();
    else if (test == "config_after_load") run_config_after_load();
    else if (test == "held_blocks") run_held_blocks();
    else if (test == "split_load") run_split_load();
    else fail($sformatf("unknown run %s", test));

    finish_run();
  end

endmodule
