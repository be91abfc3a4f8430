module naics_tb;
  import naics_pkg::*;
  import naics_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // carrier settings of a configuration beat
  typedef struct {
    int group_size;
    int base;
    int pilot_type;
    int identity;
    int noise;
    int slot;
    int slots_per_frame;
    bit enable;
  } carrier_settings_t;

  typedef int int_queue_t[$];

  // serving-channel beat with its packet
  typedef struct {
    logic [63:0] data;
    logic last;
    int index;
    bit report;
    int prb;
    logic [191:0] row;
    int gap_after;
  } serving_beat_t;

  function automatic logic [127:0] settings_beat(carrier_settings_t settings);
    logic [127:0] data;
    data = '0;
    data[3:0] = 4'(settings.group_size - 1);
    data[13:4] = 10'(settings.base);
    data[14] = settings.pilot_type[0];
    data[31:16] = 16'(settings.identity);
    data[47:32] = 16'(settings.noise);
    data[55:48] = 8'(settings.slot);
    data[63:56] = 8'(settings.slots_per_frame);
    data[64] = settings.enable;
    return data;
  endfunction

  function automatic logic [11:0] clamp12(int value);
    if (value > 2047) begin
      return 12'sd2047;
    end
    if (value < -2048) begin
      return -12'sd2048;
    end
    return 12'(value);
  endfunction

  function automatic int signed12(logic [11:0] value);
    return int'($signed(value));
  endfunction

  // noise term, with four fractional bits, for a noise variance per complex sample
  function automatic int noise_term(real variance);
    return int'($floor(16.0 * variance * $ln(4.0) / 1024.0 + 0.5));
  endfunction

  // one axis of a unit-power square QAM point
  function automatic real qam_level(int modulation, int index);
    int levels;
    levels = 2 << modulation;
    return real'(2 * index - (levels - 1)) * $sqrt(3.0 / (2.0 * real'(levels * levels - 1)));
  endfunction

  // pilot sequence initialization
  function automatic logic [30:0] sequence_seed(int pilot_type, int identity, int slot, int symbol);
    longint value;
    longint slot_number;
    if (pilot_type == 0) begin
      slot_number = 2 * longint'(slot) + ((symbol >= 7) ? 1 : 0);
      value = 1024 * (7 * (slot_number + 1) + longint'(symbol % 7) + 1) * (2 * longint'(identity) + 1) + 2 * longint'(identity) + 1;
    end else begin
      value = 131072 * (14 * longint'(slot) + longint'(symbol) + 1) * (2 * longint'(identity) + 1) + 2 * longint'(identity);
    end
    return value[30:0];
  endfunction

  // length-31 gold sequence c(0) to c(length - 1)
  function automatic void gold_sequence(logic [30:0] seed, int length, ref bit bits[]);
    bit [30:0] first;
    bit [30:0] second;
    bit first_next;
    bit second_next;
    bits = new[length];
    first = 31'd1;
    second = seed;
    for (int n = 0; n < 1600 + length; n++) begin
      if (n >= 1600) begin
        bits[n - 1600] = first[0] ^ second[0];
      end
      first_next = first[3] ^ first[0];
      second_next = second[3] ^ second[2] ^ second[1] ^ second[0];
      first = {first_next, first[30:1]};
      second = {second_next, second[30:1]};
    end
  endfunction

  // xorshift generator, seeded from the run
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    function int range(int low, int high);
      longint unsigned span;
      span = longint'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function real uniform();
      return real'(next() >> 11) / 9007199254740992.0;
    endfunction

    // unit-variance gaussian from twelve uniforms
    function real gauss();
      real sum;
      sum = 0.0;
      for (int i = 0; i < 12; i++) begin
        sum += uniform();
      end
      return sum - 6.0;
    endfunction

    function logic [127:0] bits128();
      return {next(), next()};
    endfunction
  endclass

  // decisions expected for one group, in output order
  class group_record;
    int carrier;
    int window;
    int prbs[$];
    int truth;
    int channel[$];
    int tolerance;
    bit measure;
    int bound;
    longint accept_cycle;
    int beats_seen;

    function new(int carrier_number, int window_number);
      carrier = carrier_number;
      window = window_number;
      truth = -1;
      tolerance = -1;
      measure = 0;
      bound = 0;
      accept_cycle = -1;
      beats_seen = 0;
    endfunction
  endclass

  // one beat of the RE stream
  class stream_item;
    logic [127:0] data;
    logic [7:0] user;
    logic last;
    int gap_after;
    int marker;
    group_record closing;

    function new(logic [127:0] beat_data, logic [7:0] beat_user, logic beat_last);
      data = beat_data;
      user = beat_user;
      last = beat_last;
      gap_after = 0;
      marker = 0;
      closing = null;
    endfunction
  endclass

  localparam int SERVING_PERIOD_PS = 1000;
  localparam int SERVING_FIRST_EDGE_PS = 437;
  localparam int PHYSICAL = 0;
  localparam int FULL_SCALE = 1;
  localparam int UNIFORM = 2;
  localparam int COHERENT = 3;
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_PULSE = 2;
  localparam int READY_NEVER = 3;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [127:0] re_tdata = '0;
  logic [7:0] re_tuser = '0;
  logic re_tlast = 1'b0;
  logic re_tvalid = 1'b0;
  logic re_tready;
  logic srv_clk = 1'b0;
  logic srv_rst_n = 1'b0;
  logic [63:0] srv_tdata = '0;
  logic srv_tlast = 1'b0;
  logic srv_tvalid = 1'b0;
  logic srv_tready;
  logic [255:0] dec_tdata;
  logic dec_tlast;
  logic dec_tvalid;
  logic dec_tready = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  naics dut (
    .clk(clk),
    .rst_n(rst_n),
    .re_tdata(re_tdata),
    .re_tuser(re_tuser),
    .re_tlast(re_tlast),
    .re_tvalid(re_tvalid),
    .re_tready(re_tready),
    .srv_clk(srv_clk),
    .srv_rst_n(srv_rst_n),
    .srv_tdata(srv_tdata),
    .srv_tlast(srv_tlast),
    .srv_tvalid(srv_tvalid),
    .srv_tready(srv_tready),
    .dec_tdata(dec_tdata),
    .dec_tlast(dec_tlast),
    .dec_tvalid(dec_tvalid),
    .dec_tready(dec_tready),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.7407;
  int period_ps = 741;
  int clock_low_ps = 371;
  int clock_high_ps = 370;
  random_source random = null;
  random_source timing_random = null;
  random_source junk = null;
  naics_model model = null;
  longint cycle = 0;
  longint cycle_limit = 200000;
  longint stall_limit = 5000;
  longint last_progress = 0;
  int errors = 0;

  // main reset as seen at the ports
  logic [2:0] main_history = 3'b111;
  bit main_reset_seen = 1'b0;
  int sweep_count = 0;
  bit main_release_window = 1'b0;
  bit model_hold = 1'b0;
  int reset_epoch = 0;
  longint release_cycle = -1;

  // resets as seen on srv_clk
  logic [2:0] serving_history = 3'b111;
  logic [2:0] main_serving_history = 3'b111;
  bit serving_reset_seen = 1'b0;

  // RE stream driver
  stream_item re_queue[$];
  stream_item re_current = null;
  int re_idle = 0;
  int re_gap_percent = 0;
  longint re_accepted = 0;
  longint marker_cycle[int];
  longint marker_count[int];
  int next_marker = 0;
  bit drive_valid = 1'b0;
  logic [127:0] drive_data = '0;
  logic [7:0] drive_user = '0;
  logic drive_last = 1'b0;

  // serving stream driver
  serving_beat_t serving_queue[$];
  serving_beat_t serving_current;
  bit serving_busy = 1'b0;
  int serving_idle = 0;
  int serving_gap_percent = 0;
  int packet_epoch = 0;
  bit packet_whole = 1'b0;
  int rows_reported = 0;
  int serving_beats_accepted = 0;
  int serving_value[1024][4][2][2];
  int serving_range = 120;
  bit full_scale_rows = 1'b0;
  bit serving_drive_valid = 1'b0;
  logic [63:0] serving_drive_data = '0;
  logic serving_drive_last = 1'b0;

  // decision checks
  group_record group_queue[$];
  int dec_mode = READY_ALWAYS;
  int dec_percent = 100;
  int dec_period = 1;
  bit drive_ready = 1'b0;
  longint beats_out = 0;
  int latency_max = -1000000;
  int latency_groups = 0;
  int latency_misses = 0;
  int truth_checked = 0;
  int hypothesis_count[25];
  bit hold_valid = 1'b0;
  logic [255:0] held_data = '0;
  logic held_last = 1'b0;

  // stimulus generator
  carrier_settings_t pending_settings[4];
  carrier_settings_t active_settings[4];
  bit pending_fresh[4];
  bit carrier_active[4];
  int carrier_symbol[4];
  int carrier_symbols[4];
  int carrier_slot[4];
  int carrier_window[4];
  int pilot_style[4];
  // pilot RE and port of pilot style 3
  int pilot_position = 11;
  int pilot_port = 0;
  real noise_sigma[4];
  bit check_truth[4];
  int window_hypothesis[4][int];
  int fixed_hypothesis[4][int];
  int_queue_t allocation[4];
  real channel[1024][4][2][2];
  int data_style[4];
  int truth_from_window = 2;
  int channel_tolerance = -1;
  bit measure_latency = 1'b0;
  int latency_bound = 36;

  // clocks
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      period_ps = int'(period_ns * 1000.0);
    end
    clock_high_ps = period_ps / 2;
    clock_low_ps = period_ps - clock_high_ps;
    forever begin
      #(real'(clock_low_ps) / 1000.0);
      clk = 1'b1;
      #(real'(clock_high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin
    #(real'(SERVING_FIRST_EDGE_PS) / 1000.0);
    forever begin
      srv_clk = 1'b1;
      #(real'(SERVING_PERIOD_PS / 2) / 1000.0);
      srv_clk = 1'b0;
      #(real'(SERVING_PERIOD_PS / 2) / 1000.0);
    end
  end

  // main clock side
  always @(posedge clk) begin
    main_cycle();
    re_tvalid <= drive_valid;
    re_tdata <= drive_data;
    re_tuser <= drive_user;
    re_tlast <= drive_last;
    dec_tready <= drive_ready;
  end

  // serving clock side
  always @(posedge srv_clk) begin
    serving_cycle();
    srv_tvalid <= serving_drive_valid;
    srv_tdata <= serving_drive_data;
    srv_tlast <= serving_drive_last;
  end

  function automatic void fail(string message);
    errors++;
    $display("error at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= 20) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  task automatic main_cycle();
    bit in_reset;
    bit recent_reset;
    bit sweep_active;
    cycle++;
    in_reset = !main_history[2];
    recent_reset = !rst_n || main_history != 3'b111;
    if (in_reset) begin
      main_reset_seen = 1'b1;
      sweep_count = 0;
    end else if (sweep_count < 1000000) begin
      sweep_count++;
    end
    sweep_active = main_reset_seen && !in_reset && sweep_count <= 255;
    if (main_reset_seen && !in_reset && sweep_count > 255) begin
      main_release_window = 1'b0;
    end
    main_history = {main_history[1:0], rst_n};

    // watchdog
    if (cycle > cycle_limit) begin
      fail($sformatf("no end after %0d cycles", cycle_limit));
      finish_bench();
    end
    if (work_pending() && cycle - last_progress > stall_limit) begin
      fail($sformatf("no transfer for %0d cycles: %0d beats to send, %0d decision beats expected, %0d groups open", stall_limit, re_queue.size(), model.expected.size(), group_queue.size()));
      finish_bench();
    end

    // outputs known once reset has acted
    if (main_reset_seen) begin
      if ($isunknown(re_tready)) begin
        fail("re_tready unknown");
      end
      if ($isunknown(dec_tvalid)) begin
        fail("dec_tvalid unknown");
      end else if (dec_tvalid && ($isunknown(dec_tdata) || $isunknown(dec_tlast))) begin
        fail("dec_tdata or dec_tlast unknown with dec_tvalid");
      end
    end

    // rst_n passes two synchronizer flops and the outputs fall one edge before the
    // logic resets, so the logic is in reset from the fourth edge that samples rst_n
    // low through the third that samples it high
    if (in_reset && re_tready !== 1'b0) begin
      fail("re_tready high while the main domain is in reset");
    end
    if (in_reset && dec_tvalid !== 1'b0) begin
      fail("dec_tvalid high while the main domain is in reset");
    end
    if (sweep_active && re_tready !== 1'b0) begin
      fail($sformatf("re_tready high %0d cycles into the clearing sweep", sweep_count));
    end

    // stream rules on the decision port
    if (hold_valid && !recent_reset) begin
      if (dec_tvalid !== 1'b1) begin
        fail("dec_tvalid dropped before dec_tready");
      end else if (dec_tdata !== held_data || dec_tlast !== held_last) begin
        fail("dec_tdata or dec_tlast changed while dec_tready was low");
      end
    end
    hold_valid = dec_tvalid === 1'b1 && dec_tready !== 1'b1;
    held_data = dec_tdata;
    held_last = dec_tlast;

    // handshakes, judged once reset has acted
    if (main_reset_seen && re_tvalid && re_tready === 1'b1) begin
      accept_re();
    end
    if (main_reset_seen && dec_tvalid === 1'b1 && dec_tready) begin
      accept_decision();
    end

    next_re();
    next_ready();
  endtask

  task automatic accept_re();
    stream_item item;
    item = re_current;
    re_current = null;
    if (item == null) begin
      return;
    end
    last_progress = cycle;
    re_idle = item.gap_after;
    if (!item.user[0]) begin
      re_accepted++;
    end
    if (item.marker != 0) begin
      marker_cycle[item.marker] = cycle;
      marker_count[item.marker] = re_accepted;
    end
    if (release_cycle >= 0) begin
      $display("first RE-stream beat taken %0d cycles after rst_n was released", cycle - release_cycle);
      release_cycle = -1;
    end
    if (!model_hold) begin
      model.beat(item.data, item.user, item.last);
      if (item.closing != null) begin
        item.closing.accept_cycle = cycle;
      end
    end
  endtask

  function automatic void next_re();
    if (re_current == null && re_queue.size() != 0) begin
      if (re_idle > 0) begin
        re_idle--;
      end else if (re_gap_percent > 0 && timing_random.chance(re_gap_percent)) begin
        re_idle = timing_random.range(0, 3);
      end else begin
        re_current = re_queue.pop_front();
      end
    end
    if (re_current != null) begin
      drive_valid = 1'b1;
      drive_data = re_current.data;
      drive_user = re_current.user;
      drive_last = re_current.last;
    end else begin
      drive_valid = 1'b0;
      drive_data = junk.bits128();
      drive_user = 8'(junk.next());
      drive_last = junk.chance(50);
    end
  endfunction

  function automatic void next_ready();
    if (!main_reset_seen) begin
      drive_ready = 1'b0;
      return;
    end
    case (dec_mode)
      READY_ALWAYS: drive_ready = 1'b1;
      READY_RANDOM: drive_ready = timing_random.chance(dec_percent);
      READY_PULSE: drive_ready = (cycle % longint'(dec_period)) == 0;
      default: drive_ready = 1'b0;
    endcase
  endfunction

  function automatic string beat_text(logic [256:0] beat);
    return $sformatf("carrier %0d prb %0d hypothesis %0d last %0b channel %h", beat[209:208], beat[201:192], beat[206:202], beat[256], beat[191:0]);
  endfunction

  task automatic accept_decision();
    logic [256:0] beat;
    logic [256:0] wanted;
    group_record record;
    int k;
    int prb;
    int hypothesis;
    int carrier;
    int latency;
    int estimate;
    beat = {dec_tlast, dec_tdata};
    beats_out++;
    last_progress = cycle;
    prb = int'(dec_tdata[201:192]);
    hypothesis = int'(dec_tdata[206:202]);
    carrier = int'(dec_tdata[209:208]);
    if (dec_tdata[207] !== 1'b0 || dec_tdata[255:210] !== '0) begin
      fail($sformatf("reserved decision bits set: %s", beat_text(beat)));
    end
    if (hypothesis > 24) begin
      fail($sformatf("hypothesis out of range: %s", beat_text(beat)));
    end else begin
      hypothesis_count[hypothesis]++;
    end

    // against the model
    if (model.expected.size() == 0) begin
      fail($sformatf("decision beat with none expected: %s", beat_text(beat)));
    end else begin
      wanted = model.expected.pop_front();
      if (beat !== wanted) begin
        fail($sformatf("decision beat %s, expected %s", beat_text(beat), beat_text(wanted)));
      end
    end

    // against the stream sent
    if (group_queue.size() == 0) begin
      fail($sformatf("decision beat beyond the groups sent: %s", beat_text(beat)));
      return;
    end
    record = group_queue[0];
    k = record.beats_seen;
    if (prb != record.prbs[k] || carrier != record.carrier) begin
      fail($sformatf("beat %0d of a group: carrier %0d prb %0d, sent carrier %0d prb %0d", k, carrier, prb, record.carrier, record.prbs[k]));
    end
    if (dec_tlast !== (k == record.prbs.size() - 1)) begin
      fail($sformatf("dec_tlast %0b on beat %0d of a group of %0d", dec_tlast, k, record.prbs.size()));
    end
    if (record.truth >= 0) begin
      truth_checked++;
      if (hypothesis != record.truth) begin
        fail($sformatf("carrier %0d prb %0d window %0d decided %0d, transmitted %0d", carrier, prb, record.window, hypothesis, record.truth));
      end
    end
    if (record.tolerance >= 0) begin
      for (int i = 0; i < 16; i++) begin
        estimate = signed12(dec_tdata[12 * i +: 12]);
        if (estimate > record.channel[16 * k + i] + record.tolerance || estimate < record.channel[16 * k + i] - record.tolerance) begin
          fail($sformatf("prb %0d channel field %0d is %0d, transmitted %0d", prb, i, estimate, record.channel[16 * k + i]));
        end
      end
    end
    if (record.measure) begin
      if (record.accept_cycle < 0) begin
        fail($sformatf("prb %0d decided before its group's last RE was taken", prb));
      end else begin
        latency = int'(cycle - record.accept_cycle) - k;
        if (k == 0) begin
          latency_groups++;
        end
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (latency > record.bound) begin
          latency_misses++;
          if (latency_misses <= 5) begin
            $display("beat %0d of the group ending at prb %0d left %0d cycles after its last RE, bound %0d + %0d", k, record.prbs[record.prbs.size() - 1], latency + k, record.bound, k);
          end
        end
      end
    end
    record.beats_seen++;
    if (record.beats_seen == record.prbs.size()) begin
      void'(group_queue.pop_front());
    end
  endtask

  task automatic serving_cycle();
    bit in_reset;
    in_reset = !serving_history[2] || !main_serving_history[2];
    if (in_reset) begin
      serving_reset_seen = 1'b1;
    end
    serving_history = {serving_history[1:0], srv_rst_n};
    main_serving_history = {main_serving_history[1:0], rst_n};
    if (serving_reset_seen && $isunknown(srv_tready)) begin
      fail("srv_tready unknown");
    end
    if (in_reset && srv_tready !== 1'b0) begin
      fail("srv_tready high while a domain is in reset");
    end
    if (main_release_window && srv_tready !== 1'b0) begin
      fail("srv_tready high during the clearing sweep");
    end
    if (serving_reset_seen && serving_busy && srv_tvalid && srv_tready === 1'b1) begin
      accept_serving();
    end
    next_serving();
  endtask

  function automatic void accept_serving();
    serving_beat_t beat;
    beat = serving_current;
    serving_busy = 1'b0;
    serving_idle = beat.gap_after;
    serving_beats_accepted++;
    last_progress = cycle;
    if (beat.index == 0) begin
      packet_epoch = reset_epoch;
      packet_whole = 1'b1;
    end
    if (packet_epoch != reset_epoch || !rst_n || !srv_rst_n) begin
      packet_whole = 1'b0;
    end
    if (beat.last) begin
      if (beat.report && packet_whole) begin
        report_row(beat.prb, beat.row);
      end
      packet_whole = 1'b0;
    end
  endfunction

  function automatic void report_row(int prb, logic [191:0] row);
    model.serving_row(prb, row);
    rows_reported++;
    for (int a = 0; a < 4; a++) begin
      for (int l = 0; l < 2; l++) begin
        serving_value[prb][a][l][0] = signed12(row[24 * (2 * a + l) +: 12]);
        serving_value[prb][a][l][1] = signed12(row[24 * (2 * a + l) + 12 +: 12]);
      end
    end
  endfunction

  function automatic void next_serving();
    if (!serving_busy && serving_queue.size() != 0) begin
      if (serving_idle > 0) begin
        serving_idle--;
      end else if (serving_gap_percent > 0 && timing_random.chance(serving_gap_percent)) begin
        serving_idle = timing_random.range(0, 3);
      end else begin
        serving_current = serving_queue.pop_front();
        serving_busy = 1'b1;
      end
    end
    if (serving_busy) begin
      serving_drive_valid = 1'b1;
      serving_drive_data = serving_current.data;
      serving_drive_last = serving_current.last;
    end else begin
      serving_drive_valid = 1'b0;
      serving_drive_data = junk.next();
      serving_drive_last = junk.chance(50);
    end
  endfunction

  task automatic finish_bench();
    if (model.expected.size() != 0) begin
      fail($sformatf("%0d expected decision beats never came out, the next %s", model.expected.size(), beat_text(model.expected[0])));
    end
    if (group_queue.size() != 0) begin
      fail($sformatf("%0d groups sent were never decided", group_queue.size()));
    end
    $display("cycles %0d, REs taken %0d, serving rows %0d, decision beats %0d, truth checks %0d", cycle, re_accepted, rows_reported, beats_out, truth_checked);
    for (int h = 0; h < 25; h++) begin
      if (hypothesis_count[h] != 0) begin
        $display("hypothesis %0d decided %0d times", h, hypothesis_count[h]);
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // a time away from both clocks' rising edges
  task automatic wait_async_point();
    longint now;
    longint clock_phase;
    longint serving_phase;
    forever begin
      #0.029;
      now = longint'($realtime * 1000.0);
      clock_phase = (now - longint'(clock_low_ps)) % longint'(period_ps);
      serving_phase = (now - longint'(SERVING_FIRST_EDGE_PS)) % longint'(SERVING_PERIOD_PS);
      if (clock_phase > 60 && clock_phase < period_ps - 60 && serving_phase > 60 && serving_phase < SERVING_PERIOD_PS - 60) begin
        break;
      end
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit work_pending();
    return re_queue.size() != 0 || re_current != null || serving_queue.size() != 0 || serving_busy || model.expected.size() != 0 || group_queue.size() != 0;
  endfunction

  // waits until every beat sent is out
  task automatic drain();
    while (work_pending()) begin
      @(posedge clk);
    end
    wait_cycles(40);
  endtask

  // resets
  task automatic main_reset(int hold_cycles);
    wait_async_point();
    rst_n = 1'b0;
    model_hold = 1'b1;
    reset_epoch++;
    wait_cycles(4);
    @(negedge clk);
    re_queue.delete();
    re_current = null;
    re_idle = 0;
    model.reset();
    model.expected.delete();
    group_queue.delete();
    clear_generator();
    model_hold = 1'b0;
    wait_cycles(hold_cycles);
  endtask

  task automatic main_release();
    wait_async_point();
    rst_n = 1'b1;
    main_release_window = 1'b1;
    release_cycle = cycle;
  endtask

  task automatic serving_reset(int hold_cycles);
    wait_async_point();
    srv_rst_n = 1'b0;
    reset_epoch++;
    repeat (hold_cycles) @(posedge srv_clk);
  endtask

  task automatic serving_release();
    wait_async_point();
    srv_rst_n = 1'b1;
  endtask

  task automatic startup();
    rst_n = 1'b0;
    srv_rst_n = 1'b0;
    wait_cycles(12);
    serving_release();
    wait_cycles(3);
    main_release();
  endtask

  function automatic void clear_generator();
    for (int c = 0; c < 4; c++) begin
      pending_fresh[c] = 1'b0;
      carrier_active[c] = 1'b0;
      carrier_symbol[c] = 0;
      carrier_window[c] = 0;
      window_hypothesis[c].delete();
    end
    for (int p = 0; p < 1024; p++) begin
      for (int a = 0; a < 4; a++) begin
        for (int l = 0; l < 2; l++) begin
          serving_value[p][a][l][0] = 0;
          serving_value[p][a][l][1] = 0;
        end
      end
    end
  endfunction

  // serving packets
  function automatic logic [191:0] random_row();
    logic [191:0] row;
    int value;
    for (int i = 0; i < 16; i++) begin
      if (full_scale_rows) begin
        value = random.chance(50) ? 2047 : -2048;
      end else begin
        value = random.range(-serving_range, serving_range);
      end
      row[12 * i +: 12] = clamp12(value);
    end
    return row;
  endfunction

  task automatic send_packet(int prb, logic [191:0] row, int length = 4, int gap = 0, int first = 0, int final_beat = -1);
    serving_beat_t beat;
    if (final_beat < 0) begin
      final_beat = length - 1;
    end
    for (int i = first; i <= final_beat; i++) begin
      beat.index = i;
      beat.prb = prb;
      beat.row = row;
      beat.gap_after = gap;
      beat.report = length == 4;
      beat.last = i == length - 1;
      if (i == 0) begin
        beat.data = 64'(prb);
      end else if (i <= 3) begin
        beat.data = row[64 * (i - 1) +: 64];
      end else begin
        beat.data = random.next();
      end
      serving_queue.push_back(beat);
    end
  endtask

  task automatic send_rows(int_queue_t prbs);
    foreach (prbs[i]) begin
      send_packet(prbs[i], random_row());
    end
  endtask

  task automatic wait_serving();
    while (serving_queue.size() != 0 || serving_busy) begin
      @(posedge clk);
    end
    wait_cycles(100);
  endtask

  // configuration
  function automatic carrier_settings_t settings(int group_size, int base, int pilot_type, int identity, int noise, int slot, int slots_per_frame, bit enable);
    carrier_settings_t value;
    value.group_size = group_size;
    value.base = base;
    value.pilot_type = pilot_type;
    value.identity = identity;
    value.noise = noise;
    value.slot = slot;
    value.slots_per_frame = slots_per_frame;
    value.enable = enable;
    return value;
  endfunction

  function automatic stream_item settings_item(int carrier, carrier_settings_t value);
    stream_item item;
    logic [127:0] data;
    data = settings_beat(value);
    item = new(data, {2'b00, 2'(carrier), 4'b0001}, 1'b0);
    return item;
  endfunction

  function automatic void note_settings(int carrier, carrier_settings_t value);
    pending_settings[carrier] = value;
    pending_fresh[carrier] = 1'b1;
  endfunction

  task automatic configure(int carrier, carrier_settings_t value);
    re_queue.push_back(settings_item(carrier, value));
    note_settings(carrier, value);
  endtask

  function automatic int_queue_t prb_range(int first, int count);
    int_queue_t list;
    for (int i = 0; i < count; i++) begin
      list.push_back(first + i);
    end
    return list;
  endfunction

  function automatic int_queue_t random_subset(int_queue_t list, int percent);
    int_queue_t subset;
    foreach (list[i]) begin
      if (random.chance(percent)) begin
        subset.push_back(list[i]);
      end
    end
    if (subset.size() == 0) begin
      subset.push_back(list[random.range(0, list.size() - 1)]);
    end
    return subset;
  endfunction

  function automatic void random_channels(int first, int count, real scale);
    for (int p = first; p < first + count; p++) begin
      for (int a = 0; a < 4; a++) begin
        for (int q = 0; q < 2; q++) begin
          channel[p][a][q][0] = scale * (2.0 * random.uniform() - 1.0);
          channel[p][a][q][1] = scale * (2.0 * random.uniform() - 1.0);
        end
      end
    end
  endfunction

  // windows
  function automatic void start_window(int carrier);
    if (pending_fresh[carrier]) begin
      active_settings[carrier] = pending_settings[carrier];
      carrier_active[carrier] = 1'b1;
      carrier_slot[carrier] = pending_settings[carrier].slot;
      pending_fresh[carrier] = 1'b0;
    end else if (carrier_active[carrier]) begin
      carrier_slot[carrier] = (carrier_slot[carrier] + 1) % active_settings[carrier].slots_per_frame;
    end
    carrier_window[carrier]++;
    window_hypothesis[carrier].delete();
  endfunction

  function automatic int pilots_per_prb(int pilot_type);
    return (pilot_type == 0) ? 2 : 6;
  endfunction

  function automatic bit symbol_has_pilots(int carrier, int pilot_type, int symbol);
    case (pilot_style[carrier])
      0: return (pilot_type == 0) ? (symbol % 7 == 0 || symbol % 7 == 4) : (symbol == 2);
      2, 3, 4: return 1'b1;
      5: return symbol == carrier_symbols[carrier] - 2;
      default: return 1'b0;
    endcase
  endfunction

  function automatic void pilot_of(int carrier, int pilot_type, int symbol, int k, output bit pilot, output bit port);
    pilot = 1'b0;
    port = 1'b0;
    if (!symbol_has_pilots(carrier, pilot_type, symbol)) begin
      return;
    end
    if (pilot_style[carrier] == 2) begin
      pilot = k == 11;
      port = symbol % 2 == 1;
    end else if (pilot_style[carrier] == 3) begin
      pilot = k == pilot_position;
      port = 1'(pilot_port);
    end else if (pilot_style[carrier] == 4 || pilot_style[carrier] == 5) begin
      pilot = 1'b1;
      port = k % 2 == 1;
    end else if (pilot_type == 0) begin
      pilot = k % 3 == 0;
      port = (k % 6 == 3) ^ (symbol % 7 == 4);
    end else begin
      pilot = 1'b1;
      port = k % 2 == 1;
    end
  endfunction

  function automatic int hypothesis_of(int carrier, int group);
    int choice;
    if (fixed_hypothesis[carrier].exists(group)) begin
      return fixed_hypothesis[carrier][group];
    end
    if (!window_hypothesis[carrier].exists(group)) begin
      choice = random.range(0, 99);
      if (choice < 20) begin
        window_hypothesis[carrier][group] = 0;
      end else if (choice < 65) begin
        window_hypothesis[carrier][group] = random.range(1, 16);
      end else begin
        window_hypothesis[carrier][group] = random.range(17, 24);
      end
    end
    return window_hypothesis[carrier][group];
  endfunction

  // interferer signal of one RE on both ports
  function automatic void interferer_ports(int hypothesis, output real port_i[2], output real port_q[2]);
    real first_i;
    real first_q;
    real second_i;
    real second_q;
    int modulation;
    int precoder;
    int levels;
    port_i[0] = 0.0;
    port_q[0] = 0.0;
    port_i[1] = 0.0;
    port_q[1] = 0.0;
    if (hypothesis == 0) begin
      return;
    end
    modulation = (hypothesis - 1) % 4;
    levels = 2 << modulation;
    first_i = qam_level(modulation, random.range(0, levels - 1));
    first_q = qam_level(modulation, random.range(0, levels - 1));
    second_i = qam_level(modulation, random.range(0, levels - 1));
    second_q = qam_level(modulation, random.range(0, levels - 1));
    if (hypothesis <= 16) begin
      precoder = (hypothesis - 1) / 4;
      port_i[0] = first_i / $sqrt(2.0);
      port_q[0] = first_q / $sqrt(2.0);
      case (precoder)
        0: begin
          port_i[1] = first_i / $sqrt(2.0);
          port_q[1] = first_q / $sqrt(2.0);
        end
        1: begin
          port_i[1] = -first_i / $sqrt(2.0);
          port_q[1] = -first_q / $sqrt(2.0);
        end
        2: begin
          port_i[1] = -first_q / $sqrt(2.0);
          port_q[1] = first_i / $sqrt(2.0);
        end
        default: begin
          port_i[1] = first_q / $sqrt(2.0);
          port_q[1] = -first_i / $sqrt(2.0);
        end
      endcase
    end else if (hypothesis <= 20) begin
      port_i[0] = first_i / $sqrt(2.0);
      port_q[0] = first_q / $sqrt(2.0);
      port_i[1] = second_i / $sqrt(2.0);
      port_q[1] = second_q / $sqrt(2.0);
    end else begin
      port_i[0] = (first_i + second_i) / 2.0;
      port_q[0] = (first_q + second_q) / 2.0;
      port_i[1] = -(first_q - second_q) / 2.0;
      port_q[1] = (first_i - second_i) / 2.0;
    end
  endfunction

  function automatic logic [127:0] make_re(int carrier, int prb, int k, bit pilot, bit port, bit [1:0] pilot_bits, int hypothesis);
    logic [127:0] data;
    int level_index[2][2];
    int level[2][2];
    int product_i;
    int product_q;
    int value_i;
    int value_q;
    real port_i[2];
    real port_q[2];
    real sample_i;
    real sample_q;
    data = '0;
    for (int l = 0; l < 2; l++) begin
      for (int axis = 0; axis < 2; axis++) begin
        if (data_style[carrier] == FULL_SCALE) begin
          level_index[l][axis] = random.chance(50) ? 0 : 15;
        end else if (data_style[carrier] == COHERENT) begin
          level_index[l][axis] = pilot ? ((l == 0) ? random.range(0, 15) : 15 - level_index[0][axis]) : 0;
        end else begin
          level_index[l][axis] = random.range(0, 15);
        end
        level[l][axis] = 2 * level_index[l][axis] - 15;
      end
    end
    data[99:96] = 4'(level_index[0][0]);
    data[103:100] = 4'(level_index[0][1]);
    data[107:104] = 4'(level_index[1][0]);
    data[111:108] = 4'(level_index[1][1]);
    data[121:112] = 10'(prb);
    data[125:122] = 4'(k);

    if (pilot) begin
      port_i[0] = 0.0;
      port_q[0] = 0.0;
      port_i[1] = 0.0;
      port_q[1] = 0.0;
      port_i[port] = real'(1 - 2 * int'(pilot_bits[0])) / $sqrt(2.0);
      port_q[port] = real'(1 - 2 * int'(pilot_bits[1])) / $sqrt(2.0);
    end else begin
      interferer_ports(hypothesis, port_i, port_q);
    end

    for (int a = 0; a < 4; a++) begin
      if (data_style[carrier] == FULL_SCALE) begin
        value_i = random.chance(50) ? 2047 : -2048;
        value_q = random.chance(50) ? 2047 : -2048;
      end else if (data_style[carrier] == COHERENT && !pilot) begin
        value_i = 2047;
        value_q = 2047;
      end else if (data_style[carrier] == UNIFORM) begin
        value_i = random.range(-2048, 2047);
        value_q = random.range(-2048, 2047);
      end else begin
        product_i = 0;
        product_q = 0;
        for (int l = 0; l < 2; l++) begin
          product_i += serving_value[prb][a][l][0] * level[l][0] - serving_value[prb][a][l][1] * level[l][1];
          product_q += serving_value[prb][a][l][0] * level[l][1] + serving_value[prb][a][l][1] * level[l][0];
        end
        sample_i = noise_sigma[carrier] * random.gauss();
        sample_q = noise_sigma[carrier] * random.gauss();
        for (int q = 0; q < 2; q++) begin
          sample_i += channel[prb][a][q][0] * port_i[q] - channel[prb][a][q][1] * port_q[q];
          sample_q += channel[prb][a][q][0] * port_q[q] + channel[prb][a][q][1] * port_i[q];
        end
        value_i = int'($floor(sample_i + 0.5)) + (product_i >>> 4);
        value_q = int'($floor(sample_q + 0.5)) + (product_q >>> 4);
      end
      data[24 * a +: 12] = clamp12(value_i);
      data[24 * a + 12 +: 12] = clamp12(value_q);
    end
    return data;
  endfunction

  // one symbol of one carrier: twelve REs for each PRB listed
  task automatic send_symbol(int carrier, int_queue_t prbs, int gap = 0, int insert_at = -1, stream_item insert = null);
    bit first;
    bit last;
    bit live;
    bit pilot;
    bit port;
    bit [1:0] pilot_bits;
    bit bits[];
    int symbol;
    int base;
    int group_size;
    int pilot_type;
    int group;
    int index;
    int count;
    int last_prb;
    carrier_settings_t value;
    group_record records[$];
    group_record record;
    group_record closing[int];
    stream_item item;
    logic [127:0] data;

    if (carrier_symbols[carrier] <= 0 || prbs.size() == 0) begin
      fail("symbol without a window length or PRBs");
      return;
    end
    symbol = carrier_symbol[carrier];
    first = symbol == 0;
    last = symbol == carrier_symbols[carrier] - 1;
    if (first) begin
      start_window(carrier);
    end
    live = carrier_active[carrier] && active_settings[carrier].enable;
    value = carrier_active[carrier] ? active_settings[carrier] : settings(1, 0, 0, 0, 0, 0, 1, 1'b0);
    base = value.base;
    group_size = value.group_size;
    pilot_type = value.pilot_type;

    // pilot sequence of the symbol
    last_prb = prbs[prbs.size() - 1];
    if (symbol_has_pilots(carrier, pilot_type, symbol)) begin
      gold_sequence(sequence_seed(pilot_type, value.identity, carrier_slot[carrier], symbol), 2 * pilots_per_prb(pilot_type) * (last_prb - base + 1) + 2, bits);
    end

    // groups of a last symbol, in stream order
    if (last && live) begin
      foreach (prbs[i]) begin
        group = (prbs[i] - base) / group_size;
        if (records.size() == 0 || group != (records[records.size() - 1].prbs[0] - base) / group_size) begin
          record = new(carrier, carrier_window[carrier]);
          if (check_truth[carrier] && carrier_window[carrier] >= truth_from_window) begin
            record.truth = hypothesis_of(carrier, group);
          end
          if (carrier_window[carrier] >= truth_from_window) begin
            record.tolerance = channel_tolerance;
          end
          record.measure = measure_latency;
          record.bound = latency_bound;
          records.push_back(record);
          group_queue.push_back(record);
        end
        record = records[records.size() - 1];
        record.prbs.push_back(prbs[i]);
        for (int a = 0; a < 4; a++) begin
          for (int q = 0; q < 2; q++) begin
            record.channel.push_back(int'($floor(channel[prbs[i]][a][q][0] + 0.5)));
            record.channel.push_back(int'($floor(channel[prbs[i]][a][q][1] + 0.5)));
          end
        end
      end
      foreach (records[i]) begin
        closing[records[i].prbs[records[i].prbs.size() - 1]] = records[i];
      end
    end

    // beats
    count = 0;
    foreach (prbs[i]) begin
      group = (prbs[i] - base) / group_size;
      for (int k = 0; k < 12; k++) begin
        if (count == insert_at && insert != null) begin
          re_queue.push_back(insert);
        end
        pilot_of(carrier, pilot_type, symbol, k, pilot, port);
        pilot_bits = 2'b00;
        if (pilot) begin
          index = pilots_per_prb(pilot_type) * (prbs[i] - base) + (k * pilots_per_prb(pilot_type)) / 12;
          if (index >= 0 && 2 * index + 1 < bits.size()) begin
            pilot_bits = {bits[2 * index + 1], bits[2 * index]};
          end
        end
        // built apart, since the simulator passes a wide function result to a constructor as zero
        data = make_re(carrier, prbs[i], k, pilot, port, pilot_bits, hypothesis_of(carrier, group));
        item = new(data, {1'b0, port, 2'(carrier), pilot, last, first, 1'b0}, i == prbs.size() - 1 && k == 11);
        item.gap_after = gap;
        if (next_marker != 0) begin
          item.marker = next_marker;
          next_marker = 0;
        end
        if (k == 11 && closing.exists(prbs[i])) begin
          item.closing = closing[prbs[i]];
        end
        re_queue.push_back(item);
        count++;
      end
    end
    carrier_symbol[carrier] = last ? 0 : symbol + 1;
  endtask

  // one window on each carrier listed, symbols interleaved
  task automatic send_round(int_queue_t carriers, int symbols, int gap = 0);
    foreach (carriers[i]) begin
      carrier_symbols[carriers[i]] = symbols;
    end
    for (int w = 0; w < symbols; w++) begin
      foreach (carriers[i]) begin
        send_symbol(carriers[i], allocation[carriers[i]], gap);
      end
    end
  endtask

  // common set-up of two carriers
  task automatic two_carriers(int first_base, int second_base, int count, int first_group, int second_group);
    allocation[0] = prb_range(first_base, count);
    allocation[1] = prb_range(second_base, count);
    random_channels(first_base, count, 260.0);
    random_channels(second_base, count, 260.0);
    noise_sigma[0] = 24.0;
    noise_sigma[1] = 30.0;
    send_rows(allocation[0]);
    send_rows(allocation[1]);
    wait_serving();
    configure(0, settings(first_group, first_base, 0, 101, noise_term(2.0 * 24.0 * 24.0), 3, 20, 1'b1));
    configure(1, settings(second_group, second_base, 1, 502, noise_term(2.0 * 30.0 * 30.0), 0, 10, 1'b1));
  endtask

  // tests

  task automatic test_workload();
    int rate;
    two_carriers(0, 64, LANES * ((4 + LANES - 1) / LANES), 4, 3);
    for (int round = 0; round < 3; round++) begin
      if (round == 1) begin
        next_marker = 1;
      end
      if (round == 2) begin
        next_marker = 2;
      end
      send_round('{0, 1}, 14);
    end
    drain();
    if (!marker_cycle.exists(1) || !marker_cycle.exists(2)) begin
      fail("steady window not reached");
      return;
    end
    rate = int'((marker_count[2] - marker_count[1]) * 1000 / (marker_cycle[2] - marker_cycle[1]));
    $display("steady window: %0d REs in %0d cycles", marker_count[2] - marker_count[1], marker_cycle[2] - marker_cycle[1]);
    $display("FIGURE re_per_kcycle %0d", rate);
    $display("FIGURE lanes %0d", LANES);
    if (rate < 122 * LANES) begin
      fail($sformatf("%0d REs per 1,000 cycles is under 122 per lane", rate));
    end
  endtask

  task automatic latency_windows(int gap, int symbols, bit wait_between, int pilot_type = 0);
    allocation[0] = prb_range(0, 16);
    random_channels(0, 16, 260.0);
    noise_sigma[0] = 24.0;
    send_rows(allocation[0]);
    wait_serving();
    measure_latency = 1'b1;
    configure(0, settings(1, 0, pilot_type, 77, noise_term(2.0 * 24.0 * 24.0), 0, 20, 1'b1));
    carrier_symbols[0] = symbols;

    // one PRB a group
    send_symbol(0, prb_range(0, LANES), gap);
    configure(0, settings(2, 0, pilot_type, 77, noise_term(2.0 * 24.0 * 24.0), 0, 20, 1'b1));
    for (int w = 1; w < symbols; w++) begin
      send_symbol(0, prb_range(0, LANES), gap);
    end
    if (wait_between) begin
      drain();
    end

    // two PRBs a group
    send_symbol(0, prb_range(0, 2 * LANES), gap);
    configure(0, settings(16, 0, pilot_type, 77, noise_term(2.0 * 24.0 * 24.0), 0, 20, 1'b1));
    for (int w = 1; w < symbols; w++) begin
      send_symbol(0, prb_range(0, 2 * LANES), gap);
    end
    if (wait_between) begin
      drain();
    end

    // sixteen PRBs a group
    for (int w = 0; w < symbols; w++) begin
      send_symbol(0, prb_range(0, 16), gap);
    end
    drain();
  endtask

  task automatic report_latency(string figure);
    $display("FIGURE %s %0d", figure, latency_max);
    $display("latency measured on %0d groups", latency_groups);
    if (latency_groups == 0) begin
      fail("no latency measured");
    end
    if (latency_misses != 0) begin
      fail($sformatf("%0d decision beats over the bound of %0d + k cycles, the worst at %0d + k", latency_misses, latency_bound, latency_max));
    end
  endtask

  task automatic test_latency();
    latency_bound = 36;
    latency_windows(7, 2, 1'b0);
    report_latency("latency_cycles");
  endtask

  task automatic test_full_rate();
    latency_bound = 124;
    // the symbol before the last carries no pilots, so no RE 0 waits for the estimator
    latency_windows(0, 3, 1'b1);
    report_latency("full_rate_latency_cycles");
  endtask

  function automatic void clear_latency();
    latency_max = -1000000;
    latency_groups = 0;
    latency_misses = 0;
  endfunction

  // groups that end on a pilot RE: NR windows of three symbols end on the DMRS symbol,
  // then every symbol of two-symbol windows ends on a pilot at RE 11
  task automatic test_pilot_end();
    latency_bound = 36;
    latency_windows(7, 3, 1'b0, 1);
    report_latency("dmrs_end_latency_cycles");
    clear_latency();
    pilot_style[0] = 2;
    latency_windows(7, 2, 1'b0, 0);
    report_latency("pilot_end_latency_cycles");
  endtask

  // accepted REs per 1,000 cycles over the windows after the first, one PRB in every symbol
  task automatic single_prb_rate(string figure, int pilot_type, int symbols, int windows, int marker, int expected);
    int rate;
    configure(0, settings(1, 0, pilot_type, 101, noise_term(2.0 * 24.0 * 24.0), 3, 20, 1'b1));
    for (int window = 0; window < windows; window++) begin
      if (window == 1) begin
        next_marker = marker;
      end
      if (window == windows - 1) begin
        next_marker = marker + 1;
      end
      send_round('{0}, symbols);
    end
    drain();
    if (!marker_cycle.exists(marker) || !marker_cycle.exists(marker + 1)) begin
      fail($sformatf("steady windows of %0d symbols not reached", symbols));
      return;
    end
    rate = int'((marker_count[marker + 1] - marker_count[marker]) * 1000 / (marker_cycle[marker + 1] - marker_cycle[marker]));
    $display("windows of %0d symbols, pilot type %0d: %0d REs in %0d cycles", symbols, pilot_type, marker_count[marker + 1] - marker_count[marker], marker_cycle[marker + 1] - marker_cycle[marker]);
    $display("FIGURE %s %0d", figure, rate);
    if (rate < expected - 2 || rate > expected + 2) begin
      fail($sformatf("%0d REs per 1,000 cycles with one PRB in windows of %0d symbols, expected %0d within 2", rate, symbols, expected));
    end
  endtask

  task automatic test_single_prb();
    allocation[0] = '{5};
    random_channels(5, 1, 260.0);
    noise_sigma[0] = 24.0;
    send_rows(allocation[0]);
    wait_serving();
    single_prb_rate("single_prb_re_per_kcycle", 0, 14, 4, 1, 125);
    single_prb_rate("single_prb_nr_re_per_kcycle", 1, 14, 4, 3, 125);
    single_prb_rate("single_symbol_re_per_kcycle", 1, 1, 40, 5, 125);

    // each symbol ends on a pilot, whose write the next set-up waits for
    pilot_style[0] = 3;
    pilot_position = 11;
    pilot_port = 0;
    single_prb_rate("single_symbol_pilot_re_per_kcycle", 1, 1, 40, 7, 125);
  endtask

  // worst latency of the groups sent since the last report, against latency_bound
  task automatic report_case(string label, string figure);
    $display("%s: worst %0d + k cycles over %0d groups, bound %0d + k", label, latency_max, latency_groups, latency_bound);
    $display("FIGURE %s %0d", figure, latency_max);
    if (latency_groups == 0) begin
      fail($sformatf("%s: no latency measured", label));
    end else if (latency_misses != 0) begin
      fail($sformatf("%s: %0d decision beats over %0d + k cycles, the worst at %0d + k", label, latency_misses, latency_bound, latency_max));
    end
    clear_latency();
  endtask

  // windows of one PRB, every symbol alike
  task automatic one_prb_windows(int prb, int symbols, int windows, int gap);
    carrier_symbols[0] = symbols;
    for (int s = 0; s < symbols * windows; s++) begin
      send_symbol(0, '{prb}, gap);
    end
    drain();
  endtask

  // one PRB in every symbol, each window right after the last
  task automatic test_pacing();
    string length;
    allocation[0] = '{515};
    random_channels(515, 1, 260.0);
    noise_sigma[0] = 24.0;
    send_rows(allocation[0]);
    wait_serving();
    measure_latency = 1'b1;
    configure(0, settings(1, 512, 0, 41, noise_term(2.0 * 24.0 * 24.0), 0, 20, 1'b1));

    // no pilots, one RE per eight cycles
    pilot_style[0] = 1;
    latency_bound = 36;
    for (int symbols = 1; symbols <= 4; symbols++) begin
      length = (symbols == 1) ? "one symbol" : $sformatf("%0d symbols", symbols);
      one_prb_windows(515, symbols, 6, 7);
      report_case($sformatf("windows of %s of one PRB at one RE per eight cycles", length), $sformatf("pacing_%0d_symbol_latency_cycles", symbols));
    end

    // port 0 pilot at RE 11 of every symbol
    pilot_style[0] = 3;
    pilot_position = 11;
    pilot_port = 0;
    one_prb_windows(515, 14, 4, 7);
    report_case("windows of 14 symbols of one PRB, each ending on a pilot, at one RE per eight cycles", "pacing_pilot_latency_cycles");

    // full rate
    pilot_style[0] = 1;
    latency_bound = 124;
    one_prb_windows(515, 1, 6, 0);
    report_case("one-symbol windows of one PRB at the full rate", "pacing_full_rate_latency_cycles");
  endtask

  // one pilot in a symbol of its own, the block idle before each window
  task automatic test_pilot_wait();
    int_queue_t types;
    int_queue_t offsets;
    int_queue_t positions;
    int_queue_t pair;
    string line;
    int worst;
    int misses;
    int rate;
    int expected;
    types = '{0, 0, 0, 1, 1, 1};
    offsets = '{0, 30, 100, 30, 100, 272};
    positions = '{0, 1, 5, 10, 11};
    pair = '{1000, 1001};
    allocation[0] = '{0, 30, 100, 272, 1000, 1001};
    for (int i = 0; i < allocation[0].size(); i++) begin
      random_channels(allocation[0][i], 1, 260.0);
    end
    noise_sigma[0] = 24.0;
    send_rows(allocation[0]);
    wait_serving();

    // every cell of pilot type, PRB and pilot position
    measure_latency = 1'b1;
    latency_bound = 36;
    pilot_style[0] = 3;
    pilot_port = 0;
    carrier_symbols[0] = 1;
    worst = -1000000;
    misses = 0;
    foreach (offsets[row]) begin
      if (row == 0 || types[row] != types[row - 1]) begin
        configure(0, settings(1, 0, types[row], 41, noise_term(2.0 * 24.0 * 24.0), 0, 20, 1'b1));
      end
      line = "";
      foreach (positions[column]) begin
        pilot_position = positions[column];
        send_symbol(0, '{offsets[row]}, 7);
        drain();
        if (latency_groups == 0) begin
          fail($sformatf("no latency measured at PRB %0d, pilot at RE %0d", offsets[row], pilot_position));
        end
        misses += (latency_misses != 0) ? 1 : 0;
        worst = (latency_max > worst) ? latency_max : worst;
        line = {line, $sformatf(" %0d", latency_max)};
        clear_latency();
      end
      $display("one pilot in a one-symbol window, %s at PRB %0d, pilot at RE 0, 1, 5, 10 and 11:%s + k cycles", (types[row] == 0) ? "LTE CRS" : "NR DMRS", offsets[row], line);
    end
    $display("one pilot in a one-symbol window: worst %0d + k cycles, bound %0d + k, %0d of %0d cases over", worst, latency_bound, misses, offsets.size() * positions.size());
    $display("FIGURE pilot_position_latency_cycles %0d", worst);
    if (misses != 0) begin
      fail($sformatf("one pilot in a one-symbol window: %0d cases over %0d + k cycles, the worst at %0d + k", misses, latency_bound, worst));
    end

    // pilots only, at the full rate, rate taken from symbol 2 to symbol 11
    measure_latency = 1'b0;
    pilot_style[0] = 4;
    configure(0, settings(1, 0, 1, 41, noise_term(2.0 * 24.0 * 24.0), 0, 20, 1'b1));
    carrier_symbols[0] = 4;
    for (int s = 0; s < 12; s++) begin
      if (s == 2) begin
        next_marker = 11;
      end
      if (s == 11) begin
        next_marker = 12;
      end
      send_symbol(0, pair, 0);
    end
    drain();
    if (!marker_cycle.exists(11) || !marker_cycle.exists(12)) begin
      fail("steady symbols of pilots not reached");
      return;
    end
    rate = int'((marker_count[12] - marker_count[11]) * 1000 / (marker_cycle[12] - marker_cycle[11]));
    expected = 125 * pair.size() / ((pair.size() + LANES - 1) / LANES);
    $display("NR DMRS pilots in every RE of PRBs 1000 and 1001 at the full rate: %0d REs in %0d cycles, %0d per 1,000 cycles, at least %0d", marker_count[12] - marker_count[11], marker_cycle[12] - marker_cycle[11], rate, expected);
    $display("FIGURE pilot_rate_re_per_kcycle %0d", rate);
    if (rate < expected) begin
      fail($sformatf("%0d REs per 1,000 cycles with a pilot in every RE, under %0d", rate, expected));
    end
  endtask

  // one PRB in every symbol, with every RE of the symbol before the window's
  // last a pilot (NR DMRS on both CDM groups), windows of 2, 3, 4, 6 and 14
  // symbols back to back, at PRB b + 5 and at PRB b
  task automatic pilot_symbol_windows(int gap, int bound, string label, string figure);
    int_queue_t lengths;
    int_queue_t prbs;
    int worst;
    int misses;
    int cases;
    string line;
    lengths = '{2, 3, 4, 6, 14};
    prbs = '{105, 100};
    allocation[0] = prbs;
    foreach (prbs[i]) begin
      random_channels(prbs[i], 1, 260.0);
    end
    noise_sigma[0] = 24.0;
    send_rows(allocation[0]);
    wait_serving();
    measure_latency = 1'b1;
    latency_bound = bound;
    pilot_style[0] = 5;
    worst = -1000000;
    misses = 0;
    cases = 0;
    foreach (prbs[row]) begin
      configure(0, settings(1, 100, 1, 41 + 300 * row, noise_term(2.0 * 24.0 * 24.0), row, 20, 1'b1));
      line = "";
      foreach (lengths[column]) begin
        one_prb_windows(prbs[row], lengths[column], 3, gap);
        if (latency_groups == 0) begin
          fail($sformatf("%s: no latency measured at PRB %0d in windows of %0d symbols", label, prbs[row], lengths[column]));
        end
        cases++;
        misses += (latency_misses != 0) ? 1 : 0;
        worst = (latency_max > worst) ? latency_max : worst;
        line = {line, $sformatf(" %0d", latency_max)};
        clear_latency();
      end
      $display("%s, PRB %0d of base 100, windows of 2, 3, 4, 6 and 14 symbols:%s + k cycles", label, prbs[row], line);
    end
    $display("%s: worst %0d + k cycles, bound %0d + k, %0d of %0d cases over", label, worst, bound, misses, cases);
    $display("FIGURE %s %0d", figure, worst);
    if (misses != 0) begin
      fail($sformatf("%s: %0d cases over %0d + k cycles, the worst at %0d + k", label, misses, bound, worst));
    end
  endtask

  task automatic test_pilot_symbol();
    pilot_symbol_windows(7, 36, "a symbol of pilots before the last, one RE per eight cycles", "pilot_symbol_latency_cycles");
  endtask

  task automatic test_pilot_symbol_full_rate();
    pilot_symbol_windows(0, 124, "a symbol of pilots before the last, the full rate", "pilot_symbol_full_rate_latency_cycles");
  endtask

  // a group whose last PRB is absent, closed by the next group's first PRB
  task automatic test_partial_close();
    allocation[0] = prb_range(40, 8);
    random_channels(40, 8, 260.0);
    noise_sigma[0] = 24.0;
    send_rows(allocation[0]);
    wait_serving();
    measure_latency = 1'b1;
    latency_bound = 36;
    pilot_style[0] = 1;
    configure(0, settings(4, 40, 0, 41, noise_term(2.0 * 24.0 * 24.0), 0, 20, 1'b1));

    carrier_symbols[0] = 1;
    send_symbol(0, '{40, 41, 44}, 7);
    drain();

    carrier_symbols[0] = 2;
    send_symbol(0, allocation[0], 7);
    send_symbol(0, '{40, 41, 44}, 7);
    drain();
    report_case("G = 4, PRBs 40, 41 and 44 in the last symbol at one RE per eight cycles", "partial_close_latency_cycles");
  endtask

  task automatic reset_main_setup();
    configure(0, settings(4, 0, 0, 101, noise_term(2.0 * 24.0 * 24.0), 3, 20, 1'b1));
    configure(1, settings(2, 200, 1, 502, noise_term(2.0 * 30.0 * 30.0), 0, 10, 1'b1));
  endtask

  task automatic test_reset_main();
    int start;
    int waited;
    int packet_base;
    two_carriers(0, 200, 8, 4, 2);
    send_round('{0, 1}, 4);
    drain();

    // mid-window reset, with a serving packet cut
    start = int'(re_accepted);
    send_round('{0, 1}, 6);
    while (re_accepted < start + 150) begin
      @(posedge clk);
    end
    packet_base = serving_beats_accepted;
    send_packet(3, random_row(), 4, 6);
    while (serving_beats_accepted == packet_base) begin
      @(posedge srv_clk);
    end
    main_reset(30);
    reset_main_setup();
    main_release();
    send_rows(allocation[0]);
    send_rows(allocation[1]);
    wait_serving();
    send_round('{0, 1}, 4);
    drain();

    // reset with decisions held at the port
    dec_mode = READY_NEVER;
    send_round('{0, 1}, 3);
    waited = 0;
    while (dec_tvalid !== 1'b1 && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(20);
    if (dec_tvalid !== 1'b1) begin
      fail("no decision waiting before the reset");
    end
    main_reset(10);
    dec_mode = READY_ALWAYS;
    reset_main_setup();
    main_release();
    send_rows(allocation[0]);
    send_rows(allocation[1]);
    wait_serving();
    send_round('{0, 1}, 4);
    drain();

    // reset after a pilot RE. The next window has no pilots, so every channel must
    // read back as cleared, and its first RE is a data RE.
    pilot_style[0] = 2;
    send_round('{0}, 2);
    drain();
    main_reset(10);
    reset_main_setup();
    main_release();
    pilot_style[0] = 1;
    send_rows(allocation[0]);
    wait_serving();
    send_round('{0}, 2);
    drain();
  endtask

  task automatic test_reset_srv();
    logic [191:0] row;
    int start;
    allocation[0] = prb_range(0, 8);
    random_channels(0, 8, 260.0);
    noise_sigma[0] = 24.0;
    send_rows(allocation[0]);
    wait_serving();
    configure(0, settings(2, 0, 0, 33, noise_term(2.0 * 24.0 * 24.0), 1, 20, 1'b1));
    send_round('{0}, 4);
    drain();

    // serving reset during RE traffic, with a packet cut after two beats
    start = int'(re_accepted);
    send_round('{0}, 6);
    while (re_accepted < start + 100) begin
      @(posedge clk);
    end
    row = random_row();
    send_packet(5, row, 4, 0, 0, 1);
    while (serving_queue.size() != 0 || serving_busy) begin
      @(posedge srv_clk);
    end
    repeat (4) @(posedge srv_clk);
    serving_reset(10);
    send_packet(5, row, 4, 0, 2, 3);
    serving_release();

    // malformed packets are dropped whole
    send_packet(6, random_row(), 3);
    send_packet(7, random_row(), 5);
    wait_serving();
    drain();

    // full packets again, every row checked through the decisions
    send_rows(allocation[0]);
    wait_serving();
    send_round('{0}, 4);
    drain();

    // a serving reset with no packet open
    serving_reset(6);
    serving_release();
    send_rows(allocation[0]);
    wait_serving();
    send_round('{0}, 3);
    drain();
  endtask

  task automatic test_backpressure();
    re_gap_percent = 30;
    serving_gap_percent = 40;
    dec_mode = READY_RANDOM;
    dec_percent = 35;
    data_style[1] = UNIFORM;
    allocation[0] = prb_range(0, 6);
    allocation[1] = prb_range(300, 6);
    random_channels(0, 6, 260.0);
    random_channels(300, 6, 260.0);
    noise_sigma[0] = 24.0;
    noise_sigma[1] = 30.0;
    send_rows(allocation[0]);
    send_rows(allocation[1]);
    wait_serving();
    for (int round = 0; round < 3; round++) begin
      configure(0, settings(random.range(1, 6), 0, 0, 101 + round, noise_term(2.0 * 24.0 * 24.0), 3, 20, 1'b1));
      configure(1, settings(random.range(1, 6), 300, 1, 502, noise_term(2.0 * 30.0 * 30.0), 0, 10, 1'b1));
      carrier_symbols[0] = 4;
      carrier_symbols[1] = 4;
      for (int w = 0; w < 4; w++) begin
        send_symbol(0, random_subset(prb_range(0, 6), 75));
        send_symbol(1, random_subset(prb_range(300, 6), 75));
      end
      drain();
      send_rows(random_subset(prb_range(0, 6), 50));
      send_rows(random_subset(prb_range(300, 6), 50));
      wait_serving();
    end
  endtask

  task automatic test_config_in_window();
    carrier_settings_t change;
    allocation[0] = prb_range(0, 8);
    allocation[1] = prb_range(100, 6);
    allocation[2] = prb_range(600, 4);
    allocation[3] = prb_range(400, 4);
    random_channels(0, 8, 260.0);
    random_channels(100, 6, 260.0);
    random_channels(600, 4, 260.0);
    random_channels(400, 4, 260.0);
    for (int c = 0; c < 4; c++) begin
      noise_sigma[c] = 26.0;
      send_rows(allocation[c]);
      carrier_symbols[c] = 5;
    end
    wait_serving();
    configure(0, settings(4, 0, 0, 11, noise_term(2.0 * 26.0 * 26.0), 2, 20, 1'b1));
    configure(1, settings(3, 100, 1, 12, noise_term(2.0 * 26.0 * 26.0), 5, 10, 1'b1));
    configure(3, settings(2, 400, 0, 14, noise_term(2.0 * 26.0 * 26.0), 0, 20, 1'b0));

    // carrier 2 is never configured, carrier 3 is disabled
    for (int w = 0; w < 5; w++) begin
      if (w == 3) begin
        change = settings(5, 98, 1, 22, 40, 7, 10, 1'b1);
        send_symbol(0, allocation[0], 0, 30, settings_item(1, change));
        note_settings(1, change);
      end else begin
        send_symbol(0, allocation[0]);
      end
      if (w == 2) begin
        configure(0, settings(2, 0, 0, 21, 3, 9, 20, 1'b1));
      end
      send_symbol(1, allocation[1]);
      send_symbol(2, allocation[2]);
      send_symbol(3, allocation[3]);
    end

    // changes in force, carrier 3 enabled for the next window
    for (int w = 0; w < 5; w++) begin
      send_symbol(0, allocation[0]);
      if (w == 1) begin
        configure(3, settings(2, 400, 0, 14, noise_term(2.0 * 26.0 * 26.0), 0, 20, 1'b1));
      end
      send_symbol(1, allocation[1]);
      if (w == 3) begin
        change = settings(8, 0, 1, 31, noise_term(2.0 * 26.0 * 26.0), 4, 10, 1'b1);
        send_symbol(3, allocation[3], 0, 17, settings_item(0, change));
        note_settings(0, change);
      end else begin
        send_symbol(3, allocation[3]);
      end
      send_symbol(2, allocation[2]);
    end

    // third window with every change in force
    send_round('{0, 1, 2, 3}, 5);
    drain();
  endtask

  task automatic test_partial();
    int_queue_t early;
    int_queue_t middle;
    int_queue_t final_symbol;
    random_channels(10, 20, 260.0);
    random_channels(300, 7, 260.0);
    noise_sigma[0] = 24.0;
    noise_sigma[1] = 30.0;
    send_rows(prb_range(10, 20));
    send_rows(prb_range(300, 7));
    wait_serving();
    configure(0, settings(4, 10, 0, 5, noise_term(2.0 * 24.0 * 24.0), 0, 20, 1'b1));
    configure(1, settings(5, 300, 1, 6, noise_term(2.0 * 30.0 * 30.0), 0, 10, 1'b1));
    carrier_symbols[0] = 6;
    carrier_symbols[1] = 3;

    // full allocation, partial last group on carrier 1
    for (int w = 0; w < 6; w++) begin
      send_symbol(0, prb_range(10, 20));
      if (w < 3) begin
        send_symbol(1, prb_range(300, 7));
      end
    end

    // PRBs absent from the first symbols, partial allocation in the last
    early = '{10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 24, 25, 26, 27, 28, 29};
    middle = '{10, 11, 13, 17, 18, 19, 20, 21, 22, 23, 24, 25, 26, 27, 28, 29};
    final_symbol = '{10, 11, 13, 17, 18, 19, 20, 25, 28, 29};
    for (int w = 0; w < 6; w++) begin
      if (w < 3) begin
        send_symbol(0, early);
      end else if (w < 5) begin
        send_symbol(0, middle);
      end else begin
        send_symbol(0, final_symbol);
      end
      if (w == 1) begin
        send_symbol(1, '{302, 303, 305});
      end else if (w >= 2 && w < 4) begin
        send_symbol(1, prb_range(300, 7));
      end
    end

    // random allocations
    for (int round = 0; round < 2; round++) begin
      for (int w = 0; w < 6; w++) begin
        send_symbol(0, random_subset(prb_range(10, 20), 60));
        if (w < 3) begin
          send_symbol(1, random_subset(prb_range(300, 7), 60));
        end
      end
    end
    drain();

    // slow last symbol, so that each open group is closed by the next entry after its row is in
    for (int w = 0; w < 5; w++) begin
      send_symbol(0, '{10, 12, 17, 19, 22});
    end
    send_symbol(0, '{10, 12, 17, 19, 22}, 10);
    drain();
  endtask

  // full-scale serving row that a pilot's opposite layers cancel and a data RE's
  // lowest levels turn into a large y'
  function automatic logic [191:0] coherent_row();
    logic [191:0] row;
    for (int i = 0; i < 8; i++) begin
      row[24 * i +: 12] = 12'sd2047;
      row[24 * i + 12 +: 12] = -12'sd2048;
    end
    return row;
  endfunction

  task automatic test_saturation();
    full_scale_rows = 1'b1;
    for (int c = 0; c < 4; c++) begin
      data_style[c] = FULL_SCALE;
    end
    allocation[0] = prb_range(0, 16);
    allocation[1] = prb_range(500, 4);
    allocation[2] = prb_range(700, 8);
    send_rows(allocation[0]);
    send_rows(allocation[1]);
    send_rows(allocation[2]);
    wait_serving();
    configure(0, settings(16, 0, 0, 1000, 65535, 0, 20, 1'b1));
    configure(1, settings(1, 500, 1, 65535, 0, 254, 255, 1'b1));
    configure(2, settings(4, 700, 0, 3, 1500, 19, 20, 1'b1));
    send_round('{0, 1, 2}, 8);
    send_round('{0, 1, 2}, 8);
    drain();

    // sums driven to the negative limit by a coherent full-scale interferer
    data_style[3] = COHERENT;
    pilot_style[3] = 2;
    noise_sigma[3] = 0.0;
    allocation[3] = prb_range(900, 4);
    for (int p = 900; p < 904; p++) begin
      send_packet(p, coherent_row());
      for (int a = 0; a < 4; a++) begin
        for (int q = 0; q < 2; q++) begin
          channel[p][a][q][0] = 2047.0;
          channel[p][a][q][1] = 0.0;
        end
      end
    end
    wait_serving();
    configure(3, settings(4, 900, 0, 8, 0, 0, 20, 1'b1));
    send_round('{3}, 16);
    send_round('{3}, 16);
    drain();

    // sums driven to the positive limit by the penalties of a long window on a zero channel
    data_style[0] = PHYSICAL;
    pilot_style[0] = 1;
    allocation[0] = '{1000};
    configure(0, settings(1, 1000, 0, 5, 65535, 0, 20, 1'b1));
    send_round('{0}, 90);
    drain();
  endtask

  task automatic test_detection();
    allocation[0] = prb_range(4, 8);
    allocation[1] = prb_range(40, 8);
    random_channels(4, 8, 300.0);
    random_channels(40, 4, 300.0);
    for (int p = 44; p < 48; p++) begin
      for (int a = 0; a < 4; a++) begin
        for (int q = 0; q < 2; q++) begin
          channel[p][a][q][0] = 0.0;
          channel[p][a][q][1] = 0.0;
        end
      end
    end
    noise_sigma[0] = 48.0;
    noise_sigma[1] = 48.0;

    // rank one QPSK with each precoder, and noise alone
    for (int g = 0; g < 4; g++) begin
      fixed_hypothesis[0][g] = 1 + 4 * g;
    end
    fixed_hypothesis[1][0] = 5;
    fixed_hypothesis[1][1] = 0;
    check_truth[0] = 1'b1;
    check_truth[1] = 1'b1;
    truth_from_window = 2;
    channel_tolerance = 150;
    send_rows(allocation[0]);
    send_rows(allocation[1]);
    wait_serving();
    configure(0, settings(2, 4, 0, 301, noise_term(2.0 * 48.0 * 48.0), 6, 20, 1'b1));
    configure(1, settings(4, 40, 1, 777, noise_term(2.0 * 48.0 * 48.0), 2, 10, 1'b1));
    for (int round = 0; round < 3; round++) begin
      send_round('{0, 1}, 14);
    end
    drain();

    // strong rank-two 64QAM interferer on PRB 63. Its row ends in the top quarter of the
    // 24-bit range after a long window without pilots, and is added to that of PRB 62,
    // which is present in the last symbol alone.
    allocation[2] = '{63};
    random_channels(63, 1, 2400.0);
    noise_sigma[2] = 4.0;
    fixed_hypothesis[2][0] = 23;
    check_truth[2] = 1'b1;
    channel_tolerance = -1;
    configure(2, settings(2, 62, 0, 55, 2000, 1, 20, 1'b1));
    send_round('{2}, 14);
    pilot_style[2] = 1;
    carrier_symbols[2] = 170;
    for (int w = 0; w < 169; w++) begin
      send_symbol(2, '{63});
    end
    send_symbol(2, '{62, 63});
    drain();
    if (truth_checked < 34) begin
      fail($sformatf("only %0d decisions checked against the transmitted hypothesis", truth_checked));
    end
  endtask

  task automatic test_ordering();
    allocation[0] = prb_range(0, 16);
    random_channels(0, 16, 260.0);
    random_channels(40, 2, 260.0);
    random_channels(200, 4, 260.0);
    noise_sigma[0] = 24.0;
    noise_sigma[1] = 24.0;
    send_rows(prb_range(0, 16));
    send_rows('{40, 41, 200, 201, 202, 203});
    wait_serving();
    configure(0, settings(8, 0, 0, 9, noise_term(2.0 * 24.0 * 24.0), 0, 20, 1'b1));
    carrier_symbols[0] = 2;

    // lanes finish PRBs out of stream order
    for (int round = 0; round < 2; round++) begin
      send_symbol(0, '{3, 7, 8});
      send_symbol(0, '{3, 7, 8});
    end
    drain();

    // slow decision port while the next window's pilots arrive
    dec_mode = READY_PULSE;
    dec_period = 40;
    for (int round = 0; round < 2; round++) begin
      send_symbol(0, prb_range(0, 16));
      send_symbol(0, prb_range(0, 16));
    end
    drain();
    dec_mode = READY_ALWAYS;

    // RE 11 a pilot, the next symbol at once
    pilot_style[0] = 2;
    carrier_symbols[0] = 4;
    for (int w = 0; w < 8; w++) begin
      send_symbol(0, '{5});
    end
    drain();
    pilot_style[0] = 0;

    // a PRB away for 256 windows keeps no old sums
    configure(0, settings(8, 0, 0, 9, 2 * noise_term(2.0 * 24.0 * 24.0), 0, 20, 1'b1));
    configure(1, settings(1, 200, 1, 4, noise_term(2.0 * 24.0 * 24.0), 0, 10, 1'b1));
    pilot_style[1] = 1;
    carrier_symbols[0] = 2;
    carrier_symbols[1] = 1;
    fixed_hypothesis[0][5] = 3;
    send_symbol(0, '{40, 41});
    send_symbol(0, '{41});
    for (int w = 0; w < 255; w++) begin
      send_symbol(1, '{200 + w % 4});
    end
    fixed_hypothesis[0][5] = 0;
    check_truth[0] = 1'b1;
    truth_from_window = 0;
    send_symbol(0, '{41});
    send_symbol(0, '{40, 41});
    drain();

    // decision port held until the beat buffer, the lanes and the close order are full
    check_truth[0] = 1'b0;
    dec_mode = READY_NEVER;
    for (int w = 0; w < 40; w++) begin
      send_symbol(1, '{200 + w % 4});
    end
    wait_cycles(3000);
    if (re_queue.size() == 0) begin
      fail("the RE stream did not stall behind the held decision port");
    end
    dec_mode = READY_ALWAYS;
    drain();
  endtask

  // bench settings that a test may change, and random sources seeded from the run
  function automatic void defaults();
    random = new(longint'(seed));
    timing_random = new(longint'(seed) + 1000);
    junk = new(longint'(seed) + 2000);
    for (int c = 0; c < 4; c++) begin
      pilot_style[c] = 0;
      check_truth[c] = 1'b0;
      noise_sigma[c] = 24.0;
      data_style[c] = PHYSICAL;
      carrier_symbols[c] = 0;
      carrier_slot[c] = 0;
      pending_settings[c] = settings(1, 0, 0, 0, 0, 0, 1, 1'b0);
      active_settings[c] = pending_settings[c];
      fixed_hypothesis[c].delete();
      allocation[c].delete();
    end
    pilot_position = 11;
    pilot_port = 0;
    re_gap_percent = 0;
    serving_gap_percent = 0;
    serving_range = 120;
    full_scale_rows = 1'b0;
    dec_mode = READY_ALWAYS;
    dec_percent = 100;
    dec_period = 1;
    truth_from_window = 2;
    channel_tolerance = -1;
    measure_latency = 1'b0;
    latency_bound = 36;
    clear_latency();
    random_channels(0, 1024, 0.0);
    clear_generator();
  endfunction

  // Each test runs in a process of its own, started by run_test through the
  // event test_start. One process that called every test would be compiled
  // by the simulator into a single routine of some 170,000 lines of C++,
  // the longest part of the bench's build; a process per test keeps each
  // routine to the size of one test.
  event test_start;
  string active_test;
  bit test_done;

  `define NAICS_TEST_PROCESS(NAME) \
    initial forever begin \
      @(test_start); \
      if (active_test == `"NAME`") begin \
        test_``NAME(); \
        test_done = 1'b1; \
      end \
    end

  `NAICS_TEST_PROCESS(workload)
  `NAICS_TEST_PROCESS(latency)
  `NAICS_TEST_PROCESS(full_rate)
  `NAICS_TEST_PROCESS(reset_main)
  `NAICS_TEST_PROCESS(reset_srv)
  `NAICS_TEST_PROCESS(backpressure)
  `NAICS_TEST_PROCESS(config_in_window)
  `NAICS_TEST_PROCESS(partial)
  `NAICS_TEST_PROCESS(saturation)
  `NAICS_TEST_PROCESS(detection)
  `NAICS_TEST_PROCESS(ordering)
  `NAICS_TEST_PROCESS(pilot_end)
  `NAICS_TEST_PROCESS(single_prb)
  `NAICS_TEST_PROCESS(pacing)
  `NAICS_TEST_PROCESS(pilot_wait)
  `NAICS_TEST_PROCESS(partial_close)
  `NAICS_TEST_PROCESS(pilot_symbol)
  `NAICS_TEST_PROCESS(pilot_symbol_full_rate)

  `undef NAICS_TEST_PROCESS

  task automatic run_test(string name);
    case (name)
      "workload",
      "latency",
      "full_rate",
      "reset_main",
      "reset_srv",
      "backpressure",
      "config_in_window",
      "partial",
      "saturation",
      "detection",
      "ordering",
      "pilot_end",
      "single_prb",
      "pacing",
      "pilot_wait",
      "partial_close",
      "pilot_symbol",
      "pilot_symbol_full_rate": begin
        active_test = name;
        test_done = 1'b0;
        -> test_start;
        wait (test_done);
      end
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // +test=a,b runs the tests in turn, with a main reset between them
  initial begin
    string names[$];
    int start;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end
    model = new();
    for (int h = 0; h < 25; h++) begin
      hypothesis_count[h] = 0;
    end
    defaults();
    $display("test %s, seed %0d, clock period %0d ps, %0d lanes", test_name, seed, period_ps, LANES);
    startup();
    foreach (names[i]) begin
      if (i > 0) begin
        drain();
        main_reset(10);
        defaults();
        main_release();
      end
      run_test(names[i]);
    end
    finish_bench();
  end

endmodule
