// Self-checking top-level testbench of id_dict, driven by the case files in tests/cases
module id_dict_tb;

  // Command words of a case file
  localparam logic [7:0] END = 8'd0;
  localparam logic [7:0] BEAT = 8'd1;
  localparam logic [7:0] IDLE = 8'd2;
  localparam logic [7:0] WAIT_OUTPUT = 8'd3;
  localparam logic [7:0] WAIT_IDLE = 8'd4;
  localparam logic [7:0] PULSE = 8'd5;
  localparam logic [7:0] WAIT_PULSE = 8'd6;
  localparam logic [7:0] WINDOW_INFO = 8'd7;
  localparam logic [7:0] MODE = 8'd8;
  localparam logic [7:0] REPLAY = 8'd9;
  localparam logic [7:0] HOLD = 8'd10;
  localparam logic [7:0] LIMIT = 8'd11;
  localparam logic [7:0] RATE = 8'd12;
  localparam logic [7:0] REPORT = 8'd13;

  localparam int WORDS = 32768;
  localparam int TAGS = 16384;
  localparam int CLASSES = 16384;
  localparam int LOCAL_IDS = 4096;
  localparam int CLEAR_CYCLES = 256;
  localparam int CLEAR_WATCH = 2000;
  localparam int SLICE_BEATS = 2;
  localparam int WAIT_LIMIT = 20000;
  localparam int QUIET_LIMIT = 20000;
  localparam int OPTIONAL_CYCLES = 64;
  localparam int SEQUENCE_CYCLES = 16 + 4 + 256;
  localparam int FIRST_ACCESS_LIMIT = SEQUENCE_CYCLES + 24;
  localparam int BUSY_BUILD_BEATS = 32;
  localparam int ABORTS_WAITING = 255;
  localparam int LATENCY_TARGET = 15;

  localparam logic [1:0] EXPECT_MISS = 2'd2;
  localparam logic [1:0] WINDOW_START = 2'd1;
  localparam logic [1:0] BUILD_START = 2'd2;
  localparam logic [1:0] REWRITE_START = 2'd3;
  localparam logic [1:0] BUILD_DONE = 2'd1;
  localparam logic [1:0] REWRITE_DONE = 2'd2;
  localparam logic [1:0] ABORT = 2'd3;

  typedef enum logic [2:0] {NO_WINDOW, READY, BUILD, DRAIN, BUILT, REWRITE} window_state_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic        optional;
    logic        isolation;
    logic        rewrite;
    logic        complete;
    logic        late_free;
    logic [31:0] packet;
    logic [3:0]  overflow;
    logic [15:0] late;
    logic [47:0] counts;
    logic [63:0] pushed;
  } status_t;

  // Ports of the design
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tuser = 1'b0;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic         m_axis_tlast;
  logic [15:0]  m_axis_tkeep;
  logic         m_axis_tuser;
  logic         pwr_iso_en = 1'b0;
  logic         pwr_dict_ready;
  logic         pwr_dict_idle;
  logic         scan_en = 1'b0;
  logic [9:0]   scan_in = '0;
  logic [9:0]   scan_out;

  id_dict dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tuser   (m_axis_tuser),
    .pwr_iso_en     (pwr_iso_en),
    .pwr_dict_ready (pwr_dict_ready),
    .pwr_dict_idle  (pwr_dict_idle),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  axis_rules #(.PORT("s_axis")) u_input_rules (
    .clk   (clk),
    .rst_n (rst_n),
    .valid (s_axis_tvalid),
    .ready (s_axis_tready),
    .data  (s_axis_tdata),
    .last  (s_axis_tlast),
    .user  (s_axis_tuser),
    .keep  (16'hFFFF)
  );

  axis_rules #(.PORT("m_axis")) u_output_rules (
    .clk   (clk),
    .rst_n (rst_n),
    .valid (m_axis_tvalid),
    .ready (m_axis_tready),
    .data  (m_axis_tdata),
    .last  (m_axis_tlast),
    .user  (m_axis_tuser),
    .keep  (m_axis_tkeep)
  );

  power_rules u_power_rules (
    .clk            (clk),
    .rst_n          (rst_n),
    .pwr_iso_en     (pwr_iso_en),
    .pwr_dict_ready (pwr_dict_ready),
    .pwr_dict_idle  (pwr_dict_idle),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tuser   (m_axis_tuser)
  );

  // Host state
  logic [191:0] program_words [WORDS];
  string        test_name = "";
  int unsigned  seed = 1;
  real          period_ns = 0.909;
  logic [31:0]  random_state = 32'h1;
  int unsigned  ready_percent = 100;
  int unsigned  gap_percent = 0;
  int unsigned  longest_gap = 1;
  int unsigned  hold_left = 0;
  int unsigned  reset_wait = 0;
  int unsigned  reset_left = 0;
  int unsigned  isolation_wait = 0;
  int unsigned  isolation_left = 0;
  int unsigned  latency_limit = 0;
  logic         latency_measured = 1'b0;
  real          rate_floor = 0.0;
  logic [19:0]  offer_meta0 = '0;
  logic [19:0]  offer_meta1 = '0;
  logic [2:0]   offer_marks = '0;

  // Mirror of the window and pass state
  longint        cycle = 0;
  logic          armed = 1'b0;
  logic          reset_before = 1'b1;
  logic          isolation_before = 1'b0;
  logic          ready_before = 1'b0;
  window_state_t state = NO_WINDOW;
  logic [31:0]   window_base = '0;
  logic [47:0]   info_counts = '0;
  logic [3:0]    info_overflow = '0;
  logic [15:0]   info_late = '0;
  logic          info_complete = 1'b0;
  logic          info_late_free = 1'b0;
  int unsigned   accepted_beats = 0;
  status_t       expected [$];
  int unsigned   quiet = 0;

  // Window-start clear and build-pass idle watch
  logic          clear_watch = 1'b0;
  longint        clear_from = 0;
  int unsigned   clear_idle_low = 0;
  int unsigned   clear_beats = 0;
  int unsigned   clear_idle_run = 0;
  logic          build_busy_seen = 1'b0;
  logic          drain_idle_seen = 1'b0;
  logic          draining = 1'b0;
  int unsigned   build_beats = 0;
  int unsigned   build_pass_beats = 0;

  // The open rewrite pass, by tag
  logic          results_open = 1'b0;
  logic          pass_in_window = 1'b0;
  logic [31:0]   pass_base = '0;
  logic [47:0]   pass_counts = '0;
  int unsigned   pass_beats = 0;
  int unsigned   pass_results = 0;
  int unsigned   pass_misses = 0;
  logic [19:0]   tag_meta [TAGS];
  longint        tag_cycle [TAGS];
  int unsigned   tag_limit [TAGS];
  logic          tag_sampled [TAGS];
  logic          tag_seen [TAGS];

  // Global IDs of the window, by key class and by bank-local ID
  logic [31:0]   class_id [CLASSES];
  logic          class_known [CLASSES];
  logic          local_owned [4][LOCAL_IDS];

  // Access held from the first cycle after a reset ends
  logic          pulse_before = 1'b1;
  logic          access_watch = 1'b0;
  logic          quiet_watch = 1'b0;
  longint        released_at = 0;
  longint        access_from = 0;
  int unsigned   releases = 0;
  int unsigned   first_accesses = 0;
  int unsigned   shortest_access_wait = 0;
  int unsigned   longest_access_wait = 0;

  // Figures
  longint        build_first = -1;
  longint        tail_first = -1;
  int unsigned   tail_beat = 0;
  longint        rewrite_first = -1;
  real           build_start_ns = 0.0;
  int unsigned   worst_latency = 0;

  // Latency samples since the last report
  int unsigned   sample_hits = 0;
  int unsigned   sample_misses = 0;
  int unsigned   slow_hits = 0;
  int unsigned   slow_misses = 0;
  int unsigned   sample_worst = 0;

  task automatic fail(input string message);
    $display("ERROR %s at cycle %0d (%0.3f ns)", message, cycle, $realtime);
    $display("BENCH FAIL");
    $finish;
  endtask

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [11:0] info_count(input logic [47:0] counts, input int bank);
    return counts[12 * bank +: 12];
  endfunction

  function automatic logic [31:0] bank_offset(input int bank);
    logic [31:0] sum = '0;
    for (int lower = 0; lower < bank; lower++) begin
      sum = sum + 32'(info_count(pass_counts, lower));
    end
    return sum;
  endfunction

  function automatic logic mandatory_pending();
    foreach (expected[index]) begin
      if (!expected[index].optional) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Expected status beats
  task automatic expect_status(input logic [1:0] kind, input logic optional, input logic isolation, input logic rewrite);
    status_t entry;
    entry.kind = kind;
    entry.optional = optional;
    entry.isolation = isolation;
    entry.rewrite = rewrite;
    entry.complete = info_complete;
    entry.late_free = info_late_free;
    entry.packet = accepted_beats;
    entry.overflow = info_overflow;
    entry.late = info_late;
    entry.counts = info_counts;
    entry.pushed = cycle;
    expected.push_back(entry);
  endtask

  task automatic abort_pass();
    expect_status(ABORT, 1'b0, 1'b0, results_open);
    state = NO_WINDOW;
  endtask

  function automatic int aborts_waiting();
    int count = 0;
    foreach (expected[index]) begin
      if (expected[index].kind == ABORT) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic open_rewrite_pass();
    pass_in_window = 1'b1;
    pass_base = window_base;
    pass_counts = info_counts;
    pass_beats = 0;
    pass_results = 0;
    pass_misses = 0;
    foreach (tag_seen[tag]) begin
      tag_seen[tag] = 1'b0;
    end
  endtask

  task automatic clear_classes();
    foreach (class_known[index]) begin
      class_known[index] = 1'b0;
    end
    foreach (local_owned[bank, index]) begin
      local_owned[bank][index] = 1'b0;
    end
  endtask

  // Accepted input beats
  task automatic take_configuration(input logic [127:0] data);
    // A packet taken during the build drain acts once the offsets are summed,
    // after the build status beat, so it acts here as in the built state
    case (data[1:0])
      WINDOW_START: begin
        if (state == BUILD || state == REWRITE) begin
          abort_pass();
        end
        // Results of an aborted pass may still come, but no longer belong to this window
        pass_in_window = 1'b0;
        state = READY;
        window_base = data[63:32];
        clear_classes();
        clear_watch = 1'b1;
        clear_from = cycle;
        clear_idle_low = 0;
        clear_idle_run = 0;
        clear_beats = 0;
      end
      BUILD_START: begin
        case (state)
          READY: begin
            state = BUILD;
            build_pass_beats = 0;
            build_busy_seen = 1'b0;
          end
          BUILT, DRAIN, BUILD, REWRITE: abort_pass();
          default: ;
        endcase
      end
      REWRITE_START: begin
        case (state)
          READY, BUILT, DRAIN: begin
            if (results_open) begin
              fail("case error: a rewrite pass opens before the previous one has ended");
            end
            state = REWRITE;
            open_rewrite_pass();
            results_open = 1'b1;
          end
          BUILD, REWRITE: abort_pass();
          default: ;
        endcase
      end
      default: ;
    endcase
  endtask

  task automatic take_data(input logic last);
    case (state)
      NO_WINDOW: ;
      BUILD: begin
        if (offer_marks[0]) begin
          build_first = cycle;
          build_start_ns = $realtime;
        end
        if (offer_marks[1]) begin
          tail_first = cycle;
          tail_beat = build_pass_beats;
        end
        build_pass_beats++;
        if (last) begin
          build_beats = build_pass_beats;
          drain_idle_seen = 1'b0;
          draining = 1'b1;
          expect_status(BUILD_DONE, 1'b0, 1'b0, 1'b0);
          state = DRAIN;
        end
      end
      REWRITE: begin
        if (2 * pass_beats + 1 >= TAGS) begin
          fail("case error: rewrite pass too long for the tag table");
        end
        tag_meta[2 * pass_beats] = offer_meta0;
        tag_meta[2 * pass_beats + 1] = offer_meta1;
        tag_cycle[2 * pass_beats] = cycle;
        tag_cycle[2 * pass_beats + 1] = cycle;
        tag_limit[2 * pass_beats] = latency_limit;
        tag_limit[2 * pass_beats + 1] = latency_limit;
        tag_sampled[2 * pass_beats] = offer_marks[2];
        tag_sampled[2 * pass_beats + 1] = 1'b0;
        if (offer_marks[0]) begin
          rewrite_first = cycle;
        end
        pass_beats++;
        if (last) begin
          expect_status(REWRITE_DONE, 1'b0, 1'b0, 1'b1);
          state = BUILT;
        end
      end
      default: fail("case error: data beat outside a pass");
    endcase
  endtask

  // Output beats
  task automatic check_format();
    if (m_axis_tuser != m_axis_tlast) begin
      fail("m_axis_tlast differs from m_axis_tuser");
    end
    if (m_axis_tuser && m_axis_tkeep != 16'hFFFF) begin
      fail($sformatf("status beat with tkeep %h", m_axis_tkeep));
    end
    if (!m_axis_tuser && m_axis_tkeep != 16'h00FF && m_axis_tkeep != 16'hFFFF) begin
      fail($sformatf("result beat with tkeep %h", m_axis_tkeep));
    end
    if (!m_axis_tuser && m_axis_tkeep == 16'h00FF && m_axis_tdata[127:64] != '0) begin
      fail("one-result beat with a nonzero lane 1");
    end
  endtask

  task automatic take_result(input logic [63:0] lane);
    logic [23:0] tag;
    logic [31:0] global_id;
    logic [31:0] local_id;
    logic [19:0] meta;
    logic [15:0] key_class;
    int          bank;
    int unsigned latency;

    tag = lane[55:32];
    global_id = lane[31:0];
    if (lane[63:57] != '0) begin
      fail($sformatf("result lane %h has bits 63:57 set", lane));
    end
    if (!results_open) begin
      fail($sformatf("result for tag %0d outside a rewrite pass", tag));
    end
    foreach (expected[index]) begin
      if (!expected[index].optional && !expected[index].rewrite) begin
        fail($sformatf("result for tag %0d ahead of an earlier status beat", tag));
      end
      if (!expected[index].optional) begin
        break;
      end
    end
    if (tag >= 2 * pass_beats) begin
      fail($sformatf("result for tag %0d, which was never sent (%0d beats in the pass)", tag, pass_beats));
    end
    if (tag_seen[tag]) begin
      fail($sformatf("tag %0d returned twice", tag));
    end
    tag_seen[tag] = 1'b1;
    pass_results++;

    meta = tag_meta[tag];
    key_class = meta[15:0];
    bank = int'(meta[19:18]);
    if (lane[56] != (meta[17:16] == EXPECT_MISS)) begin
      fail($sformatf("tag %0d: miss bit %0d, expected %0d", tag, lane[56], meta[17:16] == EXPECT_MISS));
    end
    if (lane[56]) begin
      pass_misses++;
      if (global_id != '0) begin
        fail($sformatf("tag %0d: miss with global ID %h", tag, global_id));
      end
    end else begin
      local_id = global_id - pass_base - bank_offset(bank);
      if (local_id >= 32'(info_count(pass_counts, bank))) begin
        fail($sformatf("tag %0d: global ID %h outside bank %0d (base %h, offset %0d, count %0d)", tag, global_id, bank,
                       pass_base, bank_offset(bank), info_count(pass_counts, bank)));
      end

      // Key classes of a window that a window start has replaced are gone
      if (pass_in_window && class_known[key_class]) begin
        if (class_id[key_class] != global_id) begin
          fail($sformatf("tag %0d: key has global ID %h, earlier %h", tag, global_id, class_id[key_class]));
        end
      end else if (pass_in_window) begin
        if (local_owned[bank][local_id]) begin
          fail($sformatf("tag %0d: global ID %h already belongs to another key", tag, global_id));
        end
        local_owned[bank][local_id] = 1'b1;
        class_known[key_class] = 1'b1;
        class_id[key_class] = global_id;
      end
    end

    if (tag_limit[tag] > 0) begin
      latency = int'(cycle - tag_cycle[tag]);
      worst_latency = latency > worst_latency ? latency : worst_latency;
      if (latency > tag_limit[tag]) begin
        fail($sformatf("tag %0d left %0d cycles after its input handshake, over %0d", tag, latency, tag_limit[tag]));
      end
      if (tag_sampled[tag]) begin
        sample_worst = latency > sample_worst ? latency : sample_worst;
        if (lane[56]) begin
          sample_misses++;
          slow_misses += latency > LATENCY_TARGET ? 1 : 0;
        end else begin
          sample_hits++;
          slow_hits += latency > LATENCY_TARGET ? 1 : 0;
        end
      end
    end
  endtask

  task automatic report_latency(input int unsigned load_permille, input logic crafted);
    string table_kind;
    table_kind = "random table";
    if (crafted) begin
      table_kind = "crafted chains";
    end
    $display("INFO latency, %s at %0d.%0d%% table load: %0d IDs (%0d hits, %0d misses), over %0d cycles %0d hits and %0d misses, worst %0d cycles",
             table_kind, load_permille / 10, load_permille % 10, sample_hits + sample_misses,
             sample_hits, sample_misses, LATENCY_TARGET, slow_hits, slow_misses, sample_worst);
    sample_hits = 0;
    sample_misses = 0;
    slow_hits = 0;
    slow_misses = 0;
    sample_worst = 0;
  endtask

  task automatic check_dense();
    for (int bank = 0; bank < 4; bank++) begin
      for (int local_id = 0; local_id < int'(info_count(pass_counts, bank)); local_id++) begin
        if (!local_owned[bank][local_id]) begin
          fail($sformatf("bank %0d handed out no key for local ID %0d", bank, local_id));
        end
      end
    end
  endtask

  task automatic print_rate(input string name, input real rate);
    $display("FIGURE %s %0.4f", name, rate);
    if (rate < rate_floor) begin
      fail($sformatf("%s is %0.4f, under %0.3f", name, rate, rate_floor));
    end
  endtask

  task automatic print_build_figures();
    real ids;
    real cycles;
    if (build_first < 0) begin
      return;
    end
    ids = 2.0 * build_beats;
    cycles = real'(cycle - build_first + 1);
    print_rate("build_ids_per_cycle", ids / cycles);
    if (tail_first >= 0) begin
      print_rate("build_tail_ids_per_cycle", 2.0 * (build_beats - tail_beat) / real'(cycle - tail_first + 1));
    end
    $display("FIGURE build_start_ns %0.3f", build_start_ns);
    $display("FIGURE build_end_ns %0.3f", $realtime);
    build_first = -1;
    tail_first = -1;
  endtask

  task automatic take_status(input logic [127:0] data);
    status_t     entry;
    logic [1:0]  kind;
    logic [31:0] distinct;

    kind = data[1:0];
    while (expected.size() > 0 && expected[0].optional && expected[0].kind != kind) begin
      void'(expected.pop_front());
    end
    if (expected.size() == 0) begin
      fail($sformatf("unexpected status beat %h", data));
    end
    entry = expected.pop_front();
    if (entry.kind != kind) begin
      fail($sformatf("status beat of kind %0d, expected kind %0d", kind, entry.kind));
    end
    if (data[7:6] != '0) begin
      fail("status beat with bits 7:6 set");
    end

    // Only the abort beat of an isolation reads zero. A build status beat that
    // was summed by the edge at which pwr_iso_en rose carries the bank counts.
    if (entry.isolation && kind == ABORT) begin
      if (data[127:2] != '0) begin
        fail($sformatf("isolation abort beat with overflow bits or counts: %h", data));
      end
    end else if (kind == ABORT) begin
      if (data[31:8] != '0) begin
        fail("abort beat with a miss count");
      end
    end else begin
      distinct = '0;
      for (int bank = 0; bank < 4; bank++) begin
        distinct = distinct + 32'(info_count(entry.counts, bank));
      end
      if (data[5:2] != entry.overflow) begin
        fail($sformatf("overflow bits %b, expected %b", data[5:2], entry.overflow));
      end
      if (data[31:8] != (kind == REWRITE_DONE ? 24'(pass_misses) : 24'd0)) begin
        fail($sformatf("status miss count %0d, expected %0d", data[31:8], kind == REWRITE_DONE ? pass_misses : 0));
      end
      if (data[63:32] != distinct) begin
        fail($sformatf("status distinct count %0d, expected %0d", data[63:32], distinct));
      end
      if (!entry.late_free && data[79:64] != entry.late) begin
        fail($sformatf("status late count %0d, expected %0d", data[79:64], entry.late));
      end
      if (data[127:80] != entry.counts) begin
        fail($sformatf("bank counts %h, expected %h", data[127:80], entry.counts));
      end
    end

    if (kind == BUILD_DONE) begin
      if (build_beats >= BUSY_BUILD_BEATS && !build_busy_seen) begin
        fail("pwr_dict_idle stayed high through a build pass");
      end
      // An isolation forces pwr_dict_idle high, so it cannot show the drain then
      if (!drain_idle_seen && !entry.isolation) begin
        fail("build status beat before pwr_dict_idle showed the banks drained");
      end
      if (state == DRAIN) begin
        state = BUILT;
      end
      draining = 1'b0;
      print_build_figures();
    end

    if (entry.rewrite) begin
      if (kind == REWRITE_DONE) begin
        if (pass_results != 2 * pass_beats) begin
          fail($sformatf("rewrite status beat after %0d of %0d results", pass_results, 2 * pass_beats));
        end
        if (entry.complete) begin
          check_dense();
        end
        if (rewrite_first >= 0) begin
          print_rate("rewrite_ids_per_cycle", 2.0 * pass_beats / real'(cycle - rewrite_first + 1));
          rewrite_first = -1;
        end
      end
      results_open = 1'b0;
    end
  endtask

  task automatic take_output();
    if (m_axis_tuser) begin
      take_status(m_axis_tdata);
    end else begin
      take_result(m_axis_tdata[63:0]);
      if (m_axis_tkeep == 16'hFFFF) begin
        take_result(m_axis_tdata[127:64]);
      end
    end
  endtask

  // Power sequence as the mirror sees it
  task automatic isolate(input logic beat_taken);
    logic        in_slice = 1'b0;
    logic        held_abort;
    int unsigned slice_first;

    // Every rise of pwr_iso_en owes an abort beat, up to 255 waiting behind
    // the output register. A pass status beat not yet taken may already be at
    // the output, or never come. The isolation drops the input slice, which
    // holds at most the beat taken at this edge and the one before it. An
    // abort packet there may never act, so the isolation's beat may stand in
    // for its beat, and its own is then optional.
    held_abort = m_axis_tvalid && !m_axis_tready && m_axis_tuser && m_axis_tdata[1:0] == ABORT;
    slice_first = beat_taken ? accepted_beats - 1 : accepted_beats;
    foreach (expected[index]) begin
      if (expected[index].kind == BUILD_DONE || expected[index].kind == REWRITE_DONE) begin
        expected[index].optional = 1'b1;
        expected[index].isolation = 1'b1;
      end
      if (expected[index].kind == ABORT && !expected[index].isolation
          && expected[index].packet >= slice_first) begin
        in_slice = 1'b1;
      end
    end
    if (aborts_waiting() - int'(held_abort) < ABORTS_WAITING) begin
      expect_status(ABORT, in_slice, 1'b1, results_open);
    end
    draining = 1'b0;
    state = NO_WINDOW;
    clear_watch = 1'b0;
  endtask

  task automatic reset_mirror();
    expected.delete();
    draining = 1'b0;
    results_open = 1'b0;
    state = NO_WINDOW;
    clear_watch = 1'b0;
    build_first = -1;
    tail_first = -1;
    rewrite_first = -1;
  endtask

  // Optional aborts lapse once the power sequence ends, or after a while
  task automatic expire_optional(input logic ready_rose);
    int index = 0;
    foreach (expected[entry]) begin
      if (ready_rose && expected[entry].kind == ABORT && !expected[entry].optional) begin
        fail($sformatf("pwr_dict_ready rose with %0d abort beats not taken", aborts_waiting()));
      end
    end
    while (index < expected.size()) begin
      if (expected[index].optional && (expected[index].isolation ? ready_rose : cycle - expected[index].pushed > OPTIONAL_CYCLES)) begin
        expected.delete(index);
      end else begin
        index++;
      end
    end
  endtask

  task automatic watch_idle();
    // The input slice may take a beat or two; the rest wait for the clear
    if (clear_watch && cycle > clear_from) begin
      clear_idle_run = pwr_dict_idle ? 0 : clear_idle_run + 1;
      clear_idle_low = clear_idle_run > clear_idle_low ? clear_idle_run : clear_idle_low;
      if (s_axis_tvalid && s_axis_tready) begin
        clear_beats++;
        if (clear_beats > SLICE_BEATS && cycle - clear_from < CLEAR_CYCLES) begin
          fail($sformatf("%0d beats accepted within %0d cycles of a window start", clear_beats, cycle - clear_from));
        end
      end
      if (clear_beats > SLICE_BEATS || cycle - clear_from >= CLEAR_WATCH) begin
        if (clear_idle_low < CLEAR_CYCLES - 16) begin
          fail($sformatf("pwr_dict_idle was low for only %0d cycles of a window-start clear", clear_idle_low));
        end
        clear_watch = 1'b0;
      end
    end
    if ((state == BUILD || draining) && !pwr_dict_idle) begin
      build_busy_seen = 1'b1;
    end
    if (draining && pwr_dict_idle) begin
      drain_idle_seen = 1'b1;
    end
  endtask

  // The beat offered in the first cycle after rst_n and pwr_iso_en are both
  // released must go in with the rise of pwr_dict_ready, which marks the end
  // of the sequence and the no-window state. It cannot go in before the bank
  // reset (16 cycles), the settling (4) and the clear (256) are over. The
  // sequence also waits for the output to take the abort beat and the results
  // before it. Until a beat goes in, no bank may have work, since the reset
  // emptied every buffer.
  task automatic watch_first_access();
    logic        pulse_now;
    int unsigned waited;
    pulse_now = !rst_n || pwr_iso_en;
    if (pulse_now) begin
      access_watch = 1'b0;
    end else if (pulse_before) begin
      releases++;
      access_watch = s_axis_tvalid;
      quiet_watch = 1'b1;
      released_at = cycle;
      access_from = cycle;
    end

    if (access_watch) begin
      if (m_axis_tvalid && (m_axis_tuser || !m_axis_tready)) begin
        access_from = cycle;
      end
      if (s_axis_tvalid && s_axis_tready) begin
        waited = int'(cycle - released_at);
        if (waited < SEQUENCE_CYCLES) begin
          fail($sformatf("beat taken %0d cycles after the reset ended, under the %0d of the power sequence", waited,
                         SEQUENCE_CYCLES));
        end
        access_watch = 1'b0;
        shortest_access_wait = first_accesses == 0 || waited < shortest_access_wait ? waited : shortest_access_wait;
        longest_access_wait = waited > longest_access_wait ? waited : longest_access_wait;
        first_accesses++;
      end else if (pwr_dict_ready) begin
        fail("pwr_dict_ready high while the beat offered since the reset ended waits");
      end else if (cycle - access_from > FIRST_ACCESS_LIMIT) begin
        fail($sformatf("beat offered since the reset ended still not taken after %0d cycles", FIRST_ACCESS_LIMIT));
      end
    end

    if (quiet_watch && s_axis_tvalid && s_axis_tready) begin
      quiet_watch = 1'b0;
    end else if (quiet_watch && !pulse_now && pwr_dict_ready && !pwr_dict_idle) begin
      fail("pwr_dict_idle low after the power sequence, with no beat taken since the reset");
    end
    pulse_before = pulse_now;
  endtask

  // Checker: every edge, on the values from before the edge
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (armed) begin
      watch_idle();
      watch_first_access();
      if (m_axis_tvalid && reset_before) begin
        check_format();
      end
      if (m_axis_tvalid && m_axis_tready) begin
        take_output();
      end
      if (s_axis_tvalid && s_axis_tready) begin
        accepted_beats++;
        if (s_axis_tuser) begin
          take_configuration(s_axis_tdata);
        end else begin
          take_data(s_axis_tlast);
        end
      end
      // An earlier sequence's ready may rise at the edge where a new isolation starts,
      // so the old optional beats lapse before the new one is added
      expire_optional(pwr_dict_ready && !ready_before);
      // The reset acts up to the first edge at which rst_n is high, and a rise
      // of pwr_iso_en sampled then starts no abort
      if (!rst_n) begin
        reset_mirror();
      end else if (pwr_iso_en && !isolation_before && reset_before) begin
        isolate(s_axis_tvalid && s_axis_tready);
      end

      quiet = (m_axis_tvalid && m_axis_tready) || (s_axis_tvalid && s_axis_tready) ? 0 : quiet + 1;
      if (quiet > QUIET_LIMIT) begin
        fail($sformatf("no transfer on either port for %0d cycles", QUIET_LIMIT));
      end
    end
    armed = armed || !rst_n;
    reset_before = rst_n;
    isolation_before = pwr_iso_en;
    ready_before = pwr_dict_ready;
  end

  // Host: drives inputs just after each falling edge
  task automatic apply_pulse();
    if (reset_wait > 0) begin
      reset_wait--;
      rst_n = 1'b1;
    end else if (reset_left > 0) begin
      reset_left--;
      rst_n = 1'b0;
    end else begin
      rst_n = 1'b1;
    end
    if (isolation_wait > 0) begin
      isolation_wait--;
      pwr_iso_en = 1'b0;
    end else if (isolation_left > 0) begin
      isolation_left--;
      pwr_iso_en = 1'b1;
    end else begin
      pwr_iso_en = 1'b0;
    end
  endtask

  task automatic next_cycle();
    @(negedge clk);
    apply_pulse();
    if (hold_left > 0) begin
      hold_left--;
      m_axis_tready = 1'b0;
    end else begin
      m_axis_tready = next_random() % 100 < ready_percent;
    end
  endtask

  task automatic offer(input logic [191:0] word);
    int unsigned gap;
    logic        taken;

    gap = int'(word[145:138]);
    if (gap_percent > 0 && next_random() % 100 < gap_percent) begin
      gap += 1 + next_random() % longest_gap;
    end
    s_axis_tvalid = 1'b0;
    repeat (gap) next_cycle();

    s_axis_tdata = word[127:0];
    s_axis_tuser = word[136];
    s_axis_tlast = word[137];
    offer_marks = word[148:146];
    offer_meta0 = word[168:149];
    offer_meta1 = word[188:169];
    s_axis_tvalid = 1'b1;
    do begin
      @(posedge clk);
      taken = s_axis_tvalid && s_axis_tready;
      next_cycle();
    end while (!taken);
    s_axis_tvalid = 1'b0;
  endtask

  task automatic wait_output(input int unsigned extra);
    int unsigned waited = 0;
    s_axis_tvalid = 1'b0;
    while (mandatory_pending() || (state == REWRITE && pass_results < 2 * pass_beats)) begin
      next_cycle();
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("outputs still missing after %0d cycles (%0d of %0d results, %0d status beats)", WAIT_LIMIT,
                       pass_results, 2 * pass_beats, expected.size()));
      end
    end
    repeat (extra) next_cycle();
  endtask

  task automatic wait_idle(input int unsigned busy_at_least);
    int unsigned waited = 0;
    int unsigned run = 0;
    int unsigned busy = 0;
    int unsigned longest_busy = 0;
    s_axis_tvalid = 1'b0;
    while (run < 16 || waited < 16) begin
      next_cycle();
      waited++;
      run = pwr_dict_idle ? run + 1 : 0;
      busy = pwr_dict_idle ? 0 : busy + 1;
      longest_busy = busy > longest_busy ? busy : longest_busy;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("pwr_dict_idle still low after %0d cycles", WAIT_LIMIT));
      end
    end
    if (longest_busy < busy_at_least) begin
      fail($sformatf("pwr_dict_idle low for only %0d cycles, under the %0d cycles of the probe", longest_busy, busy_at_least));
    end
  endtask

  task automatic finish_run();
    s_axis_tvalid = 1'b0;
    repeat (OPTIONAL_CYCLES + 16) next_cycle();
    if (expected.size() != 0) begin
      fail($sformatf("%0d status beats never came", expected.size()));
    end
    if (!pwr_dict_idle || !pwr_dict_ready) begin
      fail("pwr_dict_idle or pwr_dict_ready low at the end of the run");
    end
    if (latency_measured) begin
      $display("FIGURE rewrite_latency_cycles %0d", worst_latency);
    end
    $display("Resets released %0d times, %0d with a beat waiting, taken %0d to %0d cycles after the release", releases,
             first_accesses, shortest_access_wait, longest_access_wait);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic run_program();
    logic [191:0] word;
    logic [31:0]  argument [4];
    int unsigned  counter = 0;

    forever begin
      word = program_words[counter];
      counter++;
      for (int index = 0; index < 4; index++) begin
        argument[index] = word[32 * index +: 32];
      end
      case (word[135:128])
        END: finish_run();
        BEAT: offer(word);
        IDLE: begin
          s_axis_tvalid = 1'b0;
          repeat (argument[0]) next_cycle();
        end
        WAIT_OUTPUT: wait_output(argument[0]);
        WAIT_IDLE: wait_idle(argument[0]);
        PULSE: begin
          reset_wait = argument[0];
          reset_left = argument[1];
          isolation_wait = argument[2];
          isolation_left = argument[3];
          apply_pulse();
        end
        WAIT_PULSE: begin
          s_axis_tvalid = 1'b0;
          while (reset_wait > 0 || reset_left > 0 || isolation_wait > 0 || isolation_left > 0 || !rst_n || pwr_iso_en) begin
            next_cycle();
          end
        end
        WINDOW_INFO: begin
          info_counts = word[47:0];
          info_overflow = word[51:48];
          info_late = word[67:52];
          info_complete = word[68];
          info_late_free = word[69];
        end
        MODE: begin
          ready_percent = argument[0];
          gap_percent = argument[1];
          longest_gap = argument[2] > 0 ? argument[2] : 1;
        end
        REPLAY: begin
          for (int unsigned index = argument[0]; index < argument[0] + argument[1]; index++) begin
            offer(program_words[index]);
          end
        end
        HOLD: hold_left = argument[0];
        LIMIT: begin
          latency_limit = argument[0];
          latency_measured = latency_measured || argument[0] > 0;
        end
        REPORT: report_latency(argument[0], argument[1][0]);
        RATE: rate_floor = real'(argument[0]) / 1000.0;
        default: fail($sformatf("case file word %0d has no known command", counter - 1));
      endcase
    end
  endtask

  initial begin : clock
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin : host
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
    end
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'(seed) * 32'h9E3779B9 | 32'h1;
    foreach (program_words[index]) begin
      program_words[index] = '0;
    end
    $readmemh({"tests/cases/", test_name, ".hex"}, program_words);
    if (program_words[0][135:128] != PULSE) begin
      fail($sformatf("tests/cases/%s.hex is missing or does not start with a reset", test_name));
    end
    @(negedge clk);
    run_program();
  end

endmodule
