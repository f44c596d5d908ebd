// MDET top-level testbench

`timescale 1ns/1ps

module mdet_tb;

  // vector storage
  localparam int MAX_TONES = 8192;
  localparam int MAX_WORDS = 8192;
  localparam int MAX_STREAM = 16384;

  // figures of the interface
  localparam int BUFFER_TONES = 512;
  localparam int SYMBOL_CYCLES = 4800;
  localparam int SYMBOL_TONES = 242;

  // slot schedule of the specification
  localparam int LATENCY_AT_ONCE = 10;
  localparam int LATENCY_LIMIT = 13;
  localparam int LATENCY_AHEAD_MAX = 25;
  localparam int TAKE_SPACING = 4;
  localparam int AHEAD_MAX = 2;
  localparam int SLOT_TAKE_CYCLES = 16;
  localparam int SLOT_AHEAD_CYCLES = 12;
  localparam int LATENCY_MISS_LINES = 16;

  // The workload's D-LTF tones come faster than the symbol rate but slower than the channel estimator
  // takes them, so none queue in the buffer. A queue could only lengthen the filter-ready figure.
  localparam int LTF_TONE_EDGES = 8;
  localparam real RING_RESET_MIN_NS = 160.0;
  localparam real CORE_RESET_MIN_NS = 167.0;
  localparam real RING_PERIOD_NS = 40.0;
  localparam logic [95:0] RING_RESET = {8'h00, 8'h00, 8'h01, 8'h40, 8'h40, 8'h40, 8'h40, 8'h00, 8'h04, 8'h05, 8'h01, 8'h00};

  // Tones leave the buffer ahead of their words by at most the four output credits and the
  // sequencer's own registers, so the bench allows this many in flight.
  localparam int IN_FLIGHT_MAX = 8;

  // The reload after a core reset crosses to the ring and back through two-stage synchronizers,
  // so tin_ready cannot rise sooner than one ring period after rst_n.
  localparam real RELOAD_MIN_NS = 40.0;

  // The ring leaves reset at the second ring_clk edge after ring_rst_n rises and then takes no shift
  // or update for three cycles, so the first access is at the sixth edge.
  localparam int RING_FIRST_EDGE = 6;

  // bench bounds
  localparam int QUIET_EDGES = 30000;
  localparam int SETTLE_POLLS = 16;

  // pacing of tin_valid and tout_ready
  localparam int PACE_FULL = 0;
  localparam int PACE_RANDOM = 1;
  localparam int PACE_SYMBOL = 2;
  localparam int PACE_SPACED = 3;
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic tin_valid = 1'b0;
  logic tin_ready;
  logic [95:0] tin_data = '0;
  logic tin_first = 1'b0;
  logic [1:0] tin_nsts = '0;
  logic [1:0] tin_mod = '0;
  logic tin_tpilot = 1'b0;
  logic tin_ltf_sign = 1'b0;
  logic tin_pilot = 1'b0;
  logic [3:0] tin_pilot_value = '0;
  logic tin_sym_last = 1'b0;
  logic tin_pkt_last = 1'b0;
  logic tout_valid;
  logic tout_ready = 1'b0;
  logic [127:0] tout_data;
  logic [7:0] tout_tone;
  logic tout_pilot;
  logic tout_sym_last;
  logic tout_pkt_last;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic [7:0] ring_in = '0;
  logic [7:0] ring_out;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  mdet dut (
    .clk(clk),
    .rst_n(rst_n),
    .tin_valid(tin_valid),
    .tin_ready(tin_ready),
    .tin_data(tin_data),
    .tin_first(tin_first),
    .tin_nsts(tin_nsts),
    .tin_mod(tin_mod),
    .tin_tpilot(tin_tpilot),
    .tin_ltf_sign(tin_ltf_sign),
    .tin_pilot(tin_pilot),
    .tin_pilot_value(tin_pilot_value),
    .tin_sym_last(tin_sym_last),
    .tin_pkt_last(tin_pkt_last),
    .tout_valid(tout_valid),
    .tout_ready(tout_ready),
    .tout_data(tout_data),
    .tout_tone(tout_tone),
    .tout_pilot(tout_pilot),
    .tout_sym_last(tout_sym_last),
    .tout_pkt_last(tout_pkt_last),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // core clock, period from the plusargs
  real clk_period_ns = 8.333;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 8.333;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // ring clock, asynchronous phase
  initial begin
    #3.7;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // Count core clock edges. Readers at a rising edge see the number of that edge.
  longint edge_count = 0;

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // run control
  string test_name = "workload";
  string case_folder = "tests/cases";
  longint watchdog_edges = 200000;
  longint last_activity = 0;
  bit monitor_on = 1'b0;
  bit failed = 1'b0;
  int mismatch_limit = 8;

  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (at edge %0d, %0t)", reason, edge_count, $realtime);
      $finish;
    end
  endfunction

  // bench random numbers, independent of the simulator's own
  logic [31:0] random_state = 32'h2545f491;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int bound);
    return int'(random_next() % 32'(bound));
  endfunction

  // watchdog
  always @(posedge clk) begin
    if (edge_count > watchdog_edges)
      fail($sformatf("watchdog: run %s passed %0d edges", test_name, watchdog_edges));
    if (monitor_on && edge_count - last_activity > QUIET_EDGES)
      fail($sformatf("watchdog: no transfer on tin, tout or the ring for %0d edges", QUIET_EDGES));
  end

  // case files

  logic [111:0] tone_file [MAX_TONES];
  logic [139:0] word_file [MAX_WORDS];
  logic [8:0] setting_file [9];
  logic [32:0] count_file [3];
  bit tone_is_ltf [MAX_TONES];
  int word_tone [MAX_WORDS];
  int generation_of [256];
  string case_name = "";
  int tone_total = 0;
  int word_total = 0;
  int packet_total = 0;
  int last_ltf_tone = 0;
  int clamp_exact = -1;
  int clamp_bound = 0;

  function automatic int ltf_count(input logic [1:0] nsts);
    return nsts == 2'd0 ? 1 : nsts == 2'd1 ? 2 : 4;
  endfunction

  // Return the data symbol whose refresh built the filter that symbol s uses, -1 for the build.
  function automatic int filter_generation(input int tone, input int symbol, input int share);
    int residue;
    residue = tone % share;
    if (symbol <= residue)
      return -1;
    return residue + share * ((symbol - 1 - residue) / share);
  endfunction

  // Read a case's files. With append set, its tones and words follow those of the case already
  // loaded, so the two are sent as one stream, and its settings replace the loaded ones.
  task automatic load_case(input string name, input bit append = 1'b0);
    string base;
    string suffixes [4];
    int handle;
    int tone_base;
    int word_base;
    int symbol;
    int ltf_symbols;
    int tone_index;
    int data_symbol_count;
    int symbol_tones;
    int words;
    int share;
    int zero_gain_builds;
    int last_refresh_tones;
    int case_clamps;
    bit open_packet;
    logic [139:0] derived;

    base = {case_folder, "/", name};
    suffixes = '{".tin.hex", ".tout.hex", ".ring.hex", ".count.hex"};
    tone_base = append ? tone_total : 0;
    word_base = append ? word_total : 0;
    for (int i = tone_base; i < MAX_TONES; i++)
      tone_file[i] = '1;
    for (int i = word_base; i < MAX_WORDS; i++)
      word_file[i] = '1;
    foreach (setting_file[i])
      setting_file[i] = '1;
    foreach (count_file[i])
      count_file[i] = '1;

    // read the four files
    foreach (suffixes[i]) begin
      handle = $fopen({base, suffixes[i]}, "r");
      if (handle == 0)
        fail({"missing vector file ", base, suffixes[i]});
      $fclose(handle);
    end
    $readmemh({base, ".tin.hex"}, tone_file, tone_base);
    $readmemh({base, ".tout.hex"}, word_file, word_base);
    $readmemh({base, ".ring.hex"}, setting_file);
    $readmemh({base, ".count.hex"}, count_file);

    // check the counts against the files
    if (count_file[0][32] || count_file[1][32])
      fail({"count file of ", name, " has fewer than two lines"});
    tone_total = tone_base + int'(count_file[0][31:0]);
    word_total = word_base + int'(count_file[1][31:0]);
    case_clamps = count_file[2][32] ? -1 : int'(count_file[2][31:0]);
    if (tone_total <= tone_base || tone_total >= MAX_TONES || word_total <= word_base || word_total >= MAX_WORDS)
      fail($sformatf("case %s: counts %0d tones, %0d words are out of range", name, count_file[0][31:0], count_file[1][31:0]));
    if (tone_file[tone_total - 1][111:110] != 2'b00 || tone_file[tone_total][111:110] != 2'b11)
      fail($sformatf("case %s: the tone file does not hold %0d lines", name, count_file[0][31:0]));
    if (word_file[word_total - 1][139] != 1'b0 || word_file[word_total][139] != 1'b1)
      fail($sformatf("case %s: the word file does not hold %0d lines", name, count_file[1][31:0]));
    foreach (setting_file[i])
      if (setting_file[i][8])
        fail($sformatf("case %s: the ring file does not hold 9 bytes", name));

    // Find the packets and D-LTFs, and derive each word's markers from its tone.
    if (!append)
      packet_total = 0;
    open_packet = 1'b0;
    symbol = 0;
    ltf_symbols = 1;
    tone_index = 0;
    symbol_tones = 0;
    words = word_base;
    share = setting_file[4][0] ? 16 : 8;
    zero_gain_builds = 0;
    last_refresh_tones = 0;
    for (int i = tone_base; i < tone_total; i++) begin
      logic [111:0] tone;
      tone = tone_file[i];
      if (tone[96]) begin
        if (open_packet)
          fail($sformatf("case %s: tone %0d starts a packet inside a packet", name, i - tone_base));
        open_packet = 1'b1;
        packet_total++;
        symbol = 0;
        tone_index = 0;
        ltf_symbols = ltf_count(tone[98:97]);
        foreach (generation_of[t])
          generation_of[t] = -2;
      end
      if (!open_packet)
        fail($sformatf("case %s: tone %0d lies outside a packet", name, i - tone_base));
      tone_is_ltf[i] = symbol < ltf_symbols;
      if (tone_is_ltf[i]) begin
        last_ltf_tone = i;
      end else begin
        if (words >= word_total)
          fail($sformatf("case %s: more data tones than words", name));
        derived = {1'b0, tone[109], tone[108], tone[103], 8'(tone_index), 128'd0};
        if (word_file[words][139:128] != derived[139:128])
          fail($sformatf("case %s: word %0d carries markers %h, its tone %0d gives %h", name, words - word_base,
                         word_file[words][139:128], i - tone_base, derived[139:128]));

        // count the visible builds with all gains zero, a bound on the clamped builds
        if (word_file[words][127:96] == 32'd0 && tone_index < 256) begin
          int generation;
          generation = filter_generation(tone_index, symbol - ltf_symbols, share);
          if (generation_of[tone_index] != generation) begin
            generation_of[tone_index] = generation;
            zero_gain_builds++;
          end
        end
        word_tone[words] = i;
        words++;
      end
      tone_index++;
      if (tone[108]) begin
        symbol_tones = tone_index;
        tone_index = 0;
        symbol++;
      end
      if (tone[109]) begin
        if (!tone[108])
          fail($sformatf("case %s: tone %0d ends a packet without ending its symbol", name, i - tone_base));
        if (symbol <= ltf_symbols)
          fail($sformatf("case %s: packet %0d has no data symbol", name, packet_total));
        data_symbol_count = symbol - ltf_symbols;
        for (int t = 0; t < symbol_tones; t++)
          if (t % share == (data_symbol_count - 1) % share)
            last_refresh_tones++;
        open_packet = 1'b0;
      end
    end
    if (open_packet)
      fail($sformatf("case %s: the last packet has no pkt_last", name));
    if (words != word_total)
      fail($sformatf("case %s: %0d data tones against %0d words", name, words - word_base, word_total - word_base));

    // CLAMPS bounds, exact where every loaded case's count file gives them
    if (!append) begin
      clamp_exact = case_clamps;
      clamp_bound = 0;
    end else if (case_clamps < 0 || clamp_exact < 0) begin
      clamp_exact = -1;
    end else begin
      clamp_exact += case_clamps;
    end
    clamp_bound += zero_gain_builds + last_refresh_tones;
    case_name = append ? {case_name, " and ", name} : name;
    $display("case %s: %0d tones, %0d words, %0d packets, settings %h %h %h %h %h %h %h %h %h", name, tone_total - tone_base,
             word_total - word_base, packet_total, setting_file[0][7:0], setting_file[1][7:0], setting_file[2][7:0],
             setting_file[3][7:0], setting_file[4][7:0], setting_file[5][7:0], setting_file[6][7:0], setting_file[7][7:0],
             setting_file[8][7:0]);
  endtask

  function automatic logic [95:0] case_chain();
    logic [95:0] chain;
    chain = '0;
    for (int i = 0; i < 9; i++)
      chain[8 * i +: 8] = setting_file[i][7:0];
    return chain;
  endfunction

  // stream state

  // A stream is the case's tones sent some number of times in a row. Positions count from the last arming.
  longint in_edge [MAX_STREAM];
  longint offer_edge [MAX_STREAM];
  longint take_edge [MAX_STREAM];
  int send_count = 0;
  int take_count = 0;
  int stream_words = 0;
  bit stream_armed = 1'b0;
  bit offer_seen = 1'b0;
  int mismatch_count = 0;
  int packets_out = 0;
  bit quiet_until_data = 1'b0;

  // After the last word of a stream the output register follows a pipeline that no longer moves,
  // so every tout_ output must hold that word until the next tone goes in.
  bit tail_hold = 1'b0;
  logic [139:0] tail_word = '0;
  bit capacity_check = 1'b0;

  task automatic arm_stream(input int repeats);
    if (repeats * tone_total >= MAX_STREAM)
      fail("stream longer than the bench's storage");
    send_count = 0;
    take_count = 0;
    offer_seen = 1'b0;
    mismatch_count = 0;
    stream_words = repeats * word_total;
    stream_armed = 1'b1;
  endtask

  function automatic int word_position(input int word);
    return (word / word_total) * tone_total + word_tone[word % word_total];
  endfunction

  // Return the tones accepted and not yet shown to have left the buffer, since tones leave in order.
  function automatic int waiting_bound();
    return send_count - (take_count == 0 ? 0 : word_position(take_count - 1) + 1);
  endfunction

  // tone driver

  int pace_mode = PACE_FULL;
  longint pace_origin = 0;
  int pace_first = 0;
  bit send_abort = 1'b0;
  bit sender_busy = 1'b0;
  bit offering = 1'b0;

  // Drive junk while tin_valid is low, since MDET ignores it then.
  task automatic idle_cycles(input int count);
    repeat (count) begin
      @(negedge clk);
      tin_valid = 1'b0;
      offering = 1'b0;
      tin_data = {random_next(), random_next(), random_next()};
      {tin_first, tin_nsts, tin_mod, tin_tpilot, tin_ltf_sign, tin_pilot} = 8'(random_next());
      {tin_pilot_value, tin_sym_last, tin_pkt_last} = 6'(random_next());
      @(posedge clk);
    end
  endtask

  // Put a tone on tin and raise tin_valid.
  task automatic drive_tone(input int position);
    logic [111:0] tone;
    tone = tone_file[position % tone_total];
    tin_data = tone[95:0];
    tin_first = tone[96];
    tin_nsts = tone[98:97];
    tin_mod = tone[100:99];
    tin_tpilot = tone[101];
    tin_ltf_sign = tone[102];
    tin_pilot = tone[103];
    tin_pilot_value = tone[107:104];
    tin_sym_last = tone[108];
    tin_pkt_last = tone[109];
    tin_valid = 1'b1;
    offering = 1'b1;
  endtask

  // Offer one tone and hold it until MDET takes it or the run aborts the stream.
  task automatic send_tone(input int position);
    bit taken;
    int index;
    index = position % tone_total;
    @(negedge clk);
    drive_tone(position);
    taken = 1'b0;
    while (!taken && !send_abort) begin
      @(posedge clk);
      if (rst_n && tin_ready && !send_abort) begin
        taken = 1'b1;
        in_edge[position] = edge_count;
        send_count = position + 1;
        last_activity = edge_count;
        if (!tone_is_ltf[index])
          quiet_until_data = 1'b0;
        tail_hold = 1'b0;
      end
    end
  endtask

  function automatic int pace_gap(input int position);
    longint due;
    case (pace_mode)
      PACE_RANDOM: begin
        if (random_below(300) == 0)
          return 50 + random_below(250);
        return random_below(4) == 0 ? 1 + random_below(8) : 0;
      end
      PACE_SYMBOL: begin
        due = pace_origin + longint'(position - pace_first) * SYMBOL_CYCLES / SYMBOL_TONES;
        return due > edge_count + 1 ? int'(due - edge_count - 1) : 0;
      end
      PACE_SPACED: begin
        due = pace_origin + longint'(position - pace_first) * LTF_TONE_EDGES;
        return due > edge_count + 1 ? int'(due - edge_count - 1) : 0;
      end
      default: return 0;
    endcase
  endfunction

  // Send stream positions first to last-1 with the current pacing.
  task automatic send_stream(input int first, input int last);
    sender_busy = 1'b1;
    for (int position = first; position < last && !send_abort; position++) begin
      int gap;
      if ((pace_mode == PACE_SYMBOL || pace_mode == PACE_SPACED) && position == pace_first)
        pace_origin = edge_count + 1;
      gap = pace_gap(position);
      if (gap > 0)
        idle_cycles(gap);
      send_tone(position);
    end
    @(negedge clk);
    tin_valid = 1'b0;
    offering = 1'b0;
    sender_busy = 1'b0;
  endtask

  // output side

  int ready_mode = READY_HIGH;
  int ready_low_left = 0;

  always @(negedge clk) begin
    case (ready_mode)
      READY_LOW: tout_ready = 1'b0;
      READY_RANDOM: begin
        if (ready_low_left > 0) begin
          ready_low_left--;
          tout_ready = 1'b0;
        end else if (random_below(4000) == 0) begin
          ready_low_left = 100 + random_below(700);
          tout_ready = 1'b0;
        end else begin
          tout_ready = random_below(3) != 0;
        end
      end
      default: tout_ready = 1'b1;
    endcase
  end

  // Words of a broken packet and of the packet after it are undefined, and are only counted.
  bit words_undefined = 1'b0;
  int undefined_words = 0;

  task automatic take_word(input logic [139:0] got);
    logic [139:0] expected;
    if (words_undefined) begin
      undefined_words++;
      offer_seen = 1'b0;
      last_activity = edge_count;
      return;
    end
    if (!stream_armed || take_count >= stream_words)
      fail($sformatf("extra word on tout: %035h after %0d of %0d words", got, take_count, stream_words));
    expected = word_file[take_count % word_total];
    if (got !== expected) begin
      mismatch_count++;
      if (mismatch_count <= 8)
        $display("mismatch at word %0d (case %s word %0d, tone %0d of its symbol): expected %035h got %035h differ %035h",
                 take_count, case_name, take_count % word_total, expected[135:128], expected, got, expected ^ got);
      if (mismatch_count >= mismatch_limit)
        fail($sformatf("%0d words differ from the case %s", mismatch_count, case_name));
    end
    take_edge[take_count] = edge_count;
    if (got[138])
      packets_out++;
    take_count++;
    if (take_count == stream_words) begin
      tail_hold = 1'b1;
      tail_word = got;
    end
    offer_seen = 1'b0;
    last_activity = edge_count;
  endtask

  // Sample tin_ready and tout_valid just after each edge, so that the next edge can show that
  // neither moved when only the bench's inputs did.
  bit after_edge_ready = 1'b0;
  bit after_edge_valid = 1'b0;
  bit after_edge_known = 1'b0;

  initial forever begin
    @(posedge clk);
    #0.001;
    after_edge_ready = tin_ready;
    after_edge_valid = tout_valid;
    after_edge_known = rst_n;
  end

  // protocol and output checks
  bit held_valid = 1'b0;
  logic [139:0] held_word = '0;
  int ready_low_run = 0;

  always @(posedge clk) begin
    logic [139:0] got;
    got = {1'b0, tout_pkt_last, tout_sym_last, tout_pilot, tout_tone, tout_data};
    if (monitor_on && !rst_n) begin
      if (tin_ready || tout_valid)
        fail("tin_ready or tout_valid high while rst_n is low");
      held_valid = 1'b0;
    end else if (monitor_on) begin
      if (after_edge_known && tin_ready != after_edge_ready)
        fail("tin_ready changed between clock edges");
      if (after_edge_known && tout_valid != after_edge_valid)
        fail("tout_valid changed between clock edges");
      if (held_valid && !tout_valid)
        fail("tout_valid fell before tout_ready took the word");
      if (held_valid && got != held_word)
        fail($sformatf("tout changed from %035h to %035h before tout_ready took it", held_word, got));
      if (tout_valid && quiet_until_data)
        fail("tout_valid rose with no data tone sent since the reset");
      if (tail_hold && got != tail_word)
        fail($sformatf("tout changed from the stream's last word %035h to %035h with no tone sent since", tail_word, got));
      // Take each offer once, so that a second transfer of the same tone is caught.
      if (tin_valid && tin_ready && !offering)
        fail("bench fault: a transfer on tin that the driver did not offer");
      if (tin_valid && tin_ready)
        offering = 1'b0;
      ready_low_run = tin_ready ? 0 : ready_low_run + 1;
      if (capacity_check && !tin_ready && waiting_bound() < BUFFER_TONES)
        fail($sformatf("tin_ready low with at most %0d tones waiting", waiting_bound()));
      if (tout_valid && !offer_seen && take_count < MAX_STREAM) begin
        offer_edge[take_count] = edge_count;
        offer_seen = 1'b1;
      end
      if (tout_valid && tout_ready)
        take_word(got);
      held_valid = tout_valid && !tout_ready;
      held_word = got;
    end
  end

  // Both handshake outputs fall with rst_n, without a clock edge.
  always @(negedge rst_n) begin
    after_edge_known = 1'b0;
    held_valid = 1'b0;
    tail_hold = 1'b0;
    if (monitor_on) begin
      #0.001;
      if (tin_ready || tout_valid)
        fail("tin_ready or tout_valid did not fall at once with rst_n");
    end
  end

  // register ring

  int ring_edges = 0;

  always @(posedge ring_clk or negedge ring_rst_n)
    if (!ring_rst_n)
      ring_edges <= 0;
    else if (ring_edges < 1000000)
      ring_edges <= ring_edges + 1;

  // one ring cycle, no earlier than the first edge that the ring accepts after its reset
  task automatic ring_step(input bit shift, input bit update, input bit circulate, input logic [7:0] data_in,
                           output logic [7:0] data_out);
    @(negedge ring_clk);
    while (!ring_rst_n || ring_edges < RING_FIRST_EDGE - 1)
      @(negedge ring_clk);
    data_out = ring_out;
    ring_shift = shift;
    ring_update = update;
    ring_in = circulate ? ring_out : data_in;
    @(posedge ring_clk);
    #1;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    last_activity = edge_count;
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles)
      @(posedge ring_clk);
  endtask

  // Read the chain by twelve shifts that feed ring_out back, which leaves it as it was.
  task automatic ring_read(output logic [95:0] chain);
    logic [7:0] data;
    for (int i = 0; i < 12; i++) begin
      ring_step(1'b1, 1'b0, 1'b1, 8'h00, data);
      chain[8 * i +: 8] = data;
    end
  endtask

  task automatic ring_load(input logic [95:0] chain);
    logic [7:0] data;
    for (int i = 0; i < 12; i++)
      ring_step(1'b1, 1'b0, 1'b0, chain[8 * i +: 8], data);
  endtask

  task automatic ring_update_pulse();
    logic [7:0] data;
    ring_step(1'b0, 1'b1, 1'b0, 8'h00, data);
  endtask

  task automatic ring_write(input logic [95:0] chain);
    ring_load(chain);
    ring_update_pulse();
  endtask

  // Load the status bytes by an update and read the chain. The update also applies bytes 0 to 8 again.
  task automatic ring_status(output logic [95:0] chain);
    ring_update_pulse();
    ring_read(chain);
  endtask

  task automatic expect_chain(input logic [95:0] chain, input logic [95:0] expected, input logic [95:0] care, input string what);
    if (((chain ^ expected) & care) != '0)
      fail($sformatf("ring read %024h after %s, expected %024h where %024h", chain, what, expected, care));
  endtask

  // Poll STATUS until the core is out of reset and holds the settings.
  task automatic wait_settings_taken();
    logic [95:0] chain;
    for (int poll = 0; poll < SETTLE_POLLS; poll++) begin
      ring_idle(8);
      ring_status(chain);
      if (chain[79:72] == 8'h00)
        return;
    end
    fail($sformatf("STATUS still %02h after %0d polls", chain[79:72], SETTLE_POLLS));
  endtask

  task automatic configure_case();
    ring_write(case_chain());
    wait_settings_taken();
  endtask

  // Check PACKETS and CLAMPS once the traffic has settled.
  int clamps_seen = 0;

  task automatic check_counts(input int packets, input int clamp_low, input int clamp_high, input string what);
    logic [95:0] chain;
    ring_idle(40);
    ring_status(chain);
    clamps_seen = int'(chain[95:88]);
    $display("status after %s: STATUS %02h PACKETS %0d CLAMPS %0d", what, chain[79:72], chain[87:80], chain[95:88]);
    if (chain[87:80] != 8'(packets))
      fail($sformatf("PACKETS reads %0d after %s, expected %0d", chain[87:80], what, packets % 256));
    if (int'(chain[95:88]) < clamp_low || int'(chain[95:88]) > clamp_high)
      fail($sformatf("CLAMPS reads %0d after %s, expected %0d to %0d", chain[95:88], what, clamp_low, clamp_high));
  endtask

  // resets

  real core_release_time = 0.0;

  task automatic power_up();
    $display("power-up: both resets for %0.0f ns", CORE_RESET_MIN_NS);
    #2;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(CORE_RESET_MIN_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    monitor_on = 1'b1;
    last_activity = edge_count;
  endtask

  task automatic wait_ready(input real limit_ns, input string what);
    real start;
    start = $realtime;
    while (!tin_ready) begin
      @(posedge clk);
      if ($realtime - start > limit_ns)
        fail($sformatf("tin_ready still low %0.0f ns after %s", limit_ns, what));
    end
  endtask

  // Assert rst_n for low_ns. The stream in progress is dropped, and no word may follow until a data tone is sent.
  // Assert rst_n for low_ns. The stream in progress is dropped, and no word may follow until a data tone
  // is sent. Meanwhile a junk packet start is offered, which MDET must not take.
  task automatic core_reset(input real low_ns);
    real asserted;
    send_abort = 1'b1;
    stream_armed = 1'b0;
    $display("core reset at edge %0d for %0.1f ns", edge_count, low_ns);
    rst_n = 1'b0;
    asserted = $realtime;
    quiet_until_data = 1'b1;
    wait (!sender_busy);
    tin_data = {random_next(), random_next(), random_next()};
    {tin_nsts, tin_mod, tin_ltf_sign, tin_pilot_value} = 9'(random_next());
    {tin_first, tin_tpilot, tin_pilot, tin_sym_last, tin_pkt_last} = 5'b10000;
    tin_valid = 1'b1;
    #(low_ns - ($realtime - asserted));
    rst_n = 1'b1;
    tin_valid = 1'b0;
    core_release_time = $realtime;
    send_abort = 1'b0;
  endtask

  // Shift and update on every ring edge from the reset to the last edge that the ring must ignore.
  task automatic ring_busy_in_reset();
    bit update;
    update = 1'b0;
    while (!ring_rst_n || ring_edges < RING_FIRST_EDGE - 1) begin
      ring_shift = ~update;
      ring_update = update;
      ring_in = 8'(random_next());
      update = ~update;
      @(posedge ring_clk);
      #1;
    end
    ring_shift = 1'b0;
    ring_update = 1'b0;
  endtask

  task automatic ring_reset(input real low_ns);
    $display("ring reset at edge %0d for %0.1f ns", edge_count, low_ns);
    ring_rst_n = 1'b0;
    packets_out = 0;
    fork
      ring_busy_in_reset();
      begin
        #(low_ns);
        ring_rst_n = 1'b1;
      end
    join
  endtask

  // Check that tin_ready stays low for the reload after a core reset, then rises.
  task automatic check_reload(input string what);
    while (!tin_ready) begin
      @(posedge clk);
      if ($realtime - core_release_time > 20000.0)
        fail($sformatf("tin_ready still low 20 us after %s", what));
    end
    if ($realtime - core_release_time < RELOAD_MIN_NS)
      fail($sformatf("tin_ready rose %0.1f ns after %s, before the settings could be reloaded",
                     $realtime - core_release_time, what));
  endtask

  // case runs

  task automatic wait_words(input string what);
    while (take_count < stream_words || sender_busy)
      @(posedge clk);
    repeat (100)
      @(posedge clk);
    if (mismatch_count != 0)
      fail($sformatf("%0d words of %s differ from the case", mismatch_count, what));
    $display("%s: %0d words match the case %s", what, take_count, case_name);
  endtask

  // Send the case repeats times with the given pacing and check every word.
  task automatic run_case(input int pace, input int ready, input int repeats);
    arm_stream(repeats);
    pace_mode = pace;
    pace_first = 0;
    ready_mode = ready;
    $display("case %s starts at edge %0d, %0d packets", case_name, edge_count, packet_total * repeats);
    send_stream(0, repeats * tone_total);
    wait_words({"case ", case_name});
  endtask

  // CLAMPS bounds of the case: exact where the count file gives a third line
  function automatic int clamps_high(input int repeats);
    return clamp_exact >= 0 ? repeats * clamp_exact : repeats * clamp_bound;
  endfunction

  function automatic int clamps_low(input int repeats);
    return clamp_exact >= 0 ? repeats * clamp_exact : 0;
  endfunction

  // runs

  // 1: sustained workload, data with tin_valid always high
  task automatic test_workload();
    real per_tone;
    longint ready_edges;
    int waited;
    int slot_rate;
    longint longest;
    load_case("workload");
    configure_case();
    arm_stream(1);
    ready_mode = READY_HIGH;
    pace_mode = PACE_SPACED;
    pace_first = 0;
    $display("workload: D-LTF tones %0d edges apart from edge %0d", LTF_TONE_EDGES, edge_count);
    send_stream(0, last_ltf_tone + 1);
    pace_mode = PACE_FULL;
    $display("workload: data symbols from edge %0d", edge_count);
    send_stream(last_ltf_tone + 1, tone_total);
    wait_words("workload");
    per_tone = real'(take_edge[word_total - 1] - take_edge[0]) / real'(word_total - 1);
    ready_edges = take_edge[0] - in_edge[last_ltf_tone];
    $display("workload: last D-LTF tone in at edge %0d, first word out at edge %0d, last at edge %0d",
             in_edge[last_ltf_tone], take_edge[0], take_edge[word_total - 1]);
    $display("FIGURE cycles_per_tone %0.2f", per_tone);
    $display("FIGURE filter_ready_cycles %0d", ready_edges);

    // Check the slot rate where the tone was waiting before the word ahead of it came out. Its slot then
    // takes it at the start, so the words leave exactly one slot apart, and a shorter step means a take
    // during a slot.
    waited = 0;
    slot_rate = 0;
    longest = 0;
    for (int word = 1; word < word_total; word++) begin
      longint step;
      if (in_edge[word_tone[word]] + 2 * SLOT_TAKE_CYCLES > take_edge[word - 1])
        continue;
      step = take_edge[word] - take_edge[word - 1];
      waited++;
      if (step < SLOT_TAKE_CYCLES)
        fail($sformatf("workload: word %0d came %0d edges after the word before, although its tone waited in the buffer",
                       word, step));
      slot_rate += step == SLOT_TAKE_CYCLES;
      longest = step > longest ? step : longest;
    end
    $display("workload: %0d words of waiting tones, %0d of them %0d edges after the word before, the longest step %0d edges",
             waited, slot_rate, SLOT_TAKE_CYCLES, longest);
    if (per_tone > real'(SLOT_TAKE_CYCLES))
      fail($sformatf("workload: %0.2f cycles a tone with the buffer never empty, against %0d", per_tone,
                     SLOT_TAKE_CYCLES));
    check_counts(1, clamps_low(1), clamps_high(1), "the workload");
  endtask

  // Return the number of words that the tones before a stream position give.
  function automatic int words_before(input int position);
    int words;
    words = 0;
    for (int i = 0; i < position; i++)
      if (!tone_is_ltf[i % tone_total])
        words++;
    return words;
  endfunction

  function automatic int word_latency(input int word);
    return int'(offer_edge[word] - in_edge[word_position(word)]) - 1;
  endfunction

  longint predicted_take [MAX_STREAM];
  bit take_exact [MAX_STREAM];
  bit head_flag [MAX_STREAM];
  int latency_checked = 0;
  int latency_misses = 0;

  // Predict from the input edges the take cycle of each tone of a group whose first tone finds the lanes
  // idle. A tone that came in to an empty buffer is taken in any cycle of a slot once four cycles have
  // passed since the last take and fewer than two tones are ahead. Any other tone waits for a slot that
  // takes its own tone at the start. Slots of tones taken ahead also wait for room in the refresh queue,
  // which the ports do not show, so takes from the first such slot on are not exact.
  task automatic predict_group(input int first, input int count);
    longint cycle;
    longint slot_end;
    longint last_take;
    int ahead;
    int next;
    bit exact;
    next = first;
    ahead = 0;
    slot_end = 0;
    last_take = 0;
    exact = 1'b1;
    head_flag[first] = 1'b1;
    cycle = in_edge[first] + 1;
    while (next < first + count) begin
      bit took;
      took = 1'b0;

      // start a slot for a tone taken ahead, or take the head tone at the start
      if (cycle > slot_end) begin
        if (ahead > 0) begin
          exact = 1'b0;
          ahead--;
          slot_end = cycle + SLOT_AHEAD_CYCLES - 1;
        end else if (in_edge[next] < cycle && (next == first || cycle >= last_take + TAKE_SPACING)) begin
          predicted_take[next] = cycle;
          take_exact[next] = exact;
          slot_end = cycle + SLOT_TAKE_CYCLES - 1;
          last_take = cycle;
          took = 1'b1;
          next++;
        end
      end

      // take a flagged head tone during the slot, which holds the slot for the equalization
      if (!took && next < first + count && cycle <= slot_end && in_edge[next] < cycle && head_flag[next] &&
          cycle >= last_take + TAKE_SPACING && ahead < AHEAD_MAX) begin
        predicted_take[next] = cycle;
        take_exact[next] = exact;
        ahead++;
        slot_end += TAKE_SPACING;
        last_take = cycle;
        next++;
      end

      // flag the tones that come in to an empty buffer at this edge
      for (int position = next; position < first + count; position++)
        if (in_edge[position] == cycle)
          head_flag[position] = position == next;
      cycle++;
    end
  endtask

  function automatic int predicted_latency(input int position);
    return int'(predicted_take[position] - in_edge[position]) + LATENCY_AT_ONCE - 1;
  endfunction

  // Check each tone of a group against the schedule: the exact latency until a slot of a tone taken ahead
  // starts, at most 25 cycles for any other tone that found the buffer empty, and nothing for a tone that
  // came in behind another. Return the measured and expected latencies as text.
  task automatic check_group(input int first, input int count, output string measured, output string expected);
    predict_group(first, count);
    measured = "";
    expected = "";
    for (int position = first; position < first + count; position++) begin
      int word;
      int latency;
      int predicted;
      bit miss;
      word = words_before(position);
      latency = word_latency(word);
      predicted = predicted_latency(position);
      miss = 1'b0;
      if (!head_flag[position]) begin
        expected = {expected, $sformatf(" (%0d)", predicted)};
      end else if (take_exact[position]) begin
        expected = {expected, $sformatf(" %0d", predicted)};
        miss = latency != predicted;
        latency_checked++;
      end else begin
        expected = {expected, $sformatf(" <=%0d", LATENCY_AHEAD_MAX)};
        miss = latency > LATENCY_AHEAD_MAX;
        latency_checked++;
      end
      measured = {measured, $sformatf(" %0d", latency)};
      if (miss) begin
        latency_misses++;
        if (latency_misses <= LATENCY_MISS_LINES)
          $display("latency miss: word %0d (tone %0d of its symbol, in at edge %0d) took %0d cycles, the schedule gives %s",
                   word, word_file[word][135:128], in_edge[position], latency,
                   take_exact[position] ? $sformatf("%0d", predicted) : $sformatf("at most %0d", LATENCY_AHEAD_MAX));
      end
    end
  endtask

  // Find the worst latency over the data tones at stream positions first to last-1 that came in to an empty
  // buffer. A tone's take is LATENCY_AT_ONCE edges before its word is first offered, and the tone before
  // has left the buffer when its take is not after this tone's input edge, since a take at that same edge
  // no longer holds the tone in the buffer.
  task automatic empty_buffer_latency(input int first, input int last, input string what, output int worst);
    int counted;
    int worst_position;
    worst = 0;
    worst_position = first;
    counted = 0;
    for (int position = first; position < last; position++) begin
      int word;
      word = words_before(position);
      if (offer_edge[word - 1] - LATENCY_AT_ONCE > in_edge[position])
        continue;
      counted++;
      if (word_latency(word) > worst) begin
        worst = word_latency(word);
        worst_position = position;
      end
    end
    $display("latency: %0d %s found the buffer empty, the worst %0d cycles (word %0d, tone %0d of its symbol, in at edge %0d)",
             counted, what, worst, words_before(worst_position), word_file[words_before(worst_position)][135:128],
             in_edge[worst_position]);
  endtask

  // Send a tone gap edges after the word of the tone before it was taken, so that it finds the buffer
  // empty and the lanes idle. With a nonzero offset the next tone must go in exactly offset edges later,
  // because the buffer holds at most that one tone and tin_ready can only be low for a full buffer.
  task automatic send_after_gap(input int position, input int gap, input int offset);
    int words;
    words = words_before(position);
    while (take_count < words || edge_count < take_edge[take_count - 1] + gap - 1)
      idle_cycles(1);
    send_tone(position);
    if (offset == 0)
      return;

    // check that the pair stays inside the data symbols of one packet
    if (tone_is_ltf[(position + 1) % tone_total] || tone_file[position % tone_total][109])
      fail($sformatf("bench fault: stream positions %0d and %0d are not two data tones of one packet", position,
                     position + 1));
    if (offset > 1)
      idle_cycles(offset - 1);
    send_tone(position + 1);
    if (in_edge[position + 1] - in_edge[position] != longint'(offset))
      fail($sformatf("a tone offered %0d edges after a tone that found the buffer empty went in %0d edges after it",
                     offset, in_edge[position + 1] - in_edge[position]));
  endtask

  // Send count tones spacing edges apart, the first gap edges after the last word. The buffer holds only
  // these tones, so each must go in at the edge it is offered for.
  task automatic send_burst(input int position, input int gap, input int spacing, input int count);
    for (int i = position; i < position + count - 1; i++)
      if (tone_is_ltf[(i + 1) % tone_total] || tone_file[i % tone_total][109])
        fail($sformatf("bench fault: stream positions %0d to %0d are not data tones of one packet", position,
                       position + count - 1));
    send_after_gap(position, gap, 0);
    for (int i = position + 1; i < position + count; i++) begin
      idle_cycles(spacing - 1);
      send_tone(i);
      if (in_edge[i] - in_edge[i - 1] != longint'(spacing))
        fail($sformatf("a burst tone offered %0d edges after the one before went in %0d edges after it", spacing,
                       in_edge[i] - in_edge[i - 1]));
    end
  endtask

  // Send the case's D-LTFs and its first data tone, and wait for that tone's word, so the filters are ready.
  task automatic start_filters_ready(output int first_data);
    load_case("fullscale");
    configure_case();
    arm_stream(1);
    ready_mode = READY_HIGH;
    pace_mode = PACE_FULL;
    first_data = last_ltf_tone + 1;
    send_stream(0, first_data + 1);
    while (take_count < 1)
      @(posedge clk);
  endtask

  // 2: latency with the filters ready and the buffer empty, for spaced tones and for a second tone at
  // every cycle of the slot that the first one started
  task automatic test_latency();
    localparam int ROUNDS = 3;
    localparam int SLOT_CYCLES = 16;
    int spacing;
    int first_data;
    int position;
    int offsets [$];
    int offset_of [MAX_STREAM];
    int pair_count [SLOT_CYCLES + 1];
    int second_low [SLOT_CYCLES + 1];
    int second_high [SLOT_CYCLES + 1];
    int first_low [SLOT_CYCLES + 1];
    int first_high [SLOT_CYCLES + 1];
    int spaced_count;
    int spaced_low;
    int spaced_high;
    int worst;
    int burst_worst;
    int group_first [$];
    int group_size [$];
    string measured;
    string expected;
    if (!$value$plusargs("spacing=%d", spacing))
      spacing = 64;
    start_filters_ready(first_data);
    if (first_data + 1 + 2 * ROUNDS * SLOT_CYCLES > tone_total)
      fail($sformatf("case %s has too few data tones for %0d rounds of pairs", case_name, ROUNDS));
    foreach (offset_of[i])
      offset_of[i] = 0;

    // Draw each gap at random, so that the spaced tones meet every phase of the work in the lanes.
    $display("latency: filters ready, spaced tones %0d to %0d edges after the last word from edge %0d", spacing,
             spacing + 63, edge_count);
    position = first_data + 1;

    // pair a spaced tone with a second tone at each offset, in random order
    for (int round = 0; round < ROUNDS; round++) begin
      string order;
      offsets.delete();
      for (int offset = 1; offset <= SLOT_CYCLES; offset++)
        offsets.push_back(offset);
      for (int i = SLOT_CYCLES - 1; i > 0; i--) begin
        int j;
        int swap;
        j = random_below(i + 1);
        swap = offsets[i];
        offsets[i] = offsets[j];
        offsets[j] = swap;
      end
      order = "";
      foreach (offsets[i])
        order = {order, i == 0 ? "" : " ", $sformatf("%0d", offsets[i])};
      $display("latency: round %0d of pairs from edge %0d, offsets %s", round + 1, edge_count, order);
      foreach (offsets[i]) begin
        send_after_gap(position, spacing + random_below(64), offsets[i]);
        offset_of[position + 1] = offsets[i];
        group_first.push_back(position);
        group_size.push_back(2);
        position += 2;
      end
    end

    // send the rest spaced
    $display("latency: %0d spaced tones alone from edge %0d", tone_total - position, edge_count);
    for (; position < tone_total; position++) begin
      send_after_gap(position, spacing + random_below(64), 0);
      group_first.push_back(position);
      group_size.push_back(1);
    end
    idle_cycles(1);
    wait_words("latency");
    foreach (group_first[i])
      check_group(group_first[i], group_size[i], measured, expected);

    // sort each word by the offset of its tone
    foreach (pair_count[offset]) begin
      pair_count[offset] = 0;
      second_low[offset] = 1000000;
      second_high[offset] = 0;
      first_low[offset] = 1000000;
      first_high[offset] = 0;
    end
    spaced_count = 0;
    spaced_low = 1000000;
    spaced_high = 0;
    for (int word = 1; word < word_total; word++) begin
      int latency;
      int offset;
      latency = word_latency(word);
      offset = offset_of[word_position(word)];
      if (offset > 0) begin
        pair_count[offset]++;
        second_low[offset] = latency < second_low[offset] ? latency : second_low[offset];
        second_high[offset] = latency > second_high[offset] ? latency : second_high[offset];
        latency = word_latency(word - 1);
        first_low[offset] = latency < first_low[offset] ? latency : first_low[offset];
        first_high[offset] = latency > first_high[offset] ? latency : first_high[offset];
      end else begin
        spaced_count++;
        spaced_low = latency < spaced_low ? latency : spaced_low;
        spaced_high = latency > spaced_high ? latency : spaced_high;
      end
    end

    // report the spaced tones, then each offset
    $display("latency: %0d spaced tones, %0d to %0d cycles (schedule %0d)", spaced_count, spaced_low, spaced_high,
             LATENCY_AT_ONCE);
    for (int word = 1; word < word_total; word++)
      if (offset_of[word_position(word)] == 0 && word_latency(word) > spaced_low)
        $display("latency: word %0d (tone %0d of its symbol) took %0d cycles, %0d edges after the last word",
                 word, word_file[word][135:128], word_latency(word), in_edge[word_position(word)] - take_edge[word - 1]);
    for (int offset = 1; offset <= SLOT_CYCLES; offset++) begin
      if (pair_count[offset] == 0)
        fail($sformatf("no tone went in %0d edges after a spaced tone", offset));
      $display("latency: offset %2d, %0d pairs, second tone %0d to %0d cycles (schedule %0d), spaced tone %0d to %0d cycles",
               offset, pair_count[offset], second_low[offset], second_high[offset],
               LATENCY_AT_ONCE + (offset < TAKE_SPACING ? TAKE_SPACING - offset : 0), first_low[offset],
               first_high[offset]);
    end
    empty_buffer_latency(first_data + 1, tone_total, "spaced and second tones", worst);
    $display("latency: %0d of %0d spaced and second tones differ from the schedule", latency_misses, latency_checked);

    // bursts of three to five tones during a slot, on the case sent again
    latency_bursts(burst_worst);
    worst = burst_worst > worst ? burst_worst : worst;
    $display("FIGURE latency_cycles %0d", worst);
    if (latency_misses > 0)
      fail($sformatf("latency: %0d of %0d tones differ from the slot schedule of the specification", latency_misses,
                     latency_checked));
  endtask

  // Send bursts of 3, 4 and 5 tones at spacings 2 to 5 edges, each burst a random 64 to 127 edges after the
  // last word, so that its first tone finds the lanes idle and the others meet the slot it starts.
  task automatic latency_bursts(output int worst);
    localparam int ROUNDS = 2;
    localparam int SPACING_LOW = 2;
    localparam int SPACING_HIGH = 5;
    localparam int SIZE_LOW = 3;
    localparam int SIZE_HIGH = 5;
    int first_data;
    int position;
    int checked_before;
    int misses_before;
    int shapes [$];
    int burst_first [$];
    int burst_shape [$];
    string measured;
    string expected;
    checked_before = latency_checked;
    misses_before = latency_misses;
    start_filters_ready(first_data);
    position = first_data + 1;
    for (int round = 0; round < ROUNDS; round++) begin
      shapes.delete();
      for (int spacing = SPACING_LOW; spacing <= SPACING_HIGH; spacing++)
        for (int size = SIZE_LOW; size <= SIZE_HIGH; size++)
          shapes.push_back(16 * spacing + size);
      for (int i = shapes.size() - 1; i > 0; i--) begin
        int j;
        int swap;
        j = random_below(i + 1);
        swap = shapes[i];
        shapes[i] = shapes[j];
        shapes[j] = swap;
      end
      $display("latency: round %0d of bursts from edge %0d", round + 1, edge_count);
      foreach (shapes[i]) begin
        send_burst(position, 64 + random_below(64), shapes[i] / 16, shapes[i] % 16);
        burst_first.push_back(position);
        burst_shape.push_back(shapes[i]);
        position += shapes[i] % 16;
      end
    end
    $display("latency: %0d spaced tones alone from edge %0d", tone_total - position, edge_count);
    for (; position < tone_total; position++)
      send_after_gap(position, 64 + random_below(64), 0);
    idle_cycles(1);
    wait_words("latency bursts");

    // report each burst against the schedule, sorted by spacing and size
    for (int shape = 16 * SPACING_LOW + SIZE_LOW; shape <= 16 * SPACING_HIGH + SIZE_HIGH; shape++)
      foreach (burst_first[i])
        if (burst_shape[i] == shape) begin
          check_group(burst_first[i], shape % 16, measured, expected);
          $display("latency: burst of %0d at spacing %0d from edge %0d, cycles%s, schedule%s", shape % 16, shape / 16,
                   in_edge[burst_first[i]], measured, expected);
        end
    $display("latency: %0d of %0d burst tones differ from the schedule", latency_misses - misses_before,
             latency_checked - checked_before);
    empty_buffer_latency(first_data + 1, tone_total, "burst and spaced tones", worst);
  endtask

  // two tones at spacings 1 to 4 with the buffer empty before the first, run by hand
  task automatic test_latency_pair();
    localparam int ROUNDS = 4;
    localparam int SPACING_MAX = 4;
    int first_data;
    int position;
    int pair_first [$];
    int pair_spacing [$];
    start_filters_ready(first_data);
    $display("latency pairs: filters ready, %0d rounds of spacings 1 to %0d from edge %0d", ROUNDS, SPACING_MAX,
             edge_count);
    position = first_data + 1;
    for (int round = 0; round < ROUNDS; round++)
      for (int spacing = 1; spacing <= SPACING_MAX; spacing++) begin
        send_after_gap(position, 64 + random_below(64), spacing);
        pair_first.push_back(words_before(position));
        pair_spacing.push_back(spacing);
        position += 2;
      end

    // send the rest at full rate
    send_stream(position, tone_total);
    wait_words("latency pairs");
    foreach (pair_first[i])
      $display("latency_pair_cycles spacing %0d first %0d second %0d", pair_spacing[i], word_latency(pair_first[i]),
               word_latency(pair_first[i] + 1));
  endtask

  // 3: stream counts changing packet by packet, then packets cut short
  task automatic test_streams();
    load_case("streams");
    configure_case();
    run_case(PACE_FULL, READY_HIGH, 1);
    check_counts(packet_total, clamps_low(1), clamps_high(1), "the streams case");
    broken_packets();
  endtask

  // Send stream positions first to last-1, each spacing edges after the one before.
  task automatic send_spaced(input int first, input int last, input int spacing);
    for (int position = first; position < last; position++) begin
      idle_cycles(spacing - 1);
      send_tone(position);
    end
    idle_cycles(1);
  endtask

  // Cut the first packet of the case after some of its data tones, then send the second packet, whose words are
  // undefined, let the output settle, and send the third packet, which must match the case in full.
  task automatic broken_packets();
    localparam int TONE_EDGES = 20;
    localparam int SETTLE_EDGES = 2000;
    localparam int HANG_EDGES = 4000;
    int cuts [$] = '{1, 31, 32, 33, 63};
    int only_cut;
    int packet_tones;
    int ltf_tones;
    int third_start;
    int third_word;
    int packets_before;
    int clamps_before;
    logic [95:0] chain;
    load_case("broken");
    configure_case();
    packet_tones = tone_total / 3;
    ltf_tones = 0;
    while (tone_is_ltf[ltf_tones])
      ltf_tones++;
    third_start = 2 * packet_tones;
    third_word = words_before(third_start);
    if (packet_total != 3 || !tone_file[third_start][96])
      fail($sformatf("case %s: expected three packets of %0d tones", case_name, packet_tones));

    // take one cut from the plusargs, for a run by hand
    if ($value$plusargs("cut=%d", only_cut))
      cuts = '{only_cut};
    foreach (cuts[i])
      if (cuts[i] < 1 || ltf_tones + cuts[i] >= packet_tones)
        fail($sformatf("broken packets: a cut after %0d data tones leaves no whole packet to cut", cuts[i]));
    ready_mode = READY_HIGH;
    pace_mode = PACE_FULL;

    foreach (cuts[i]) begin
      int words_seen;
      longint settled;
      longint progress;

      // cut the first packet, then send the second whole
      words_undefined = 1'b1;
      undefined_words = 0;
      $display("broken packets: first packet cut short with %0d of its data tones, from edge %0d", cuts[i], edge_count);
      send_spaced(0, ltf_tones + cuts[i], TONE_EDGES);
      send_spaced(packet_tones, 2 * packet_tones, TONE_EDGES);

      // wait until no word has come for SETTLE_EDGES
      words_seen = undefined_words;
      settled = edge_count;
      while (edge_count - settled < SETTLE_EDGES) begin
        @(posedge clk);
        if (undefined_words != words_seen) begin
          words_seen = undefined_words;
          settled = edge_count;
        end
      end
      words_undefined = 1'b0;
      ring_idle(40);
      ring_status(chain);
      packets_before = int'(chain[87:80]);
      clamps_before = int'(chain[95:88]);
      $display("broken packets: %0d words of the cut and the second packet, PACKETS %0d CLAMPS %0d", undefined_words,
               packets_before, clamps_before);

      // send the third packet and compare its words
      arm_stream(1);
      take_count = third_word;
      send_spaced(third_start, tone_total, TONE_EDGES);
      while (take_count < stream_words) begin
        @(posedge clk);
        progress = in_edge[tone_total - 1];
        if (take_count > third_word && take_edge[take_count - 1] > progress)
          progress = take_edge[take_count - 1];
        if (edge_count - progress > HANG_EDGES)
          fail($sformatf("broken packets: %0d of %0d words of the third packet after a cut after %0d data tones, none for %0d edges, so the core hangs",
                         take_count - third_word, stream_words - third_word, cuts[i], HANG_EDGES));
      end
      repeat (100)
        @(posedge clk);
      if (mismatch_count != 0)
        fail($sformatf("broken packets: %0d words of the third packet differ from the case", mismatch_count));
      $display("broken packets: %0d words of the third packet match the case %s", take_count - third_word, case_name);
      check_counts(packets_before + 1, clamps_before, clamps_before + clamps_high(1),
                   $sformatf("the third packet after a cut after %0d data tones", cuts[i]));
    end
  endtask

  // 4: short packet at the symbol rate, latency of its last data tone
  task automatic test_short();
    int last;
    load_case("short");
    configure_case();
    run_case(PACE_SYMBOL, READY_HIGH, 1);
    last = word_total - 1;
    $display("short packet: last D-LTF tone in at edge %0d, first word out at edge %0d", in_edge[last_ltf_tone], offer_edge[0]);
    $display("short packet: last data tone in at edge %0d, out at edge %0d, latency %0d cycles",
             in_edge[word_tone[last]], offer_edge[last], offer_edge[last] - in_edge[word_tone[last]] - 1);
  endtask

  // 5: backpressure, a full buffer and random gaps
  task automatic test_backpressure();
    int waiting;
    longint stall_edge;
    load_case("pilots");
    configure_case();
    arm_stream(2);
    pace_mode = PACE_FULL;
    ready_mode = READY_HIGH;
    capacity_check = 1'b1;
    fork
      send_stream(0, 2 * tone_total);
      begin
        while (take_count < 1)
          @(posedge clk);
        ready_mode = READY_LOW;
        stall_edge = edge_count;
        $display("backpressure: tout_ready held low from edge %0d", stall_edge);
        while (ready_low_run < 200) begin
          @(posedge clk);
          if (edge_count - stall_edge > 4000)
            fail("tin_ready never fell with tout_ready held low");
        end
        waiting = waiting_bound();
        $display("backpressure: tin_ready low with %0d tones accepted past the last word taken", waiting);
        if (waiting > BUFFER_TONES + IN_FLIGHT_MAX)
          fail($sformatf("tin_ready fell only with %0d tones accepted past the last word taken", waiting));
        ready_mode = READY_HIGH;
        while (!tin_ready)
          @(posedge clk);
        $display("backpressure: tin_ready rose again %0d edges after tout_ready", edge_count - stall_edge - 200);
        pace_mode = PACE_RANDOM;
        ready_mode = READY_RANDOM;
      end
    join
    wait_words("backpressure");
    capacity_check = 1'b0;
  endtask

  // 6: core reset alone, in mid-traffic and in each cycle of a settings transfer
  task automatic test_core_reset();
    real offset;
    int words_out;
    load_case("refresh16");
    configure_case();
    arm_stream(1);
    pace_mode = PACE_FULL;
    ready_mode = READY_RANDOM;
    fork
      send_stream(0, tone_total);
      begin
        words_out = 20 + random_below(20);
        while (take_count < words_out)
          @(posedge clk);
        repeat (random_below(8))
          @(posedge clk);
        #(random_below(8000) / 1000.0);
        $display("core reset with %0d of %0d tones sent and %0d words out", send_count, tone_total, take_count);
        if (send_count >= tone_total)
          fail("the packet was sent in full before the core reset");
        core_reset(CORE_RESET_MIN_NS);
      end
    join
    check_reload("the core reset in mid-traffic");

    // sweep the reset across a settings transfer in 7 ns steps
    $display("core reset across a settings transfer, 60 offsets");
    for (int step = 0; step < 60; step++) begin
      ring_write(case_chain());
      offset = 7.0 * step - 1.0;
      if (offset > 0.0)
        #(offset);
      core_reset(CORE_RESET_MIN_NS);
      check_reload($sformatf("the core reset %0.0f ns after an update", offset));
    end
    wait_settings_taken();

    // Offer the first tone from the reset on, so that it goes in at the first edge with tin_ready high.
    core_reset(CORE_RESET_MIN_NS);
    arm_stream(1);
    pace_mode = PACE_FULL;
    ready_mode = READY_HIGH;
    fork
      send_stream(0, tone_total);
      check_reload("the last core reset");
    join
    wait_words("the case after the core resets");
    check_counts(1, 0, 255, "the core resets");
    reset_during_take();
  endtask

  // Assert rst_n while a tone taken during a running slot is equalized, with a second tone a random 4 to 12
  // edges behind a tone that starts a slot. The next packet's first tone is offered from the release on,
  // and tin_ready must stay low at the first edge until the settings have been reloaded.
  task automatic reset_during_take();
    int first_data;
    int offset;
    int clamps_before;
    real hold_ns;
    clamps_before = clamps_seen;
    start_filters_ready(first_data);
    offset = 4 + random_below(9);
    send_after_gap(first_data + 1, 64 + random_below(64), offset);
    idle_cycles(1 + random_below(3));
    hold_ns = random_below(1000) * clk_period_ns / 1000.0;
    #(hold_ns);
    $display("core reset during a take: second tone %0d edges behind a slot start, reset %0.2f ns after edge %0d, %0d edges after its input",
             offset, hold_ns, edge_count, edge_count - in_edge[first_data + 2]);
    core_reset(CORE_RESET_MIN_NS);

    // offer the next packet's first tone at the release
    arm_stream(1);
    drive_tone(0);
    @(posedge clk);
    if (tin_ready)
      fail("tin_ready high at the first edge after a core reset, before the settings could be reloaded");
    $display("core reset during a take: first tone refused at edge %0d, the first after the release", edge_count);
    fork
      send_stream(0, tone_total);
      check_reload("the core reset during a take");
    join
    wait_words("the case after the core reset during a take");
    check_counts(2, clamps_before + clamps_low(1), clamps_before + 2 * clamps_high(1), "the core reset during a take");
  endtask

  // 7: ring reset alone, in mid-traffic and in each cycle of a settings transfer
  task automatic test_ring_reset();
    logic [95:0] chain;
    real offset;
    load_case("pilots");
    configure_case();
    arm_stream(2);
    pace_mode = PACE_FULL;
    ready_mode = READY_RANDOM;
    fork
      send_stream(0, tone_total);
      begin
        $display("ring reset across a settings transfer, 60 offsets");
        for (int step = 0; step < 60; step++) begin
          ring_write(case_chain());
          offset = 7.0 * step - 1.0;
          if (offset > 0.0)
            #(offset);
          ring_reset(RING_RESET_MIN_NS);
          ring_read(chain);
          expect_chain(chain, RING_RESET, '1, "a ring reset");
        end
      end
    join

    // The core keeps the case's settings, so the second packet must match without a rewrite.
    while (take_count < word_total)
      @(posedge clk);
    repeat (400)
      @(posedge clk);
    ring_reset(RING_RESET_MIN_NS);
    ring_read(chain);
    expect_chain(chain, RING_RESET, '1, "the last ring reset");
    $display("second packet on the settings that the core kept");
    send_stream(tone_total, 2 * tone_total);
    wait_words("the packets around the ring resets");
    ring_write(case_chain());
    check_counts(packet_total, clamps_low(1), clamps_high(1), "the ring resets");
  endtask

  // Assert both resets for the minimum length, in random order and overlap.
  task automatic both_resets();
    real first_gap;
    bit core_first;
    first_gap = random_below(50000) / 1000.0;
    core_first = random_below(2) == 1;
    send_abort = 1'b1;
    stream_armed = 1'b0;
    quiet_until_data = 1'b1;
    $display("both resets at edge %0d, %0s first by %0.3f ns", edge_count, core_first ? "rst_n" : "ring_rst_n", first_gap);
    packets_out = 0;
    fork
      begin
        wait (!ring_rst_n);
        ring_busy_in_reset();
      end
    join_none
    fork
      begin
        if (!core_first)
          #(first_gap);
        rst_n = 1'b0;
        #(CORE_RESET_MIN_NS);
        rst_n = 1'b1;
        core_release_time = $realtime;
      end
      begin
        if (core_first)
          #(first_gap);
        ring_rst_n = 1'b0;
        #(RING_RESET_MIN_NS);
        ring_rst_n = 1'b1;
      end
    join
    wait (!sender_busy);
    send_abort = 1'b0;
  endtask

  // 8: both resets together, from a random start, in mid-traffic and across a settings transfer
  task automatic test_both_resets();
    logic [95:0] chain;
    real offset;
    int tones_in;
    ring_read(chain);
    expect_chain(chain, RING_RESET, '1, "power-up");
    wait_ready(20000.0, "power-up");
    load_case("fullscale");
    configure_case();
    arm_stream(1);
    pace_mode = PACE_RANDOM;
    ready_mode = READY_RANDOM;
    fork
      send_stream(0, tone_total);
      begin
        tones_in = 50 + random_below(tone_total - 60);
        while (send_count < tones_in)
          @(posedge clk);
        #(random_below(8000) / 1000.0);
        both_resets();
      end
    join
    ring_read(chain);
    expect_chain(chain, RING_RESET, '1, "both resets in mid-traffic");
    wait_ready(20000.0, "both resets");

    $display("both resets across a settings transfer, 60 offsets");
    for (int step = 0; step < 60; step++) begin
      ring_write(case_chain());
      offset = 7.0 * step - 1.0;
      if (offset > 0.0)
        #(offset);
      both_resets();
      ring_read(chain);
      expect_chain(chain, RING_RESET, '1, "both resets");
      wait_ready(20000.0, "both resets");
    end

    configure_case();
    run_case(PACE_RANDOM, READY_RANDOM, 1);
    check_counts(packet_total, clamps_low(1), clamps_high(1), "both resets");
  endtask

  // Hold rst_n low while the ring takes an update of junk, shift in settings, then release rst_n
  // lead ns before an update of those settings. The reload carries the junk, so the update lands
  // before, in or after the reload's transfer as lead varies.
  task automatic update_across_reload(input logic [95:0] settings, input real lead);
    logic [95:0] junk;
    junk = {24'h0, random_next(), random_next(), 8'(random_next())};
    ring_load(junk);
    send_abort = 1'b1;
    rst_n = 1'b0;
    quiet_until_data = 1'b1;
    ring_idle(3);
    ring_update_pulse();
    ring_load(settings);
    @(negedge ring_clk);
    fork
      begin
        #(460.0 - lead);
        rst_n = 1'b1;
        core_release_time = $realtime;
        send_abort = 1'b0;
      end
      begin
        ring_idle(11);
        ring_update_pulse();
      end
    join
    check_reload($sformatf("an update %0.0f ns after rst_n", lead));
  endtask

  // 9: ring writes, status, updates at the shortest spacing and during a core reset
  task automatic test_ring();
    logic [95:0] chain;
    logic [95:0] junk;
    logic [95:0] settings;
    int low_total;
    int high_total;

    ring_read(chain);
    expect_chain(chain, RING_RESET, '1, "power-up");

    // write random settings and read them back with the status
    junk = {24'h0, random_next(), random_next(), 8'(random_next())};
    ring_write(junk);
    ring_read(chain);
    expect_chain(chain, junk, '1, "a write");
    ring_idle(20);
    ring_status(chain);
    expect_chain(chain, junk, '1, "a status read");

    // updates at the shortest spacing show the settings as not yet taken
    ring_idle(20);
    ring_update_pulse();
    ring_update_pulse();
    ring_update_pulse();
    ring_read(chain);
    expect_chain(chain, {8'h00, 8'h00, 8'h02, junk[71:0]}, '1, "three updates in a row");
    ring_idle(40);
    ring_status(chain);
    expect_chain(chain, junk, '1, "the updates were taken");

    // an edge with shift and update shifts only
    for (int i = 0; i < 12; i++) begin
      logic [7:0] data;
      ring_step(1'b1, i == 0, 1'b1, 8'h00, data);
    end
    ring_read(chain);
    expect_chain(chain, junk, '1, "a shift with an update");

    // an update during a core reset wins over bytes shifted in later
    load_case("singular");
    settings = case_chain();
    ring_load(settings);
    send_abort = 1'b1;
    rst_n = 1'b0;
    quiet_until_data = 1'b1;
    $display("core reset held while the ring is updated");
    ring_idle(4);
    ring_update_pulse();
    ring_update_pulse();
    ring_read(chain);
    expect_chain(chain, {8'h00, 8'h00, 8'h03, settings[71:0]}, '1, "an update during a core reset");
    ring_load(junk);
    #(random_below(40000) / 1000.0);
    rst_n = 1'b1;
    core_release_time = $realtime;
    send_abort = 1'b0;
    check_reload("the core reset with an update");
    run_case(PACE_FULL, READY_HIGH, 1);
    low_total = clamps_low(1);
    high_total = clamps_high(1);
    ring_write(settings);
    check_counts(1, low_total, high_total, "the singular case");

    // An update in each cycle of a reload transfer. Status polls would apply the settings again
    // and hide a lost update, so the last step is followed by the case alone.
    load_case("fullscale");
    settings = case_chain();
    $display("updates across a settings transfer, 24 offsets");
    for (int step = 0; step < 24; step++) begin
      update_across_reload(settings, 6.0 + 18.0 * step);
      wait_settings_taken();
    end
    update_across_reload(settings, 100.0 + random_below(100000) / 1000.0);
    ring_idle(40);
    run_case(PACE_FULL, READY_HIGH, 1);
    low_total += clamps_low(1);
    high_total += clamps_high(1);
    check_counts(2, low_total, high_total, "the fullscale case");
  endtask

  // 10: full-scale D-LTFs, a near-singular channel and a saturated prediction error, with ring resets
  // while clamp counts cross
  task automatic test_corner();
    logic [95:0] chain;
    int clamps_before;
    load_case("fullscale");
    configure_case();
    arm_stream(1);
    pace_mode = PACE_RANDOM;
    ready_mode = READY_RANDOM;
    $display("case %s starts at edge %0d, %0d packets", case_name, edge_count, packet_total);
    fork
      send_stream(0, tone_total);
      begin
        while (send_count <= last_ltf_tone)
          @(posedge clk);
        while (take_count == 0) begin
          repeat (200 + random_below(400))
            @(posedge clk);
          if (take_count == 0) begin
            ring_reset(RING_RESET_MIN_NS);
            ring_read(chain);
            expect_chain(chain, RING_RESET, '1, "a ring reset during the filter build");
          end
        end
      end
    join
    wait_words({"case ", case_name});
    ring_write(case_chain());
    check_counts(1, 0, clamps_high(1), "the fullscale case with ring resets");

    // Counting goes on after the lost batches, so the next case adds exactly its own clamps.
    clamps_before = clamps_seen;
    load_case("singular");
    configure_case();
    run_case(PACE_FULL, READY_HIGH, 1);
    check_counts(2, clamps_before + clamps_low(1), clamps_before + clamps_high(1), "the singular case");

    // Saturate a lane's prediction error negative with the largest tracking step.
    clamps_before = clamps_seen;
    load_case("overshoot");
    configure_case();
    run_case(PACE_FULL, READY_HIGH, 1);
    check_counts(3, clamps_before + clamps_low(1), clamps_before + clamps_high(1), "the overshoot case");
  endtask

  // 11: refresh share 16 and traveling pilots, with new settings committed in mid-packet
  task automatic test_refresh();
    logic [95:0] settings;
    load_case("refresh16");
    configure_case();
    load_case("pilots", 1'b1);
    settings = case_chain();
    arm_stream(1);
    pace_mode = PACE_FULL;
    ready_mode = READY_RANDOM;
    $display("case %s starts at edge %0d, %0d packets", case_name, edge_count, packet_total);

    // The pilots packet waits in the buffer behind refresh16 and starts on the settings written meanwhile.
    fork
      send_stream(0, tone_total);
      begin
        while (take_count < 100)
          @(posedge clk);
        $display("settings of the second packet written at edge %0d, in the first packet", edge_count);
        ring_write(settings);
        wait_settings_taken();
      end
    join
    wait_words({"case ", case_name});
    check_counts(2, clamps_low(1), clamps_high(1), "the refresh16 and pilots cases");
    refresh_during_takes();
  endtask

  // Send refresh8, share 8 on 24 tones. Once its first word is out, its data tones go in 1 to 4 edges
  // apart at random and otherwise 12 to 51 edges apart, so that tones taken during slots meet the refresh
  // units and the row writes in every slot cycle. A missed row deadline must only delay tones, so every
  // word must still match.
  task automatic refresh_during_takes();
    localparam int HANG_EDGES = 2000;
    int clamps_before;
    int latency_low;
    int latency_high;
    int over_limit;
    int early;
    longint start_edge;
    clamps_before = clamps_seen;
    load_case("refresh8");
    configure_case();
    arm_stream(1);
    start_edge = edge_count;
    pace_mode = PACE_FULL;
    ready_mode = READY_HIGH;
    $display("case %s starts at edge %0d, data tones 1 to 4 or 12 to 51 edges apart", case_name, edge_count);
    fork
      begin
        send_stream(0, last_ltf_tone + 2);
        while (take_count < 1)
          @(posedge clk);
        for (int position = last_ltf_tone + 2; position < tone_total; position++) begin
          idle_cycles(random_below(4) == 0 ? random_below(4) : 11 + random_below(40));
          send_tone(position);
        end
        idle_cycles(1);
      end

      // stop on a hang
      while (take_count < stream_words) begin
        longint progress;
        @(posedge clk);
        progress = send_count > 0 ? in_edge[send_count - 1] : start_edge;
        if (take_count > 0 && take_edge[take_count - 1] > progress)
          progress = take_edge[take_count - 1];
        if (edge_count - progress > HANG_EDGES)
          fail($sformatf("refresh8: no tone in and no word out for %0d edges, %0d of %0d words out, the lanes hang",
                         HANG_EDGES, take_count, stream_words));
      end
    join
    wait_words({"case ", case_name});

    // report the latencies and the words that came sooner than a slot after the one before
    latency_low = 1000000;
    latency_high = 0;
    over_limit = 0;
    early = 0;
    for (int word = 1; word < word_total; word++) begin
      int latency;
      latency = word_latency(word);
      latency_low = latency < latency_low ? latency : latency_low;
      latency_high = latency > latency_high ? latency : latency_high;
      over_limit += latency > LATENCY_LIMIT;
      early += take_edge[word] - take_edge[word - 1] < SLOT_TAKE_CYCLES;
    end
    $display("refresh8: after the first word, latency %0d to %0d cycles, %0d of %0d words over %0d, %0d words less than %0d edges after the one before",
             latency_low, latency_high, over_limit, word_total - 1, LATENCY_LIMIT, early, SLOT_TAKE_CYCLES);
    $display("refresh8: %0.2f edges a word from the second word to the last, %0.2f edges a tone in",
             real'(take_edge[word_total - 1] - take_edge[1]) / real'(word_total - 2),
             real'(in_edge[tone_total - 1] - in_edge[last_ltf_tone + 2]) / real'(word_total - 2));
    check_counts(3, clamps_before + clamps_low(1), clamps_before + clamps_high(1), "the refresh8 case");
  endtask

  // main

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'(seed) * 32'h9e3779b9 + 32'h2545f491;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_folder));
    case (test_name)
      "workload": watchdog_edges = 200000;
      "short": watchdog_edges = 80000;
      "streams": watchdog_edges = 120000;
      "broken": watchdog_edges = 80000;
      default: watchdog_edges = 60000;
    endcase
    void'($value$plusargs("watchdog=%d", watchdog_edges));
    void'($value$plusargs("mismatches=%d", mismatch_limit));
    $display("run %s, clk %0.3f ns, ring_clk %0.1f ns, watchdog %0d edges", test_name, clk_period_ns, RING_PERIOD_NS, watchdog_edges);
    power_up();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "latency_pair": test_latency_pair();
      "streams": test_streams();
      "broken": broken_packets();
      "short": test_short();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "both_resets": test_both_resets();
      "ring": test_ring();
      "corner": test_corner();
      "refresh": test_refresh();
      default: fail({"unknown run ", test_name});
    endcase
    if (!failed) begin
      $display("run %s ends at edge %0d", test_name, edge_count);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
