// Segura-DFE top-level testbench

`timescale 1ns/1ps

module dfe_tb;
  import dfe_model_pkg::*;

  localparam int CHANNELS = 16;
  localparam int ENGINES = 4;
  localparam int CONTEXTS = 16;
  localparam real FE_PERIOD = 9.7656;
  localparam real REG_PERIOD = 20.0;
  localparam real RESET_NS = 200.0;
  localparam real RETIRE_LIMIT_NS = 10000.0;

  // sample spacing in tenths of a clk_fe cycle: the nominal channel rate, four and five times it
  localparam int SPACING_NOMINAL = 100;
  localparam int SPACING_FAST = 25;
  localparam int SPACING_FLOOD = 20;

  // samples between a channel's newest and the start of a burst offered on it
  localparam int START_LEAD = 8;
  localparam int SEED_RESET_FIRST = 8;
  localparam int SEED_RESET_LAST = 35;

  // arrival bound: over any n consecutive clk_fe cycles at most n + 6 samples address one buffer
  localparam int BOUND_EXCESS = 6;

  // reset latencies of the interface specification, section Resets
  localparam int FE_RESET_READY_EDGE = 4;
  localparam int CORE_RESET_ACK_EDGE = 3;
  localparam int CORE_RELEASE_ACK_EDGES = 2;
  // The slicer may idle 36 cycles between bursts. At the port the merge's round robin can hold a symbol up to
  // one cycle for each other engine, so consecutive symbols of an engine may be P + 36 + 3 cycles apart.
  localparam int GAP_LIMIT = P + 36 + ENGINES - 1;

  // longest slice, and the words that the sequencer keeps behind its read point in an open burst
  localparam int S_MAX = dfe_pkg::S_MAX;
  localparam int KEEP = 2 * D + 22;
  // unread samples that one channel's region holds beside KEEP and the staging margin (design
  // specification, Buffer budget)
  localparam int UNREAD_BUDGET = 128 - KEEP - 8;

  // sym_ready hold that the load of the sustained workload must survive without a drop (interface
  // specification, Holding sym_ready low)
  localparam real STALL_SAFE_NS = 3000.0;
  // sym_ready hold allowed at the full nominal load (same section)
  localparam real STALL_FULL_LOAD_NS = 1000.0;

  // burst lengths of the budget_worst run
  localparam int WORST_MIN_LENGTH = 150;
  localparam int WORST_MAX_LENGTH = 450;

  // register map
  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_CTRL = 10'h001;
  localparam logic [9:0] REG_STATUS = 10'h002;
  localparam logic [9:0] REG_STATUS_CLR = 10'h003;
  localparam logic [9:0] REG_MEM_SEL = 10'h004;
  localparam logic [9:0] REG_DROP = 10'h010;
  localparam logic [9:0] REG_REJECT = 10'h020;
  localparam logic [9:0] REG_ABORTED = 10'h026;
  localparam logic [9:0] REG_ACCEPTED = 10'h027;
  localparam logic [9:0] REG_POSITION = 10'h030;
  localparam logic [9:0] REG_WINDOW = 10'h200;
  localparam logic [31:0] ID_VALUE = 32'h5DFE_0100;
  localparam int SELECT_INGRESS = 8;
  localparam int SELECT_CONTEXT = 9;

  // descriptor outcomes, in register order from REJ_MALFORMED
  typedef enum int {
    MALFORMED = 0,
    SHORT = 1,
    BUSY = 2,
    LATE = 3,
    OVERLAP = 4,
    FULL = 5,
    ACCEPT = 6
  } outcome_t;

  typedef enum int {
    STYLE_SIGNAL,
    STYLE_CONSTANT
  } style_t;

  // One descriptor and, when accepted, its expected symbols
  class burst_t;
    int channel;
    int slot;
    int engine;
    int length;
    int modulation;
    int mu_f;
    int mu_b;
    int kg;
    int kp;
    int ki;
    int preamble;
    int reserved;
    bit seeded;
    int start;
    outcome_t outcome;
    bit sent;
    bit loose;
    bit computed;
    bit known;
    int delivered;
    int mismatches;
    bit done;
    bit ended_last;
    real done_time;
    int seed_i[TAPS];
    int seed_q[TAPS];
    int z_i[$];
    int z_q[$];

    // set every field, since a random start also fills the bench's own variables
    function new();
      channel = 0;
      slot = 0;
      engine = 0;
      length = 0;
      modulation = 0;
      mu_f = 0;
      mu_b = 0;
      kg = 0;
      kp = 0;
      ki = 0;
      preamble = 0;
      reserved = 0;
      seeded = 1'b0;
      start = 0;
      outcome = ACCEPT;
      sent = 1'b0;
      loose = 1'b0;
      computed = 1'b0;
      known = 1'b0;
      delivered = 0;
      mismatches = 0;
      done = 1'b0;
      ended_last = 1'b0;
      done_time = 0.0;
      foreach (seed_i[k]) begin
        seed_i[k] = 0;
        seed_q[k] = 0;
      end
    endfunction
  endclass

  // Flags and counters shared between the bench processes. They sit in an object so that no process keeps
  // a stale copy of a value that another process changed while it waited.
  class bench_state;
    int errors;
    int shown;
    bit finished;
    int symbols;
    int checked;
    int unchecked;
    real last_symbol_time;
    bit traffic_on;
    bit stats_on;
    int sym_ready_mode;
    bit fe_junk;
    bit fe_quiet;
    bit pattern_on;
    int pattern_run;
    bit reg_busy;
    bit reg_now;
    bit ack_seen;
    bit fe_manual;
    int aborted_min;
    int aborted_max;
    real watchdog_ns;
    real taper_ns;
    int mem_select;
    bit judging;
    bit bound_free;
    int bound_peak;
    int rotation_left;
    int rotation[$];
    bit bunch_on;
    bit bunch_all;
    bit slice_watch;
    // clk_reg edge at which reg_ack last rose, and the time at which reg_req last rose
    real ack_rise_time;
    real request_rise_time;

    function new();
      errors = 0;
      shown = 0;
      finished = 1'b0;
      symbols = 0;
      checked = 0;
      unchecked = 0;
      last_symbol_time = 0.0;
      traffic_on = 1'b0;
      stats_on = 1'b0;
      sym_ready_mode = 0;
      fe_junk = 1'b0;
      fe_quiet = 1'b0;
      pattern_on = 1'b0;
      pattern_run = 0;
      reg_busy = 1'b0;
      reg_now = 1'b0;
      ack_seen = 1'b0;
      fe_manual = 1'b0;
      aborted_min = 0;
      aborted_max = 0;
      watchdog_ns = 0.0;
      taper_ns = 0.0;
      mem_select = -1;
      judging = 1'b0;
      bound_free = 1'b0;
      bound_peak = 0;
      rotation_left = 0;
      bunch_on = 1'b0;
      bunch_all = 1'b0;
      slice_watch = 1'b0;
      ack_rise_time = -1.0;
      request_rise_time = -1.0;
    endfunction
  endclass

  // ports
  logic clk_core;
  logic clk_fe;
  logic clk_reg;
  // The resets fall at time 0, before any clock runs, so that every asynchronous clear acts from the start
  // whatever state the block starts in.
  logic rst_core_n = 1'b1;
  logic rst_fe_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic smp_valid;
  logic [47:0] smp_data;
  logic dsc_valid;
  logic [63:0] dsc_data;
  logic dsc_ready;
  logic sym_valid;
  logic [31:0] sym_data;
  logic sym_ready;
  logic reg_req;
  logic reg_write;
  logic [9:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic reg_ack;

  dfe_top dut (
    .clk_core(clk_core),
    .clk_fe(clk_fe),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_fe_n(rst_fe_n),
    .rst_reg_n(rst_reg_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .dsc_valid(dsc_valid),
    .dsc_data(dsc_data),
    .dsc_ready(dsc_ready),
    .sym_valid(sym_valid),
    .sym_data(sym_data),
    .sym_ready(sym_ready),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack)
  );

  bench_state run = new();
  string test_name = "workload";
  int seed = 1;
  real core_period = 7.30;

  // sample source
  bit channel_on[CHANNELS];
  bit channel_hold[CHANNELS];
  style_t style[CHANNELS];
  int constant_i[CHANNELS];
  int constant_q[CHANNELS];
  int serial[CHANNELS];
  int base[CHANNELS];
  real arrival[CHANNELS][$];
  longint fe_cycle[1];
  longint next_due[CHANNELS];
  int spacing[CHANNELS];
  int ready_list[$];
  bit marker_due[CHANNELS];
  int bound_level[CHANNELS / 2];

  // reset and clock edges seen by the port monitors (core, fe, reg)
  real fall_time[3];
  real rise_time[3];
  real last_edge[3] = '{0.0, 0.0, 0.0};

  // descriptors, bursts and contexts
  burst_t dsc_queue[$];
  burst_t dsc_current[1];
  burst_t pending[CHANNELS][$];
  int next_start[CHANNELS];
  real last_done[CHANNELS];
  real channel_symbol_time[CHANNELS];
  dfe_engine_model engine_model[ENGINES];
  ingress_model ingress[CHANNELS];
  int expect_count[7];
  int jobs[1];

  // port-side statistics
  int retired[CHANNELS];
  real engine_last_time[ENGINES];
  int engine_symbols[ENGINES];
  int engine_gaps_checked[ENGINES];
  real engine_max_gap[ENGINES];
  int engine_over_slicer[ENGINES];
  int peak_held[CHANNELS];
  real ready_margin_ns[1];
  real window_ns[2];
  int retired_in_time[1];
  real retire_max_ns[1];

  // runs of consecutive symbols of one burst on an engine, seen at the port
  class slice_record;
    int engine;
    int channel;
    int burst_start;
    int start;
    int length;
    real first_ns;
    real last_ns;
    real gap_cycles;

    function new();
      engine = 0;
      channel = 0;
      burst_start = 0;
      start = 0;
      length = 0;
      first_ns = 0.0;
      last_ns = 0.0;
      gap_cycles = -1.0;
    endfunction
  endclass

  slice_record open_slice[ENGINES];
  slice_record slices[$];
  burst_t open_slice_burst[ENGINES];

  // figures of the budget_worst run, kept here so that its report can be printed from any process
  int worst_peak_low[4];
  int worst_peak_high[4];
  int worst_peak_exact[4];
  real worst_peak_ns[4];
  int worst_drops[4];
  real worst_hold_ns[2];
  real worst_drop_ns;
  real worst_settled_ns;
  real worst_offered_ns;
  bit worst_reported;
  bit worst_stop;

  // figures of the budget_sixteen run: the observed engine's four channels, and the drops of all sixteen
  int sixteen_engine;
  int sixteen_peak_low[4];
  int sixteen_peak_high[4];
  int sixteen_peak_exact[4];
  real sixteen_peak_ns[4];
  real sixteen_read_gap_ns[4];
  int sixteen_reads[4];
  int sixteen_drops[CHANNELS];
  real sixteen_settled_ns;
  real sixteen_offered_ns;
  bit sixteen_reported;
  bit sixteen_stop;

  // figures of the hold_sustained run: every channel's unread samples, the holds and the drops
  int hold_peak_low[CHANNELS];
  int hold_peak_high[CHANNELS];
  real hold_peak_ns[CHANNELS];
  int hold_reads[CHANNELS];
  int hold_drops[CHANNELS];
  real hold_length_ns;
  int hold_count;
  int hold_aborted;
  real hold_drop_ns;
  int hold_drop_hold;
  bit hold_reported;
  bit hold_stop;

  // misses of the drop_range run, reported at its end
  string drop_misses[$];


  // Bench procedures, kept in a class so that the simulator compiles each once
  class bench_procedures;

    // Report a failed check
    function void fail(input string message);
      run.errors++;
      if (run.shown < 100) begin
        run.shown++;
        $display("BENCH FAIL: at %0.1f ns: %s", $realtime, message);
      end
    endfunction


    function void check(input bit condition, input string message);
      if (!condition)
        fail(message);
    endfunction


    // Mix three words into a pseudo-random word
    function logic [31:0] mix(input int a, input int b, input int c);
      logic [31:0] h;
      h = 32'h9E37_79B9 ^ (a * 32'h85EB_CA6B) ^ (b * 32'hC2B2_AE35) ^ (c * 32'h27D4_EB2F) ^ (seed * 32'h1656_67B1);
      h = h ^ (h >> 15);
      h = h * 32'h2C1B_3C6D;
      h = h ^ (h >> 12);
      h = h * 32'h297A_2D39;
      h = h ^ (h >> 15);
      return h;
    endfunction


    function int symbol_level(input int channel, input int index, input int part);
      logic [31:0] h;
      h = mix(channel, index, part);
      case (h[1:0])
        2'd0: return -3;
        2'd1: return -1;
        2'd2: return 1;
        default: return 3;
      endcase
    endfunction


    // Sample at bench serial s of a channel: a 16-QAM stream at T/2 with an echo and noise
    function int sample_part(input int channel, input int s, input int part);
      int m;
      int value;
      logic [31:0] h;
      if (style[channel] == STYLE_CONSTANT)
        return (part == 0) ? constant_i[channel] : constant_q[channel];
      m = s >> 1;
      h = mix(channel + 16 * part, s, 7);
      if ((s & 1) == 0)
        value = 64 * symbol_level(channel, m, part) + 12 * symbol_level(channel, m - 1, part);
      else
        value = 32 * (symbol_level(channel, m, part) + symbol_level(channel, m + 1, part));
      return value + int'(h[3:0]) - 8;
    endfunction


    function logic [23:0] lane_word(input int channel, input int s);
      return {4'(channel), 10'(sample_part(channel, s, 0)), 10'(sample_part(channel, s, 1))};
    endfunction


    // Every running channel is due once per ten clk_fe cycles, and due samples leave in pairs
    task drive_samples();
      int lane_channel[2];
      int pair_count;
      longint cycle;
      cycle = fe_cycle[0];
      pair_count = 0;

      // send ignored traffic while the front end is held in reset
      if (run.fe_junk) begin
        logic [31:0] h;
        logic [31:0] g;
        h = mix(int'(cycle), 11, 13);
        g = mix(int'(cycle), 12, 14);
        smp_valid = h[0];
        smp_data = {h[23:0], g[23:0]};
        return;
      end
      if (run.fe_quiet) begin
        smp_valid = 1'b0;
        return;
      end

      // queue the channels that are due
      for (int c = 0; c < CHANNELS; c++) begin
        while (channel_on[c] && !channel_hold[c] && !(run.pattern_on && c < 2)
               && !(run.bunch_on && c < 4) && !run.bunch_all && 10 * cycle >= next_due[c]) begin
          ready_list.push_back(c);
          next_due[c] += spacing[c];
        end
      end

      // channels 0 and 1 take both lanes to buffer 0 for pattern_run cycles in every hundred, the first half
      // for channel 0, and a pair of one sample each four times more, so that six cycles give each channel
      // its average rate with n + 6 samples in the six
      if (run.pattern_on && (cycle % 100) < run.pattern_run) begin
        lane_channel[0] = ((cycle % 100) < run.pattern_run / 2) ? 0 : 1;
        lane_channel[1] = lane_channel[0];
        pair_count = 2;
      end
      else if (run.pattern_on && (cycle % 20) == 10 && (cycle % 100) > 20) begin
        lane_channel[0] = 0;
        lane_channel[1] = 1;
        pair_count = 2;
      end
      // Channels 0 to 3 send their ten samples of every hundred cycles in one bunch, so that buffers 0 and 1
      // each take 20 samples in 14 cycles, at n + 6 from the bunch's first cycle on
      else if (run.bunch_on && (cycle % 100) < 20) begin
        int phase;
        phase = int'(cycle % 100);
        if (phase < 6) begin
          lane_channel[0] = 0;
          lane_channel[1] = 1;
        end
        else if (phase < 14) begin
          lane_channel[0] = phase % 2;
          lane_channel[1] = 2 + phase % 2;
        end
        else begin
          lane_channel[0] = 2;
          lane_channel[1] = 3;
        end
        pair_count = 2;
      end
      // Every engine's channels send their bunch in turn, engine e in cycles 20e to 20e + 19 of every hundred,
      // each bunch as above on buffers 2e and 2e + 1
      else if (run.bunch_all && (cycle % 100) < 80) begin
        int phase;
        int first;
        phase = int'(cycle % 20);
        first = 4 * int'((cycle % 100) / 20);
        if (phase < 6) begin
          lane_channel[0] = first;
          lane_channel[1] = first + 1;
        end
        else if (phase < 14) begin
          lane_channel[0] = first + phase % 2;
          lane_channel[1] = first + 2 + phase % 2;
        end
        else begin
          lane_channel[0] = first + 2;
          lane_channel[1] = first + 3;
        end
        pair_count = 2;
      end
      else if (ready_list.size() >= 2) begin
        for (int i = 0; i < ready_list.size() && pair_count < 2; i++) begin
          if (!channel_hold[ready_list[i]]) begin
            lane_channel[pair_count] = ready_list[i];
            ready_list.delete(i);
            pair_count++;
            i--;
          end
        end
        if (pair_count == 1) begin
          ready_list.push_front(lane_channel[0]);
          pair_count = 0;
        end
      end

      if (pair_count == 2) begin
        logic [23:0] word[2];
        for (int lane = 0; lane < 2; lane++) begin
          int c;
          c = lane_channel[lane];
          word[lane] = lane_word(c, serial[c]);
          arrival[c].push_back($realtime);
          serial[c]++;
        end
        smp_valid = 1'b1;
        smp_data = {word[1], word[0]};
      end
      else begin
        smp_valid = 1'b0;
      end
    endtask

    // Follow each buffer's arrivals, markers included, as the excess over one a cycle in the worst window
    // that ends now, and fail if the bench itself breaks the bound outside the parts that do so on purpose
    function void watch_bound();
      int count[CHANNELS / 2];
      bit watched;
      foreach (count[b])
        count[b] = 0;
      watched = run.judging && !run.bound_free && !run.fe_junk && rst_core_n === 1'b1 && rst_fe_n === 1'b1;
      if (smp_valid === 1'b1) begin
        for (int lane = 0; lane < 2; lane++) begin
          int c;
          c = int'(smp_data[24 * lane + 20 +: 4]);
          count[c / 2] += marker_due[c] ? 2 : 1;
          if (rst_core_n === 1'b1 && rst_fe_n === 1'b1)
            marker_due[c] = 1'b0;
        end
      end
      foreach (bound_level[b]) begin
        if (rst_core_n !== 1'b1 || rst_fe_n !== 1'b1) begin
          bound_level[b] = 0;
          continue;
        end
        bound_level[b] = ((bound_level[b] > 0) ? bound_level[b] : 0) + count[b] - 1;
        if (!watched)
          continue;
        if (bound_level[b] > run.bound_peak)
          run.bound_peak = bound_level[b];
        if (bound_level[b] > BOUND_EXCESS)
          fail($sformatf("the bench sent buffer %0d %0d samples beyond one a cycle, over the arrival bound", b,
                         bound_level[b]));
      end
    endfunction

    // Start a channel's samples at its average rate
    task channel_start(input int c);
      next_due[c] = 10 * (fe_cycle[0] + 1) + (c * spacing[c]) / CHANNELS;
      if (next_start[c] < serial[c] + START_LEAD)
        next_start[c] = serial[c] + START_LEAD;
      channel_on[c] = 1'b1;
    endtask


    function logic [63:0] make_descriptor(input burst_t b);
      logic [63:0] d;
      d = '0;
      d[3:0] = 4'(b.channel);
      d[7:4] = 4'(b.slot);
      d[9:8] = 2'(b.modulation);
      d[21:10] = 12'(b.length);
      d[37:22] = 16'(b.start - base[b.channel]);
      d[38] = b.seeded;
      d[41:39] = 3'(b.mu_f);
      d[43:42] = 2'(b.mu_b);
      d[45:44] = 2'(b.kg);
      d[47:46] = 2'(b.kp);
      d[49:48] = 2'(b.ki);
      d[57:50] = 8'(b.preamble);
      d[63:58] = 6'(b.reserved);
      return d;
    endfunction


    // Book a descriptor whose handshake has completed
    function void descriptor_taken(input burst_t b);
      b.sent = 1'b1;
      expect_count[b.outcome]++;
      if (b.outcome != ACCEPT)
        return;
      if (b.seeded) begin
        b.seed_i = ingress[b.channel].h_i;
        b.seed_q = ingress[b.channel].h_q;
      end
      pending[b.channel].push_back(b);
    endfunction


    // Build a burst with step sizes drawn from its position
    function burst_t new_burst(input int c, input int slot, input int length, input bit seeded,
                                         input int start, input outcome_t outcome);
      burst_t b;
      logic [31:0] h;
      b = new();
      h = mix(c, start, length);
      b.channel = c;
      b.engine = c / 4;
      b.slot = slot;
      b.length = length;
      b.seeded = seeded;
      b.start = start;
      b.outcome = outcome;
      b.modulation = int'(h[1:0]) % 3;
      b.mu_f = 3 + int'(h[4:2]) % 5;
      b.mu_b = int'(h[6:5]);
      b.kg = int'(h[8:7]);
      b.kp = int'(h[10:9]);
      b.ki = int'(h[12:11]);
      if (h[15:13] == 0) begin
        b.mu_f = int'(h[18:16]);
        b.kg = 3;
      end
      b.preamble = (length > 0) ? int'(h[27:20]) % (((length < 255) ? length : 255) + 1) : 0;
      b.reserved = 0;
      return b;
    endfunction


    // Send a descriptor and wait for its handshake
    task send(input burst_t b);
      dsc_queue.push_back(b);
      while (!(b.sent))
        #(20.0);
    endtask

    function int open_bursts(input int c);
      int open;
      open = pending[c].size();
      foreach (dsc_queue[i])
        if (dsc_queue[i].channel == c)
          open++;
      return open;
    endfunction


    // Wait for an absolute time
    task delay_until(input real when_ns);
      if (when_ns > $realtime)
        #(when_ns - $realtime);
    endtask

    // Wait until the channel holds fewer than two bursts
    task wait_room(input int c);
      while (open_bursts(c) >= 2 || $realtime - last_done[c] < 100.0)
        #(50.0);
    endtask

    // Offer the channel's next burst
    task offer(input int c, input int slot, input int length, input bit seeded, input int gap,
                         output burst_t b);
      wait_room(c);
      if (open_bursts(c) == 0 && next_start[c] < serial[c] + START_LEAD)
        next_start[c] = serial[c] + START_LEAD;
      b = new_burst(c, slot, length, seeded, next_start[c], ACCEPT);
      next_start[c] += 2 * length + 22 + gap;
      send(b);
    endtask

    // Send a descriptor that must be rejected
    task offer_rejected(input int c, input int slot, input int length, input int start,
                                  input outcome_t outcome);
      burst_t b;
      b = new_burst(c, slot, length, 1'b1, start, outcome);
      send(b);
    endtask

    // Compute a burst's symbols from its context when its first symbol appears
    function void compute_burst(input burst_t b);
      dfe_burst_params params;
      dfe_burst_model result;
      int x_i[$];
      int x_q[$];
      params = new();
      params.length = b.length;
      params.modulation = b.modulation;
      params.mu_f = b.mu_f;
      params.mu_b = b.mu_b;
      params.kg = b.kg;
      params.kp = b.kp;
      params.ki = b.ki;
      for (int i = 0; i < 2 * b.length + 22; i++) begin
        x_i.push_back(sample_part(b.channel, b.start + i, 0));
        x_q.push_back(sample_part(b.channel, b.start + i, 1));
      end
      b.computed = 1'b1;
      b.known = engine_model[b.engine].run_burst(b.slot, b.seeded, b.seed_i, b.seed_q, params, x_i, x_q, !b.loose,
                                                 result);
      if (b.known) begin
        b.z_i = result.z_i;
        b.z_q = result.z_q;
      end
    endfunction


    function void take_symbol(input logic [31:0] data);
      int c;
      int n;
      int z_i;
      int z_q;
      bit first;
      bit last;
      burst_t b;
      if ($isunknown(data)) begin
        fail($sformatf("sym_data unknown: %h", data));
        return;
      end
      c = int'(data[29:26]);
      z_i = int'($signed(data[25:13]));
      z_q = int'($signed(data[12:0]));
      first = data[30];
      last = data[31];
      run.symbols++;
      run.last_symbol_time = $realtime;
      if (run.rotation_left > 0) begin
        run.rotation.push_back(c / 4);
        run.rotation_left--;
      end
      channel_symbol_time[c] = $realtime;
      channel_symbol_time[c] = $realtime;

      // close a disturbed burst that ended without its last symbol
      while (pending[c].size() > 0 && pending[c][0].loose && pending[c][0].delivered > 0 && first)
        close_burst(pending[c].pop_front());
      if (pending[c].size() == 0) begin
        fail($sformatf("symbol on channel %0d with no burst open (first %0b last %0b z %0d,%0d)", c, first, last,
                       z_i, z_q));
        return;
      end
      b = pending[c][0];
      n = b.delivered;
      if (n == 0) begin
        if (!first)
          fail($sformatf("channel %0d burst at %0d: first symbol without its first marker", c, b.start - base[c]));
        compute_burst(b);
      end
      else if (first) begin
        fail($sformatf("channel %0d: first marker at symbol %0d of a burst of %0d", c, n, b.length));
      end

      if (n >= b.length) begin
        fail($sformatf("channel %0d: symbol %0d beyond the burst length %0d", c, n, b.length));
      end
      else if (b.known && !b.loose) begin
        run.checked++;
        if (z_i != b.z_i[n] || z_q != b.z_q[n]) begin
          if (b.mismatches == 0)
            fail($sformatf("channel %0d slot %0d burst at %0d symbol %0d of %0d: expected z (%0d,%0d) got (%0d,%0d)",
                           c, b.slot, b.start - base[c], n, b.length, b.z_i[n], b.z_q[n], z_i, z_q));
          else
            run.errors++;
          b.mismatches++;
        end
      end
      else if (!b.loose) begin
        run.unchecked++;
      end
      if (!b.loose || last) begin
        if (last != (n == b.length - 1))
          fail($sformatf("channel %0d symbol %0d of %0d: last marker %0b", c, n, b.length, last));
      end
      b.delivered++;
      track_slice(b);
      engine_statistics(b, n);
      if (last || (!b.loose && b.delivered >= b.length)) begin
        b.ended_last = last;
        last_done[c] = $realtime;
        close_burst(pending[c].pop_front());
      end
    endfunction


    // Close a burst; a disturbed one without its last symbol was aborted, and one with it may have been
    function void close_burst(input burst_t b);
      b.done = 1'b1;
      b.done_time = $realtime;
      if (b.mismatches > 1)
        $display("BENCH FAIL: channel %0d burst at %0d: %0d of %0d symbols differ from the model", b.channel,
                 b.start - base[b.channel], b.mismatches, b.delivered);
      if (b.loose && !b.ended_last)
        run.aborted_min++;
      if (b.loose)
        run.aborted_max++;
    endfunction


    // Follow the runs of consecutive symbols of one burst on each engine, which are its slices while another
    // channel of the engine is ready
    function void track_slice(input burst_t b);
      int e;
      slice_record s;
      e = b.engine;
      if (open_slice[e] != null && open_slice_burst[e] == b) begin
        open_slice[e].length++;
        open_slice[e].last_ns = $realtime;
        return;
      end
      s = new();
      s.engine = e;
      s.channel = b.channel;
      s.burst_start = b.start;
      s.start = b.delivered - 1;
      s.length = 1;
      s.first_ns = $realtime;
      s.last_ns = $realtime;
      if (open_slice[e] != null) begin
        s.gap_cycles = ($realtime - open_slice[e].last_ns) / core_period;
        if (run.slice_watch)
          slices.push_back(open_slice[e]);
      end
      open_slice[e] = s;
      open_slice_burst[e] = b;
    endfunction

    // Close the open runs into the record and stop recording
    function void close_slices();
      for (int e = 0; e < ENGINES; e++) begin
        if (open_slice[e] != null && run.slice_watch)
          slices.push_back(open_slice[e]);
        open_slice[e] = null;
        open_slice_burst[e] = null;
      end
      run.slice_watch = 1'b0;
    endfunction

    // Find the recorded runs of a burst on its engine, in order
    function void slices_of(input int channel, input int start, output slice_record found[$]);
      found.delete();
      foreach (slices[i])
        if (slices[i].channel == channel && slices[i].burst_start == start)
          found.push_back(slices[i]);
    endfunction

    // Record the port-side view of engine activity
    function void engine_statistics(input burst_t b, input int n);
      int e;
      int last_serial;
      real gap;
      e = b.engine;
      retire_samples(b.channel, b.start + 2 * n + 24);
      if (!run.stats_on) begin
        engine_last_time[e] = $realtime;
        return;
      end
      engine_symbols[e]++;

      // check the burst-to-burst bound when this symbol's samples had long been offered
      last_serial = b.start + 2 * n + 23;
      if (engine_last_time[e] > 0.0 && last_serial < arrival[b.channel].size()
          && arrival[b.channel][last_serial] <= engine_last_time[e] - ready_margin_ns[0]) begin
        gap = ($realtime - engine_last_time[e]) / core_period;
        engine_gaps_checked[e]++;
        if (gap > engine_max_gap[e])
          engine_max_gap[e] = gap;
        if (gap > P + 36 + 0.5)
          engine_over_slicer[e]++;
        if (gap > GAP_LIMIT + 0.5)
          fail($sformatf("engine %0d: %0.1f clk_core cycles before channel %0d symbol %0d while busy", e, gap,
                         b.channel, n));
      end
      engine_last_time[e] = $realtime;
    endfunction


    // Register access, four-phase. The request rises at the next falling edge of clk_reg, or at once after
    // reg_now is set, which offers it to the first rising edge after a reset release.
    task reg_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                              output logic [31:0] result);
      real start_time;
      while (run.reg_busy)
        @(negedge clk_reg);
      run.reg_busy = 1'b1;
      if (run.reg_now)
        run.reg_now = 1'b0;
      else
        @(negedge clk_reg);
      run.ack_seen = 1'b0;
      reg_req = 1'b1;
      reg_write = write;
      reg_addr = address;
      reg_wdata = data;
      start_time = $realtime;
      run.request_rise_time = $realtime;
      do begin
        @(posedge clk_reg);
        if ($realtime - start_time > 5000.0) begin
          fail($sformatf("no reg_ack for address %h", address));
          break;
        end
      end while (reg_ack !== 1'b1);
      run.ack_seen = 1'b1;
      result = reg_rdata;
      if (!write && $isunknown(result))
        fail($sformatf("reg_rdata unknown at address %h", address));
      @(negedge clk_reg);
      reg_req = 1'b0;
      start_time = $realtime;
      do begin
        @(posedge clk_reg);
        if ($realtime - start_time > 5000.0) begin
          fail($sformatf("reg_ack stuck high for address %h", address));
          break;
        end
      end while (reg_ack !== 1'b0);
      run.reg_busy = 1'b0;
    endtask

    task reg_write32(input logic [9:0] address, input logic [31:0] data);
      logic [31:0] unused;
      if (address == REG_MEM_SEL)
        run.mem_select = -1;
      reg_access(1'b1, address, data, unused);
    endtask

    task reg_read32(input logic [9:0] address, output logic [31:0] data);
      reg_access(1'b0, address, 32'd0, data);
    endtask

    task reg_expect(input logic [9:0] address, input logic [31:0] mask, input logic [31:0] value,
                              input string what);
      logic [31:0] data;
      reg_read32(address, data);
      if ((data & mask) !== (value & mask))
        fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
    endtask

    // Point the register window at an SRAM, unless it already is
    task select_window(input int select);
      if (run.mem_select != select)
        reg_write32(REG_MEM_SEL, 32'(select));
      run.mem_select = select;
    endtask

    // Read or write one 64-bit SRAM word through the register window
    task mem_read64(input int select, input int word, output logic [63:0] data);
      logic [31:0] low;
      logic [31:0] high;
      select_window(select);
      reg_read32(REG_WINDOW | 10'({8'(word), 1'b0}), low);
      reg_read32(REG_WINDOW | 10'({8'(word), 1'b1}), high);
      data = {high, low};
    endtask

    task mem_write64(input int select, input int word, input logic [63:0] data);
      select_window(select);
      reg_write32(REG_WINDOW | 10'({8'(word), 1'b0}), data[31:0]);
      reg_write32(REG_WINDOW | 10'({8'(word), 1'b1}), data[63:32]);
    endtask

    task read_context(input int e, input int slot, output logic [1023:0] image);
      for (int w = 0; w < 16; w++) begin
        logic [63:0] data;
        mem_read64(SELECT_CONTEXT + e, 16 * slot + w, data);
        image[64 * w +: 64] = data;
      end
    endtask

    task write_context(input int e, input int slot, input logic [1023:0] image);
      for (int w = 0; w < 16; w++)
        mem_write64(SELECT_CONTEXT + e, 16 * slot + w, image[64 * w +: 64]);
    endtask

    // Read a channel's ingress taps into its model
    task load_ingress(input int c);
      logic [671:0] taps;
      for (int w = 0; w < 11; w++) begin
        logic [63:0] data;
        mem_read64(SELECT_INGRESS, 16 * c + w, data);
        if (w < 10)
          taps[64 * w +: 64] = data;
        else
          taps[640 +: 32] = data[31:0];
      end
      ingress[c].unpack_taps(taps);
    endtask

    // Wait for a status bit pattern
    task wait_status(input logic [31:0] mask, input logic [31:0] value, input real limit_ns,
                               input string what);
      logic [31:0] data;
      real start_time;
      start_time = $realtime;
      forever begin
        reg_read32(REG_STATUS, data);
        if ((data & mask) == (value & mask))
          return;
        if ($realtime - start_time > limit_ns) begin
          fail($sformatf("%s: STATUS %h did not reach %h under mask %h", what, data, value, mask));
          return;
        end
        #(300.0);
      end
    endtask

    // Mark the open and queued bursts of a channel (all with -1) as disturbed
    function void mark_disturbed(input int channel);
      for (int c = 0; c < CHANNELS; c++) begin
        if (channel >= 0 && c != channel)
          continue;
        foreach (pending[c][i]) begin
          pending[c][i].loose = 1'b1;
          engine_model[pending[c][i].engine].forget(pending[c][i].slot);
        end
      end
    endfunction


    // Forget everything that a core reset clears
    function void core_reset_effects();
      for (int c = 0; c < CHANNELS; c++) begin
        pending[c].delete();
        ingress[c].init();
      end
      for (int e = 0; e < ENGINES; e++)
        for (int k = 0; k < CONTEXTS; k++)
          engine_model[e].forget(k);
      foreach (expect_count[k])
        expect_count[k] = 0;
      run.aborted_min = 0;
      run.aborted_max = 0;
      run.mem_select = -1;
    endfunction


    // Wait until no burst is open; disturbed bursts that stay silent are closed
    task drain(input real quiet_ns, input real limit_ns);
      real start_time;
      start_time = $realtime;
      forever begin
        bit strict_open;
        strict_open = 1'b0;
        for (int c = 0; c < CHANNELS; c++)
          foreach (pending[c][i])
            if (!pending[c][i].loose)
              strict_open = 1'b1;
        if (!strict_open && $realtime - run.last_symbol_time > quiet_ns && $realtime - start_time > quiet_ns
            && dsc_queue.size() == 0)
          break;
        if ($realtime - start_time > limit_ns) begin
          for (int c = 0; c < CHANNELS; c++)
            foreach (pending[c][i])
              if (!pending[c][i].loose)
                fail($sformatf("drain: channel %0d burst at %0d of %0d symbols delivered only %0d", c,
                               pending[c][i].start - base[c], pending[c][i].length, pending[c][i].delivered));
          break;
        end
        #(200.0);
      end

      for (int c = 0; c < CHANNELS; c++)
        while (pending[c].size() > 0)
          close_burst(pending[c].pop_front());

    endtask

    // Close a channel's disturbed bursts once it has been silent for quiet_ns
    task drain_channel(input int c, input real quiet_ns);
      real start_time;
      start_time = $realtime;
      while ($realtime - channel_symbol_time[c] < quiet_ns || $realtime - start_time < quiet_ns)
        #(200.0);
      while (pending[c].size() > 0 && pending[c][0].loose)
        close_burst(pending[c].pop_front());
    endtask

    // Compare the outcome counters with the descriptors sent
    task check_counters(input string what);
      logic [31:0] data;
      for (int k = 0; k < 6; k++) begin
        reg_read32(REG_REJECT + 10'(k), data);
        check(data[15:0] == 16'(expect_count[k]), $sformatf("%s: rejection counter %0d reads %0d, expected %0d",
                                                               what, k, data[15:0], expect_count[k]));
      end
      reg_read32(REG_ACCEPTED, data);
      check(data[15:0] == 16'(expect_count[ACCEPT]), $sformatf("%s: ACCEPTED reads %0d, expected %0d", what,
                                                                 data[15:0], expect_count[ACCEPT]));
      reg_read32(REG_ABORTED, data);
      check(data[15:0] >= 16'(run.aborted_min) && data[15:0] <= 16'(run.aborted_max),
            $sformatf("%s: ABORTED reads %0d, expected %0d to %0d", what, data[15:0], run.aborted_min,
                      run.aborted_max));
    endtask

    // Check the drop flag, and the drop counters of one channel of each buffer pair on each engine
    task check_no_drops(input string what);
      logic [31:0] data;
      reg_expect(REG_STATUS, 32'h400, 32'h0, {what, ": drop sticky flag"});
      for (int c = 0; c < CHANNELS; c += 5) begin
        reg_read32(REG_DROP + 10'(c), data);
        check(data == 32'd0, $sformatf("%s: DROP_COUNT[%0d] reads %h", what, c, data));
      end
    endtask

    // Release the resets after power-up and enable every engine. Judging starts once every clock has run
    // for the reset's minimum length, so that a random start state is never judged.
    task bring_up();
      real start_time;
      #(RESET_NS + 15.0);
      run.judging = 1'b1;
      #(22.0);
      rst_reg_n = 1'b1;
      #(11.0);
      rst_fe_n = 1'b1;
      #(7.0);
      rst_core_n = 1'b1;
      start_time = $realtime;
      while (dsc_ready !== 1'b1 && $realtime - start_time < 3000.0)
        @(posedge clk_core);
      check(dsc_ready === 1'b1, "dsc_ready not raised after reset");
      reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
      reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after reset");
      reg_write32(REG_CTRL, 32'h0000_000F);
      progress("out of reset");
    endtask

    function void progress(input string step);
      $display("%0.2f us: %s", $realtime / 1000.0, step);
    endfunction

    // True when time t lies at least 1 ns from every rising edge of the clocks in mask (core, fe, reg)
    function bit clear_at(input real t, input int mask);
      real period[3];
      period[0] = core_period;
      period[1] = FE_PERIOD;
      period[2] = REG_PERIOD;
      for (int k = 0; k < 3; k++) begin
        real phase;
        if (!mask[k])
          continue;
        phase = t - last_edge[k];
        phase = phase - period[k] * $floor(phase / period[k]);
        if (phase < 1.0 || phase > period[k] - 1.0)
          return 1'b0;
      end
      return 1'b1;
    endfunction

    // Hold the chosen resets for their minimum length. The fall keeps 1 ns from the edges that count it
    // (clk_core for rst_fe_n, clk_reg for rst_core_n) and the rise from the edges that count the release
    // (clk_fe for rst_fe_n, clk_reg for rst_core_n and rst_reg_n), so that every count is definite.
    task pulse_resets(input bit core, input bit fe, input bit reg_domain);
      int fall_mask;
      int rise_mask;
      fall_mask = (fe ? 1 : 0) | (core ? 4 : 0);
      rise_mask = (fe ? 2 : 0) | ((core || reg_domain) ? 4 : 0);
      while (!clear_at($realtime, fall_mask) || !clear_at($realtime + RESET_NS, rise_mask))
        #(0.25);
      if (core)
        rst_core_n = 1'b0;
      if (fe)
        rst_fe_n = 1'b0;
      if (reg_domain)
        rst_reg_n = 1'b0;
      #(RESET_NS);
      if (core)
        rst_core_n = 1'b1;
      if (fe)
        rst_fe_n = 1'b1;
      if (reg_domain)
        rst_reg_n = 1'b1;
    endtask

    // Keep a channel offered with back-to-back bursts while traffic is on
    task channel_traffic(input int c, input int min_length, input int max_length, input int slot_span);
      while (run.traffic_on) begin
        burst_t b;
        int length;
        int slot;
        logic [31:0] h;
        h = mix(c, next_start[c], 17);
        length = min_length + int'(h[15:0]) % (max_length - min_length + 1);

        // near the end of the steady window, keep every burst within the time its samples have to be passed
        if (run.taper_ns > 0.0) begin
          int room;
          room = int'((run.taper_ns + RETIRE_LIMIT_NS - $realtime) / (FE_PERIOD * spacing[c] / 10.0));
          room = (room - (next_start[c] - serial[c]) - 22) / 2;
          if (length > room)
            length = (room > N_MIN) ? room : N_MIN;
        end
        slot = (c % 4) + 4 * (int'(h[19:16]) % slot_span);
        wait_room(c);
        if (!run.traffic_on)
          break;
        offer(c, slot, length, !engine_model[c / 4].known[slot] || (h[23:21] == 0), int'(h[27:24]) % 6, b);
      end
    endtask

    task start_traffic(input int first, input int last, input int min_length, input int max_length);
      run.traffic_on = 1'b1;
      for (int c = first; c <= last; c++) begin
        automatic int channel = c;
        if (!channel_on[c])
          channel_start(c);
        fork
          channel_traffic(channel, min_length, max_length, 4);
        join_none
      end
    endtask

    // Stop offering bursts and wait for the descriptors in flight
    task stop_traffic();
      run.traffic_on = 1'b0;
      while (!(dsc_queue.size() == 0))
        #(20.0);
      #(200.0);
    endtask

    // Front-end reset seen from the sample side: ignored traffic, then every count restarts at zero. With
    // probe, channels 0 and 1 offer a sample to the first clk_fe edge after the release, which must be
    // ignored, and channels 2 and 3 to the third edge, where counting restarts at 0.
    task fe_reset(input bit core, input bit reg_domain, input bit probe, input bit now = 1'b0);
      run.fe_junk = 1'b1;
      mark_disturbed(-1);
      if (!now) begin
        @(posedge clk_fe);
        #(1.7);
      end
      pulse_resets(core, 1'b1, reg_domain);
      run.fe_junk = 1'b0;
      run.fe_quiet = 1'b1;
      run.fe_manual = 1'b1;
      smp_valid = 1'b0;
      ready_list.delete();
      if (core)
        core_reset_effects();
      for (int c = 0; c < CHANNELS; c++)
        base[c] = serial[c];

      // probe the first and the third edge
      for (int edge_count = 1; edge_count <= 3; edge_count++) begin
        if (probe && edge_count != 2) begin
          int c;
          c = (edge_count == 1) ? 0 : 2;
          smp_valid = 1'b1;
          smp_data = {lane_word(c + 1, serial[c + 1]), lane_word(c, serial[c])};
          for (int k = c; k < c + 2; k++) begin
            arrival[k].push_back($realtime);
            serial[k]++;
            if (edge_count == 1)
              base[k] = serial[k];
          end
        end
        @(posedge clk_fe);
        @(negedge clk_fe);
        smp_valid = 1'b0;
      end
      run.fe_manual = 1'b0;
      repeat (5)
        @(posedge clk_fe);
      for (int c = 0; c < CHANNELS; c++) begin
        if (!probe || c >= 4)
          base[c] = serial[c];
        next_due[c] = 10 * (fe_cycle[0] + 1 + c % 10);
        next_start[c] = serial[c] + START_LEAD;
      end
      run.fe_quiet = 1'b0;
    endtask

    // Clean bursts on every channel after a disturbance, all checked against the model
    task clean_bursts(input int count, input int min_length, input int max_length);
      for (int c = 0; c < CHANNELS; c++) begin
        automatic int channel = c;
        jobs[0]++;
        fork
          begin
            for (int i = 0; i < count; i++) begin
              burst_t b;
              logic [31:0] h;
              int slot;
              h = mix(channel, next_start[channel], 23);
              slot = (channel % 4) + 4 * int'(h[1:0]);
              offer(channel, slot, min_length + int'(h[15:4]) % (max_length - min_length + 1),
                    !engine_model[channel / 4].known[slot], 2 + int'(h[19:16]), b);
            end
            jobs[0]--;
          end
        join_none
      end
      wait_jobs();
    endtask

    // Wait for the forked offers of this test step
    task wait_jobs();
      while (jobs[0] > 0)
        #(100.0);
    endtask

    function void print_summary();
      $display("%0d soft symbols taken, %0d checked against the model, %0d on unknown contexts", run.symbols,
               run.checked, run.unchecked);
    endfunction


    // The figure counts symbol periods (two samples of one channel) that arrived in the steady window and
    // that the block had passed within RETIRE_LIMIT_NS of their arrival. A sample is passed once a soft symbol
    // whose window reaches beyond it has left, so guard gaps and burst tails are passed when the next burst's
    // symbols appear. The source offers exactly one sample per channel every ten clk_fe cycles, so a block
    // that keeps up measures 16 x 5.12 = 81.92 Msym/s, and one that falls behind loses the late periods.
    function void retire_samples(input int c, input int upto);
      for (int s = retired[c]; s < upto && s < arrival[c].size(); s++) begin
        real latency;
        if (arrival[c][s] < window_ns[0] || arrival[c][s] >= window_ns[1])
          continue;
        latency = $realtime - arrival[c][s];
        if (latency > retire_max_ns[0])
          retire_max_ns[0] = latency;
        if (latency <= RETIRE_LIMIT_NS)
          retired_in_time[0]++;
      end
      if (upto > retired[c])
        retired[c] = upto;
    endfunction

    // Test: sustained workload on all sixteen channels
    task test_workload();
      real window_start;
      real window_end;
      real throughput;
      real delivered;
      window_start = 10000.0;
      window_end = 34000.0;
      window_ns[0] = window_start;
      window_ns[1] = window_end;
      bring_up();
      run.taper_ns = window_end;
      start_traffic(0, CHANNELS - 1, 40, 240);
      delay_until(window_start);
      run.stats_on = 1'b1;
      progress($sformatf("steady window opens, %0d symbols so far", run.symbols));
      delay_until(window_end);
      run.stats_on = 1'b0;
      progress("steady window closes");
      #(RETIRE_LIMIT_NS);
      stop_traffic();
      progress("traffic stopped");
      drain(500.0, 50000.0);
      progress("drained");
      throughput = real'(retired_in_time[0]) / 2.0 * 1000.0 / (window_end - window_start);

      $display("steady window %0.1f to %0.1f us", window_start / 1000.0, window_end / 1000.0);
      for (int e = 0; e < ENGINES; e++) begin
        int peak;
        peak = 0;
        for (int c = 4 * e; c < 4 * e + 4; c++)
          if (peak_held[c] > peak)
            peak = peak_held[c];
        $display("engine %0d: busy %0.3f, peak samples held by one channel %0d, %0d busy gaps, longest %0.1f cycles, %0d over P + 36",
                 e, real'(engine_symbols[e] * P) * core_period / (window_end - window_start), peak,
                 engine_gaps_checked[e], engine_max_gap[e], engine_over_slicer[e]);
        check(engine_gaps_checked[e] > 50, $sformatf("engine %0d: too few busy gaps seen", e));
      end
      delivered = real'(engine_symbols[0] + engine_symbols[1] + engine_symbols[2] + engine_symbols[3]) * 1000.0
                  / (window_end - window_start);
      $display("soft symbols delivered in the window: %0.2f Msym/s", delivered);
      $display("longest time from a sample's arrival to its soft symbol: %0.2f us", retire_max_ns[0] / 1000.0);
      $display("FIGURE throughput_msym_s %0.2f", throughput);
      check(throughput >= 81.5, $sformatf("throughput %0.2f Msym/s below 81.5", throughput));
      engine0_limits();
      feedback_limits();
      check(run.unchecked == 0, "symbols on unknown contexts");
      check_no_drops("workload");
      check_counters("workload");
    endtask

    // Equalize on engine 0 from written contexts that reach every phase quadrant and the limits of the
    // feedback taps and of the slicer input
    task engine0_limits();
      logic [63:0] word;
      logic [1023:0] image;
      dfe_context written;

      // Slots 6 and 7 of engine 0 are written with a phase in each quadrant in turn, so that the next bursts
      // rotate through every quadrant's cosine. Slot 6 then gets feedback taps 5 to 8 at full scale, set so
      // that the QPSK decisions turn by -90 degrees each symbol, and taps 1 (Q) and 2 (I) at -2048. The
      // updates of that pattern push taps 1 and 2 against their limit, and the slicer input saturates at both
      // ends.
      progress("phase quadrants and feedback taps at their limit on engine 0");
      for (int round = 0; round < 3; round++) begin
        reg_write32(REG_CTRL, 32'h0);
        wait_status(32'hF, 32'hF, 5000.0, "engines idle");
        for (int k = 6; k < 8; k++) begin
          if (round == 0) begin
            written = new();
            written.ff_i[11] = 4096;
            written.ff_q[12] = 300;
          end
          else begin
            written = engine_model[0].slot[k].copy();
          end
          written.gain = 16384;
          written.phase = 16'h4A37 + 16'(16'h4000 * (2 * round + k - 6)) + 16'(16'h0D80 * round);
          if (round == 2 && k == 6) begin
            written.phase = 0;
            written.fb_i = '{0, 0, -2048, 0, 0, 0, 2047, 0, -2048};
            written.fb_q = '{0, -2048, 0, 0, 0, 2047, 0, -2048, 0};
          end
          image = written.pack();
          for (int w = (round == 0) ? 0 : 10; w < ((round == 0) ? 16 : 14); w++)
            mem_write64(SELECT_CONTEXT, 16 * k + w, image[64 * w +: 64]);
          engine_model[0].write_slot(k, image);
        end
        reg_write32(REG_CTRL, 32'h0000_000F);
        for (int c = 2; c < 4; c++) begin
          automatic int channel = c;
          automatic int length = (round == 2 && c == 2) ? 80 : 24;
          jobs[0]++;
          fork
            begin
              burst_t x;
              wait_room(channel);
              if (next_start[channel] < serial[channel] + START_LEAD)
                next_start[channel] = serial[channel] + START_LEAD;
              x = new_burst(channel, channel + 4, length, 1'b0, next_start[channel], ACCEPT);
              x.modulation = (length == 80) ? 0 : 1;
              x.mu_f = 7;
              x.mu_b = 0;
              x.kp = 3;
              x.ki = 3;
              next_start[channel] += 2 * length + 22;
              send(x);
              jobs[0]--;
            end
          join_none
        end
        wait_jobs();
        drain(500.0, 50000.0);
      end

      // read the feedback taps back
      wait_status(32'h1, 32'h1, 20000.0, "engine 0 idle after the quadrant bursts");
      image = engine_model[0].slot[6].pack();
      for (int w = 10; w < 14; w++) begin
        mem_read64(SELECT_CONTEXT, 16 * 6 + w, word);
        check(word === image[64 * w +: 64],
              $sformatf("context word %0d of slot 6 of engine 0 reads %h, the model holds %h", w, word,
                        image[64 * w +: 64]));
      end
    endtask


    // Drive every feedback tap component against both of its limits on engine 0 and read the taps back.
    // With zero gain and zero samples the slicer input is the feedback sum alone, so the decisions, and with
    // them every tap update, follow from the written taps. Each of the seven sets below pushes some components
    // past a limit, and together they push all sixteen past -2048 and past 2047.
    task feedback_limits();
      int tap_sets[7][8][2];
      logic [63:0] word;
      logic [1023:0] image;
      dfe_context written;
      tap_sets = '{
        '{'{2047, 0}, '{2047, 0}, '{2047, 0}, '{2047, 0}, '{2047, 0}, '{2047, 0}, '{2047, 0}, '{2047, 0}},
        '{'{0, -2048}, '{0, 2047}, '{2047, 0}, '{-2048, 0}, '{0, 2047}, '{-2048, 0}, '{-2048, 0}, '{-2048, 0}},
        '{'{0, 2047}, '{-2048, 0}, '{0, -2048}, '{0, -2048}, '{0, -2048}, '{0, 2047}, '{0, 2047}, '{0, 0}},
        '{'{0, -2048}, '{0, -2048}, '{0, 2047}, '{0, -2048}, '{2047, 0}, '{-2048, 0}, '{0, -2048}, '{0, 2047}},
        '{'{2047, 0}, '{0, 2047}, '{-2048, 0}, '{-2048, 0}, '{0, -2048}, '{0, -2048}, '{0, 0}, '{0, 0}},
        '{'{0, -2048}, '{0, -2048}, '{-2048, 0}, '{2047, 0}, '{-2048, 0}, '{2047, 0}, '{0, 0}, '{0, -2048}},
        '{'{-2048, 0}, '{2047, 0}, '{0, -2048}, '{0, 2047}, '{0, 0}, '{2047, 0}, '{0, 0}, '{0, 0}}
      };
      progress("feedback taps pushed past both limits on engine 0");

      // write slots 8 to 14, all words where the model does not know the slot
      reg_write32(REG_CTRL, 32'h0);
      wait_status(32'h1, 32'h1, 20000.0, "engine 0 idle before the feedback tap writes");
      for (int set = 0; set < 7; set++) begin
        int k;
        k = 8 + set;
        if (engine_model[0].known[k])
          written = engine_model[0].slot[k].copy();
        else
          written = new();
        written.gain = 0;
        written.phase = 0;
        for (int j = 1; j <= FB_TAPS; j++) begin
          written.fb_i[j] = tap_sets[set][j - 1][0];
          written.fb_q[j] = tap_sets[set][j - 1][1];
        end
        image = written.pack();
        for (int w = engine_model[0].known[k] ? 10 : 0; w < 16; w++)
          if (w < 14 || !engine_model[0].known[k])
            mem_write64(SELECT_CONTEXT, 16 * k + w, image[64 * w +: 64]);
        engine_model[0].write_slot(k, image);
      end
      reg_write32(REG_CTRL, 32'h0000_000F);

      // run the sets as QPSK bursts on zero samples, four channels at a time
      for (int c = 0; c < 4; c++) begin
        style[c] = STYLE_CONSTANT;
        constant_i[c] = 0;
        constant_q[c] = 0;
      end
      for (int round = 0; round < 2; round++) begin
        for (int c = 0; c < 4; c++) begin
          automatic int channel = c;
          automatic int k = 8 + 4 * round + c;
          if (k > 14)
            continue;
          jobs[0]++;
          fork
            begin
              burst_t x;
              wait_room(channel);
              if (next_start[channel] < serial[channel] + START_LEAD)
                next_start[channel] = serial[channel] + START_LEAD;
              x = new_burst(channel, k, 24, 1'b0, next_start[channel], ACCEPT);
              x.modulation = 0;
              x.mu_f = 7;
              x.mu_b = 0;
              x.kg = 0;
              x.kp = 0;
              x.ki = 0;
              next_start[channel] += 2 * 24 + 22;
              send(x);
              jobs[0]--;
            end
          join_none
        end
        wait_jobs();
        drain(500.0, 50000.0);
      end
      for (int c = 0; c < 4; c++)
        style[c] = STYLE_SIGNAL;

      // read every feedback tap back
      wait_status(32'h1, 32'h1, 20000.0, "engine 0 idle after the feedback tap bursts");
      for (int k = 8; k < 15; k++) begin
        image = engine_model[0].slot[k].pack();
        for (int w = 10; w < 14; w++) begin
          mem_read64(SELECT_CONTEXT, 16 * k + w, word);
          check(word === image[64 * w +: 64],
                $sformatf("context word %0d of slot %0d of engine 0 reads %h, the model holds %h", w, k, word,
                          image[64 * w +: 64]));
        end
      end
    endtask


    // Bursts on channels 0 and 1 while their buffer takes n + 6 samples in six cycles
    task bursts_at_bound();
      for (int i = 0; i < 4; i++) begin
        burst_t b;
        offer(i % 2, i % 2, 30, i < 2, 4, b);
      end
      while (pending[0].size() > 0 || pending[1].size() > 0)
        #(200.0);
    endtask

    // Run the pattern with runs of the given length for the given number of hundred-cycle periods
    task pattern_periods(input int run_length, input int periods);
      while (fe_cycle[0] % 100 != 99)
        @(negedge clk_fe);
      run.pattern_run = run_length;
      repeat (100 * periods)
        @(negedge clk_fe);
    endtask

    // Seven cycles of both lanes to buffer 0 are one sample beyond the staging FIFO, so each such run must
    // drop exactly the lane 1 sample of its seventh cycle, which belongs to channel 1
    task bursts_beyond_bound();
      logic [31:0] data;
      burst_t cut;

      // channel 1's burst runs alone on engine 0, slice on slice, when the first drop cuts it
      progress("runs of seven cycles to buffer 0");
      offer(1, 1, 200, 1'b0, 0, cut);
      mark_disturbed(1);
      run.bound_free = 1'b1;
      pattern_periods(7, 10);
      pattern_periods(6, 1);
      run.bound_free = 1'b0;
      drain_channel(1, 2000.0);

      // the sequencer counts a drop when it reads the marker, 32 samples later
      #(4000.0);
      reg_read32(REG_DROP, data);
      check(data == 32'd0, $sformatf("channel 0: DROP_COUNT %h after ten runs of seven cycles", data));
      reg_read32(REG_DROP + 10'd1, data);
      check(data == 32'h8000_000A, $sformatf("channel 1: DROP_COUNT %h after ten runs of seven cycles, expected 10 and the flag",
                                             data));
      reg_expect(REG_STATUS, 32'h400, 32'h400, "drop sticky flag after the runs of seven cycles");
      reg_write32(REG_DROP + 10'd1, 32'h0);
      reg_write32(REG_STATUS_CLR, 32'h400);

      // later bursts start on their named samples
      for (int i = 0; i < 2; i++) begin
        burst_t b;
        offer(i, 2 + i, 20, 1'b1, 4, b);
      end
    endtask

    // A context held by another channel, then handed over
    task bursts_busy();
      burst_t a;
      burst_t b;
      offer(4, 5, 30, 1'b1, 4, a);
      offer_rejected(5, 5, 20, serial[5] + 60, BUSY);
      while (!(a.done))
        #(20.0);
      #(500.0);
      offer(5, 5, 20, 1'b0, 4, b);
      offer(5, 5, 16, 1'b0, 4, b);
      offer(4, 6, 20, 1'b1, 4, b);
    endtask

    // Same channel, same context, back to back
    task bursts_same_context();
      burst_t b;
      offer(8, 2, 16, 1'b1, 0, b);
      offer(8, 2, 12, 1'b0, 0, b);
      offer(8, 2, 8, 1'b0, 2, b);
    endtask

    // Seeded bursts back to back on channels 14 and 15, each opening as the one before ends
    task bursts_seeded_back_to_back();
      for (int i = 0; i < 6; i++) begin
        burst_t b;
        offer(14 + i % 2, 12 + i % 2, N_MIN + 2 * (i / 2), 1'b1, 0, b);
      end
    endtask

    // X Y X Y on one channel
    task bursts_alternate_context();
      burst_t b;
      offer(10, 6, 8, 1'b1, 0, b);
      offer(10, 10, 8, 1'b1, 0, b);
      offer(10, 6, 8, 1'b0, 0, b);
      offer(10, 10, 8, 1'b0, 0, b);
    endtask

    // A descriptor behind the channel's known position
    task bursts_late();
      burst_t b;
      logic [31:0] data;
      while (!(serial[9] > 100))
        #(20.0);
      reg_read32(REG_POSITION + 10'd9, data);
      check(data[16] == 1'b1 && int'(data[15:0]) > serial[9] - base[9] - 60,
            $sformatf("channel 9: POSITION %h after %0d samples", data, serial[9] - base[9]));
      offer_rejected(9, 1, 20, serial[9] - 80, LATE);
      next_start[9] = serial[9] + 16;
      offer(9, 1, 20, 1'b1, 2, b);
    endtask

    // Short bursts are rejected, the shortest accepted one runs
    task bursts_short();
      burst_t b;
      offer_rejected(12, 0, 1, serial[12] + 100, SHORT);
      offer_rejected(12, 0, 0, serial[12] + 100, SHORT);
      offer_rejected(12, 0, N_MIN - 1, serial[12] + 100, SHORT);
      offer(12, 0, N_MIN, 1'b1, 0, b);
      offer(12, 0, N_MIN, 1'b0, 0, b);
      offer(12, 4, N_MIN + 1, 1'b1, 3, b);
      offer(12, 0, N_MIN, 1'b0, 0, b);
      offer(12, 4, N_MIN, 1'b0, 0, b);
    endtask

    // Malformed, overlapping and surplus descriptors
    task bursts_malformed();
      burst_t a;
      burst_t b;
      burst_t c;
      int start;
      start = serial[13] + 40;
      a = new_burst(13, 1, 20, 1'b1, start, MALFORMED);
      a.modulation = 3;
      send(a);
      a = new_burst(13, 1, 20, 1'b1, start, MALFORMED);
      a.reserved = 6'h20;
      send(a);
      a = new_burst(13, 1, 20, 1'b1, start, MALFORMED);
      a.preamble = 21;
      send(a);

      // two accepted, an overlapping and a third one
      a = new_burst(13, 1, 20, 1'b1, start, ACCEPT);
      send(a);
      b = new_burst(13, 1, 20, 1'b1, start + 10, OVERLAP);
      send(b);
      b = new_burst(13, 1, 20, 1'b0, start + 62, ACCEPT);
      send(b);
      c = new_burst(13, 1, 20, 1'b0, start + 200, FULL);
      send(c);
      next_start[13] = start + 200;
      while (!(b.done))
        #(20.0);
    endtask

    // Test: descriptor outcomes and burst lengths
    task test_bursts();
      logic [31:0] data;
      bring_up();
      foreach (channel_on[c])
        channel_start(c);

      // channels 0 and 1 write their markers at the average rate, then take the pattern at the bound
      #(1000.0);
      run.pattern_run = 6;
      run.pattern_on = 1'b1;
      progress("buffer 0 at the arrival bound");
      fork
        begin
          bursts_at_bound();
          check(run.bound_peak == BOUND_EXCESS, $sformatf("buffer 0 reached n + %0d, not the bound of n + %0d",
                                                          run.bound_peak, BOUND_EXCESS));
          for (int c = 0; c < 2; c++) begin
            reg_read32(REG_DROP + 10'(c), data);
            check(data == 32'd0, $sformatf("channel %0d: DROP_COUNT %h at the arrival bound", c, data));
          end
          bursts_beyond_bound();
        end
        bursts_busy();
        bursts_same_context();
        bursts_seeded_back_to_back();
        bursts_alternate_context();
        bursts_late();
        bursts_short();
        bursts_malformed();
      join
      drain(500.0, 50000.0);
      progress("bursts done");
      check(run.unchecked == 0, "symbols on unknown contexts");
      check_no_drops("bursts");
      check_counters("bursts");
      reg_expect(REG_STATUS, 32'h200, 32'h200, "late sticky flag");
      reg_write32(REG_STATUS_CLR, 32'h200);
      reg_expect(REG_STATUS, 32'h200, 32'h0, "late sticky flag after clearing");

      // clear the counters by writing them
      for (int k = 0; k < 8; k++)
        reg_write32(REG_REJECT + 10'(k), 32'h0);
      for (int k = 0; k < 8; k++) begin
        reg_read32(REG_REJECT + 10'(k), data);
        check(data[15:0] == 16'd0, $sformatf("counter %h reads %0d after clearing", REG_REJECT + 10'(k), data));
      end
    endtask

    // Test: the longest burst alone on engine 1, and more than 4,096 samples dropped on engine 0. Only the
    // length is under test in the longest burst, so its channel sends at four times its rate, which one
    // engine sustains, on purpose outside the arrival bound. Channels 0 and 1 send at five times their rate
    // while engine 0 is disabled, also on purpose, to reach the drop sooner.
    task test_long();
      burst_t long_burst;
      bring_up();
      spacing[6] = SPACING_FAST;
      run.bound_free = 1'b1;
      channel_start(0);
      channel_start(1);
      channel_start(6);
      #(500.0);
      offer(6, 2, N_MAX, 1'b1, 4, long_burst);
      progress("longest burst offered");
      fork
        long_drop();
      join_none
      while (!long_burst.done && $realtime < 300000.0)
        #(1000.0);
      progress("longest burst done");
      check(long_burst.done && long_burst.delivered == N_MAX,
            $sformatf("longest burst delivered %0d symbols", long_burst.delivered));
      offer(6, 2, N_MIN, 1'b0, 4, long_burst);
      wait_jobs();
      drain(500.0, 50000.0);
      check(run.unchecked == 0, "symbols on unknown contexts");
      check_no_drops("long");
      check_counters("long");
    endtask

    // Hold engine 0 disabled under open bursts until more than 4,096 samples of each channel are dropped
    task long_drop();
      burst_t b[2];
      logic [31:0] data;
      int at_hold[2];
      jobs[0]++;
      offer(0, 0, 60, 1'b1, 4, b[0]);
      offer(1, 1, 60, 1'b1, 4, b[1]);
      while (b[0].delivered < 5 || b[1].delivered < 5)
        #(100.0);
      reg_write32(REG_CTRL, 32'h0000_000E);
      mark_disturbed(0);
      mark_disturbed(1);
      at_hold[0] = serial[0];
      at_hold[1] = serial[1];
      spacing[0] = SPACING_FLOOD;
      spacing[1] = SPACING_FLOOD;
      progress("engine 0 disabled under open bursts");
      while (serial[0] - at_hold[0] < 4400 || serial[1] - at_hold[1] < 4400)
        #(1000.0);
      spacing[0] = SPACING_NOMINAL;
      spacing[1] = SPACING_NOMINAL;
      reg_write32(REG_CTRL, 32'h0000_000F);
      progress("engine 0 enabled");
      drain_channel(0, 3000.0);
      drain_channel(1, 3000.0);
      #(3000.0);
      for (int c = 0; c < 2; c++) begin
        reg_read32(REG_DROP + 10'(c), data);
        $display("channel %0d: %0d samples dropped of %0d offered while engine 0 was disabled", c, data[15:0],
                 serial[c] - at_hold[c]);
        check(data[15:0] > 16'd4096 && data[15:0] <= 16'(serial[c] - at_hold[c]),
              $sformatf("channel %0d: %0d samples dropped while engine 0 was disabled", c, data[15:0]));
        check(data[31] == 1'b1, $sformatf("channel %0d: drop flag clear", c));
      end
      reg_expect(REG_STATUS, 32'h400, 32'h400, "drop sticky flag");
      for (int c = 0; c < 2; c++)
        reg_write32(REG_DROP + 10'(c), 32'h0);
      reg_write32(REG_STATUS_CLR, 32'h400);

      // later bursts start on their named samples
      for (int i = 0; i < 2; i++) begin
        burst_t x;
        offer(i, 2 + i, 20, 1'b1, 4, x);
      end
      jobs[0]--;
    endtask

    // Wait until a channel has sent the given number of samples from a burst's start
    task wait_samples(input burst_t b, input int count);
      while (serial[b.channel] - b.start < count)
        #(10.0);
    endtask

    // Run the next burst on the engine's last channel alone, so that the round robin starts from the first
    task last_channel_first(input int e, input int slot);
      burst_t b;
      offer(4 * e + 3, slot, N_MIN, 1'b1, 0, b);
      while (!b.done)
        #(100.0);
    endtask

    // The first slice of a burst of 49 symbols takes the whole burst when all its samples are present, while
    // the engine's other channels are ready
    task slices_tail();
      burst_t tail;
      burst_t other[4];
      slice_record found[$];
      slice_record after;
      progress("burst of 49 symbols with the other channels of engine 0 ready");
      last_channel_first(0, 3);
      reg_write32(REG_CTRL, 32'h0000_000E);
      wait_status(32'h1, 32'h1, 5000.0, "engine 0 idle");

      // Channel 0 sends its 120 samples while engine 0 is disabled. Channels 1 to 3 start later, so that each
      // is ready at the enable and none overflows while it waits for its turn.
      next_start[0] = serial[0] + START_LEAD;
      offer(0, 0, 49, 1'b1, 4, tail);
      for (int c = 1; c < 4; c++) begin
        next_start[c] = serial[c] + START_LEAD + 36 + 18 * c;
        offer(c, c, 40, 1'b1, 4, other[c]);
      end

      // enable so that about 123 samples are present at the command, of the 128 in the region
      wait_samples(tail, 122);
      run.slice_watch = 1'b1;
      reg_write32(REG_CTRL, 32'h0000_000F);
      while (!tail.done || !other[1].done || !other[2].done || !other[3].done)
        #(200.0);
      close_slices();

      // one slice of the whole burst, then the next channel within the gap
      slices_of(0, tail.start, found);
      foreach (found[i])
        $display("channel 0 burst of 49: slice %0d of %0d symbols from symbol %0d", i, found[i].length, found[i].start);
      check(found.size() == 1 && found[0].length == 49,
            $sformatf("burst of 49 symbols ran as %0d slices, the first of %0d", found.size(),
                      (found.size() > 0) ? found[0].length : 0));
      after = null;
      foreach (slices[i])
        if (found.size() > 0 && slices[i].engine == 0 && slices[i].first_ns > found[found.size() - 1].last_ns
            && (after == null || slices[i].first_ns < after.first_ns))
          after = slices[i];
      check(after != null, "no slice after the burst of 49 symbols");
      if (after != null) begin
        $display("gap after the slice of 49: %0.1f clk_core cycles to channel %0d", after.gap_cycles, after.channel);
        check(after.gap_cycles <= GAP_LIMIT + 0.5,
              $sformatf("%0.1f clk_core cycles after the slice of 49 symbols", after.gap_cycles));
      end
      slices.delete();
    endtask

    // Bursts of S_MIN symbols end on all four engines together, and each engine's next burst is seeded
    task slices_aligned();
      burst_t warm[ENGINES];
      burst_t first[ENGINES];
      burst_t second[ENGINES];
      real ends[ENGINES];
      real spread;
      progress("bursts of S_MIN ending on all four engines together, seeded bursts next");

      // a context for slot 9 of every engine from channel 4e, which is then the most recent slice
      for (int e = 0; e < ENGINES; e++)
        offer(4 * e, 9, N_MIN, 1'b1, 0, warm[e]);
      for (int e = 0; e < ENGINES; e++)
        while (!warm[e].done)
          #(100.0);
      reg_write32(REG_CTRL, 32'h0);
      wait_status(32'hF, 32'hF, 5000.0, "engines idle");

      // the same two bursts on every engine while all are disabled, with every sample and seed in place
      for (int e = 0; e < ENGINES; e++) begin
        next_start[4 * e + 1] = serial[4 * e + 1] + START_LEAD;
        offer(4 * e + 1, 9, N_MIN, 1'b0, 0, first[e]);
        next_start[4 * e + 2] = serial[4 * e + 2] + START_LEAD;
        offer(4 * e + 2, 10, 12, 1'b1, 0, second[e]);
      end
      for (int e = 0; e < ENGINES; e++) begin
        wait_samples(first[e], 2 * N_MIN + 22);
        wait_samples(second[e], 2 * 12 + 22);
      end
      #(2000.0);
      run.slice_watch = 1'b1;
      reg_write32(REG_CTRL, 32'h0000_000F);
      for (int e = 0; e < ENGINES; e++)
        while (!second[e].done)
          #(100.0);
      close_slices();

      // every engine goes from the one slice of S_MIN to the seeded burst within the gap
      for (int e = 0; e < ENGINES; e++) begin
        slice_record runs_first[$];
        slice_record runs_second[$];
        slices_of(4 * e + 1, first[e].start, runs_first);
        slices_of(4 * e + 2, second[e].start, runs_second);
        if (runs_first.size() != 1 || runs_second.size() == 0) begin
          fail($sformatf("engine %0d: %0d slices of the burst of S_MIN, %0d of the seeded burst", e,
                         runs_first.size(), runs_second.size()));
          continue;
        end
        ends[e] = runs_first[0].last_ns;
        $display("engine %0d: slice of %0d symbols ends at %0.1f ns, seeded burst %0.1f clk_core cycles later", e,
                 runs_first[0].length, ends[e], runs_second[0].gap_cycles);
        check(runs_first[0].length == N_MIN, $sformatf("engine %0d: first slice of %0d symbols", e,
                                                       runs_first[0].length));
        check(runs_second[0].first_ns > runs_first[0].last_ns && runs_second[0].gap_cycles <= GAP_LIMIT + 0.5,
              $sformatf("engine %0d: %0.1f clk_core cycles from the slice of S_MIN to the seeded burst", e,
                        runs_second[0].gap_cycles));
      end

      // the case holds only if the four swaps meet
      spread = 0.0;
      for (int e = 1; e < ENGINES; e++)
        for (int k = 0; k < e; k++)
          if ((ends[e] - ends[k]) / core_period > spread || (ends[k] - ends[e]) / core_period > spread)
            spread = (ends[e] > ends[k] ? ends[e] - ends[k] : ends[k] - ends[e]) / core_period;
      $display("the four slices of S_MIN end within %0.1f clk_core cycles", spread);
      check(spread <= 8.5, $sformatf("the four slices of S_MIN end %0.1f clk_core cycles apart", spread));
      slices.delete();
    endtask

    // Test: slice lengths and gaps at the limits of the slice rules
    task test_slices();
      bring_up();
      foreach (channel_on[c])
        channel_start(c);
      #(1000.0);
      slices_tail();
      drain(500.0, 50000.0);
      slices_aligned();
      drain(500.0, 50000.0);
      check(run.unchecked == 0, "symbols on unknown contexts");
      check_no_drops("slices");
      check_counters("slices");
    endtask

    // Read the positions of channels 0 to 3 in turn and keep each one's most unread samples. The count sent
    // is taken at the request and at the acknowledge, and the true count at the read lies between them. Where
    // no sample arrived in between, the count is exact.
    task watch_unread(input real until_ns, output int peak_low[4], output int peak_high[4], output int peak_exact[4],
                      output int exact_reads);
      logic [31:0] data;
      bit dropped;
      dropped = 1'b0;
      exact_reads = 0;
      foreach (peak_low[c]) begin
        peak_low[c] = 0;
        peak_high[c] = 0;
        peak_exact[c] = 0;
      end
      while ($realtime < until_ns) begin
        for (int c = 0; c < 4; c++) begin
          int sent_before;
          int low;
          int high;
          sent_before = serial[c] - base[c];
          reg_read32(REG_POSITION + 10'(c), data);
          if (!data[16])
            continue;
          low = int'(16'(sent_before - int'(data[15:0])));
          high = int'(16'(serial[c] - base[c] - int'(data[15:0])));
          if (low > peak_low[c])
            peak_low[c] = low;
          if (low == high) begin
            exact_reads++;
            if (low > peak_exact[c])
              peak_exact[c] = low;
          end
          if (high > peak_high[c]) begin
            peak_high[c] = high;
            if (high > UNREAD_BUDGET - 10)
              progress($sformatf("channel %0d: %0d to %0d samples unread", c, low, high));
          end
        end

        // report the first drop at once, since the bursts that it cuts end the run soon after
        if (!dropped) begin
          reg_read32(REG_STATUS, data);
          if (data[10]) begin
            dropped = 1'b1;
            progress($sformatf("drop flag set, most unread so far %0d, %0d, %0d, %0d", peak_high[0], peak_high[1],
                               peak_high[2], peak_high[3]));
          end
        end
      end
    endtask

    // Test: the buffer budget in its worst case. Engine 0's four channels send at the full nominal rate in
    // bunches at the arrival bound, sym_ready stays high, and the slices start at their longest.
    task test_budget();
      burst_t b[4];
      int peak_low[4];
      int peak_high[4];
      int peak_exact[4];
      int exact_reads;
      real widest_gap;
      real settled_ns;
      int histogram[64];
      int longest;
      int shortest;
      int total;
      int count;
      logic [31:0] data;
      bring_up();
      for (int c = 0; c < 4; c++)
        channel_start(c);
      #(1000.0);
      last_channel_first(0, 7);

      // the four bursts start together, and the slices grow to what the load brings
      progress("four long bursts on engine 0 at the arrival bound");
      run.bunch_on = 1'b1;
      for (int c = 0; c < 4; c++) begin
        next_start[c] = serial[c] + START_LEAD;
        offer(c, c, 700, 1'b1, 0, b[c]);
      end
      run.slice_watch = 1'b1;
      settled_ns = $realtime + 20000.0;
      watch_unread($realtime + 120000.0, peak_low, peak_high, peak_exact, exact_reads);
      for (int c = 0; c < 4; c++)
        while (!b[c].done)
          #(200.0);
      close_slices();

      // slice lengths while the bursts ran
      foreach (histogram[k])
        histogram[k] = 0;
      longest = 0;
      shortest = 1000;
      widest_gap = 0.0;
      total = 0;
      count = 0;
      foreach (slices[i]) begin
        if (slices[i].engine != 0 || slices[i].start + slices[i].length >= 700)
          continue;
        histogram[(slices[i].length < 63) ? slices[i].length : 63]++;
        if (slices[i].first_ns > settled_ns && slices[i].gap_cycles > widest_gap)
          widest_gap = slices[i].gap_cycles;
        if (slices[i].first_ns > settled_ns && slices[i].gap_cycles > GAP_LIMIT)
          $display("  gap of %0.1f cycles before channel %0d symbol %0d at %0.2f us", slices[i].gap_cycles,
                   slices[i].channel, slices[i].start, slices[i].first_ns / 1000.0);
        if (slices[i].length > longest)
          longest = slices[i].length;
        if (slices[i].length < shortest)
          shortest = slices[i].length;
        total += slices[i].length;
        count++;
      end
      $display("%0d slices before the bursts' ends, %0d to %0d symbols, mean %0.1f", count, shortest, longest,
               real'(total) / ((count > 0) ? count : 1));
      for (int k = 0; k < 64; k++)
        if (histogram[k] > 0)
          $display("  %0d slices of %0d symbols", histogram[k], k);
      $display("longest time between two slices: %0.1f clk_core cycles from last to first symbol", widest_gap);
      check(count > 40, $sformatf("only %0d slices seen", count));
      check(widest_gap <= GAP_LIMIT + 0.5, $sformatf("%0.1f clk_core cycles between two slices", widest_gap));
      $display("%0d position reads with no sample arriving during the read", exact_reads);
      check(exact_reads > 100, $sformatf("only %0d exact position reads", exact_reads));
      for (int c = 0; c < 4; c++) begin
        reg_read32(REG_DROP + 10'(c), data);
        $display("channel %0d: most unread samples %0d (reads between %0d and %0d), budget %0d, %0d words of 128 in use; %0d samples dropped",
                 c, peak_exact[c], peak_low[c], peak_high[c], UNREAD_BUDGET, peak_exact[c] + KEEP, data[15:0]);
        check(data == 32'd0, $sformatf("channel %0d: DROP_COUNT %h at the arrival bound", c, data));
        check(peak_exact[c] <= UNREAD_BUDGET, $sformatf("channel %0d: %0d samples unread, over the budget of %0d", c,
                                                        peak_exact[c], UNREAD_BUDGET));
      end
      slices.delete();
      drain(500.0, 50000.0);
      check(run.unchecked == 0, "symbols on unknown contexts");
      check_no_drops("budget");
      check_counters("budget");
    endtask

    // Offer back-to-back bursts on a channel while traffic runs, each channel on its own context
    task worst_traffic(input int c);
      int shortest;
      int longest;
      shortest = WORST_MIN_LENGTH;
      longest = WORST_MAX_LENGTH;
      void'($value$plusargs("min_length=%d", shortest));
      void'($value$plusargs("max_length=%d", longest));
      while (run.traffic_on) begin
        burst_t b;
        logic [31:0] h;
        int length;
        h = mix(c, next_start[c], 23);
        length = shortest + int'(h[15:0]) % (longest - shortest + 1);
        wait_room(c);
        if (!run.traffic_on)
          break;
        offer(c, c % 4, length, !engine_model[c / 4].known[c % 4], 0, b);
        if ($test$plusargs("trace"))
          progress($sformatf("channel %0d: burst of %0d symbols at %0d, seeded %0b, %0d samples sent", c, length,
                             b.start - base[c], b.seeded, serial[c] - base[c]));
      end
    endtask

    // Print engine 0's slices, the longest intervals between a channel's slices, the unread samples and the
    // drops seen so far
    function void worst_report();
      slice_record s0[$];
      int histogram[64];
      int longest;
      int total;
      real widest_gap;
      worst_reported = 1'b1;
      foreach (slices[i])
        if (slices[i].engine == 0)
          s0.push_back(slices[i]);
      if (open_slice[0] != null)
        s0.push_back(open_slice[0]);

      // slice lengths, and the widest gap away from the hold
      foreach (histogram[k])
        histogram[k] = 0;
      longest = 0;
      total = 0;
      widest_gap = 0.0;
      foreach (s0[i]) begin
        histogram[(s0[i].length < 63) ? s0[i].length : 63]++;
        if (s0[i].length > longest)
          longest = s0[i].length;
        total += s0[i].length;
        if (i > 0 && s0[i].first_ns > worst_settled_ns && s0[i].first_ns < worst_offered_ns
            && !(s0[i].first_ns > worst_hold_ns[0] && s0[i - 1].last_ns < worst_hold_ns[1] + 200.0)
            && s0[i].gap_cycles > widest_gap)
          widest_gap = s0[i].gap_cycles;
      end
      $display("RESULT engine 0: %0d slices, longest %0d symbols, mean %0.1f", s0.size(), longest,
               real'(total) / ((s0.size() > 0) ? s0.size() : 1));
      for (int k = 40; k < 64; k++)
        if (histogram[k] > 0)
          $display("  %0d slices of %0d symbols", histogram[k], k);
      $display("RESULT widest gap between two slices while bursts were offered, away from the hold: %0.1f clk_core cycles from last to first symbol",
               widest_gap);
      if ($test$plusargs("trace"))
        foreach (s0[i])
          $display("  slice at %0.2f us: channel %0d symbols %0d to %0d of the burst at %0d, %0.0f idle cycles before it",
                   s0[i].first_ns / 1000.0, s0[i].channel, s0[i].start, s0[i].start + s0[i].length - 1,
                   s0[i].burst_start - base[s0[i].channel], s0[i].gap_cycles);

      // A channel's command is queued within four cycles of the start of the slice before its own, so the
      // starts of those slices give the times of its commands. Its new samples wait from one command to the
      // next, or over two commands where the one between them only ends a burst.
      for (int c = 0; c < 4; c++) begin
        int own[$];
        foreach (s0[i])
          if (i > 0 && s0[i].channel == c && s0[i - 1].first_ns > worst_settled_ns)
            own.push_back(i);
        for (int span = 1; span <= 2; span++) begin
          int best;
          real best_ns;
          real growth_ns;
          string order;
          best = -1;
          best_ns = 0.0;
          for (int k = span; k < own.size(); k++) begin
            real length_ns;
            if (span == 2 && s0[own[k - 1]].burst_start == s0[own[k]].burst_start)
              continue;
            if (s0[own[k] - 1].first_ns > worst_hold_ns[0] - 3000.0 && s0[own[k - span] - 1].first_ns < worst_hold_ns[1])
              continue;
            length_ns = s0[own[k] - 1].first_ns - s0[own[k - span] - 1].first_ns;
            if (length_ns > best_ns) begin
              best_ns = length_ns;
              best = k;
            end
          end
          if (best < 0)
            continue;
          growth_ns = s0[own[best] - 1].last_ns - s0[own[best - span] - 1].first_ns;
          order = "";
          for (int k = own[best - span] - 1; k <= own[best]; k++)
            order = {order, $sformatf(" %0d:%0d", s0[k].channel, s0[k].length),
                     (k < own[best]) ? $sformatf(" (+%0.0f)", s0[k + 1].gap_cycles) : ""};
          if (span == 1)
            $display("RESULT channel %0d: longest interval between two commands %0.0f clk_core cycles, before the slice at %0.2f us; unread samples grow for %0.0f cycles, %0.1f samples at the nominal rate",
                     c, best_ns / core_period, s0[own[best]].first_ns / 1000.0, growth_ns / core_period,
                     growth_ns / (FE_PERIOD * SPACING_NOMINAL / 10.0));
          else
            $display("RESULT channel %0d: longest interval over a burst end %0.0f clk_core cycles, before the slice at %0.2f us; unread samples grow for %0.0f cycles, %0.1f samples at the nominal rate less %0d taken by the burst's last slice",
                     c, best_ns / core_period, s0[own[best]].first_ns / 1000.0, growth_ns / core_period,
                     growth_ns / (FE_PERIOD * SPACING_NOMINAL / 10.0), 2 * s0[own[best - 1]].length);
          $display("  slices (channel:symbols, +idle cycles before the next):%s", order);
        end
      end

      // unread samples and drops
      for (int c = 0; c < 4; c++)
        $display("RESULT channel %0d: most unread samples at least %0d (at %0.2f us), at most %0d, exact reads up to %0d; budget %0d; %0d samples dropped",
                 c, worst_peak_low[c], worst_peak_ns[c] / 1000.0, worst_peak_high[c], worst_peak_exact[c],
                 UNREAD_BUDGET, worst_drops[c]);
      $display("RESULT arrivals: at most %0d samples beyond one a cycle on a buffer, bound %0d", run.bound_peak,
               BOUND_EXCESS);
      if (worst_drop_ns > 0.0)
        $display("RESULT drop flag first seen at %0.2f us", worst_drop_ns / 1000.0);
      else
        $display("RESULT no drop seen");
    endfunction

    task worst_read_drops();
      logic [31:0] data;
      for (int c = 0; c < 4; c++) begin
        reg_read32(REG_DROP + 10'(c), data);
        worst_drops[c] = int'(data[15:0]);
      end
    endtask

    // Read the positions of channels 0 to 3 in turn and the drop flag. The count sent before the request
    // gives a value that the unread samples certainly reached, the count at the acknowledge a bound on it.
    // At the first drop the open bursts are marked disturbed and the figures are printed at once, because a
    // failing run ends 5 us after its first failure.
    task worst_watch();
      logic [31:0] data;
      while (!worst_stop) begin
        for (int c = 0; c < 4; c++) begin
          int sent_before;
          int low;
          int high;
          sent_before = serial[c] - base[c];
          reg_read32(REG_POSITION + 10'(c), data);
          if (!data[16])
            continue;
          low = int'(16'(sent_before - int'(data[15:0])));
          high = int'(16'(serial[c] - base[c] - int'(data[15:0])));
          if (low > worst_peak_low[c]) begin
            worst_peak_low[c] = low;
            worst_peak_ns[c] = $realtime;
            if (low > UNREAD_BUDGET - 6)
              progress($sformatf("channel %0d: at least %0d samples unread", c, low));
          end
          if (high > worst_peak_high[c])
            worst_peak_high[c] = high;
          if (low == high && low > worst_peak_exact[c])
            worst_peak_exact[c] = low;
        end

        if (worst_drop_ns == 0.0) begin
          reg_read32(REG_STATUS, data);
          if (data[10]) begin
            worst_drop_ns = $realtime;
            progress("drop flag set");
            run.traffic_on = 1'b0;
            for (int c = 0; c < 4; c++)
              mark_disturbed(c);
            worst_read_drops();
            if (!worst_reported)
              worst_report();
            fail($sformatf("samples dropped within the arrival bound: %0d, %0d, %0d, %0d on channels 0 to 3",
                           worst_drops[0], worst_drops[1], worst_drops[2], worst_drops[3]));
          end
        end
      end
    endtask

    // Test: the longest interval between a channel's commands that the interface specification allows.
    // Engine 0's four channels send at the nominal rate in bunches at the arrival bound, with back-to-back
    // bursts whose tails can take up to S_MAX + S_MIN - 1 symbols. Once the slices have settled, sym_ready is
    // held low for the time allowed at the full nominal load, which leaves every channel a backlog, so the
    // slices grow toward S_MAX while it drains.
    task test_budget_worst();
      real hold_ns;
      real observe_ns;
      real left_ns;
      logic [31:0] data;
      hold_ns = STALL_FULL_LOAD_NS;
      observe_ns = 110000.0;
      void'($value$plusargs("hold_ns=%f", hold_ns));
      void'($value$plusargs("observe_ns=%f", observe_ns));
      run.watchdog_ns = observe_ns + 100000.0;
      foreach (worst_peak_low[c]) begin
        worst_peak_low[c] = 0;
        worst_peak_high[c] = 0;
        worst_peak_exact[c] = 0;
        worst_peak_ns[c] = 0.0;
        worst_drops[c] = 0;
      end
      worst_drop_ns = 0.0;
      worst_reported = 1'b0;
      worst_stop = 1'b0;
      worst_settled_ns = 0.0;
      worst_offered_ns = 1.0e12;
      worst_hold_ns[0] = 0.0;
      worst_hold_ns[1] = 0.0;

      // A wider sample spacing, with +uniform, runs the same bursts below the nominal load
      bring_up();
      for (int c = 0; c < 4; c++) begin
        void'($value$plusargs("spacing=%d", spacing[c]));
        channel_start(c);
      end
      #(1000.0);
      last_channel_first(0, 7);

      // back-to-back bursts at the arrival bound
      progress("back-to-back bursts on engine 0's channels at the arrival bound");
      run.bunch_on = !$test$plusargs("uniform");
      run.traffic_on = 1'b1;
      for (int c = 0; c < 4; c++) begin
        automatic int channel = c;
        next_start[c] = serial[c] + START_LEAD;
        fork
          worst_traffic(channel);
        join_none
      end
      run.slice_watch = 1'b1;
      worst_settled_ns = $realtime + 10000.0;
      fork
        begin
          #(30000.0);
          if (hold_ns > 0.0) begin
            progress($sformatf("sym_ready low for %0.2f us", hold_ns / 1000.0));
            worst_hold_ns[0] = $realtime;
            run.sym_ready_mode = 2;
            #(hold_ns);
            run.sym_ready_mode = 0;
            worst_hold_ns[1] = $realtime;
            progress("sym_ready high again");
          end
        end
      join_none
      fork
        worst_watch();
      join_none

      // Print the figures after the first failure of any kind, before the run ends. A symbol that differs
      // from the model can come before the drop flag that explains it, so give the flag a poll first.
      fork
        while (!worst_reported) begin
          if (run.errors > 0) begin
            #(1500.0);
            if (!worst_reported) begin
              worst_read_drops();
              worst_report();
            end
          end
          #(200.0);
        end
      join_none
      #(observe_ns);

      // stop offering and let the bursts end at the rate their samples arrive
      worst_offered_ns = $realtime;
      stop_traffic();
      left_ns = 0.0;
      for (int c = 0; c < 4; c++) begin
        real channel_ns;
        channel_ns = 0.0;
        foreach (pending[c][i])
          channel_ns += (pending[c][i].start + 2 * pending[c][i].length + 22 - serial[c]) * FE_PERIOD
                        * spacing[c] / 10.0;
        if (channel_ns > left_ns)
          left_ns = channel_ns;
      end
      run.watchdog_ns = $realtime + left_ns + 40000.0;
      drain(500.0, left_ns + 20000.0);
      worst_stop = 1'b1;
      #(2000.0);
      if (!worst_reported) begin
        for (int c = 0; c < 4; c++) begin
          reg_read32(REG_DROP + 10'(c), data);
          worst_drops[c] = int'(data[15:0]);
        end
        worst_report();
      end
      close_slices();
      slices.delete();
      for (int c = 0; c < 4; c++) begin
        check(worst_drops[c] == 0, $sformatf("channel %0d: %0d samples dropped", c, worst_drops[c]));
        check(worst_peak_low[c] <= UNREAD_BUDGET, $sformatf("channel %0d: at least %0d samples unread, over the budget of %0d",
                                                            c, worst_peak_low[c], UNREAD_BUDGET));
      end
      check(run.unchecked == 0, "symbols on unknown contexts");
      check_no_drops("budget_worst");
      check_counters("budget_worst");
    endtask


    // Print every engine's slices and widest gap, the observed channels' unread samples and the drops of all
    // sixteen channels
    function void sixteen_report();
      sixteen_reported = 1'b1;
      for (int e = 0; e < ENGINES; e++) begin
        slice_record own[$];
        int longest;
        int total;
        real widest_gap;
        foreach (slices[i])
          if (slices[i].engine == e)
            own.push_back(slices[i]);
        if (open_slice[e] != null)
          own.push_back(open_slice[e]);
        longest = 0;
        total = 0;
        widest_gap = 0.0;
        foreach (own[i]) begin
          if (own[i].length > longest)
            longest = own[i].length;
          total += own[i].length;
          if (i > 0 && own[i].first_ns > sixteen_settled_ns && own[i].first_ns < sixteen_offered_ns
              && !(own[i].first_ns > worst_hold_ns[0] && own[i - 1].last_ns < worst_hold_ns[1] + 200.0)
              && own[i].gap_cycles > widest_gap)
            widest_gap = own[i].gap_cycles;
        end
        $display("RESULT engine %0d: %0d slices, longest %0d symbols, mean %0.1f, widest gap away from the hold %0.1f clk_core cycles from last to first symbol",
                 e, own.size(), longest, real'(total) / ((own.size() > 0) ? own.size() : 1), widest_gap);
      end
      for (int k = 0; k < 4; k++)
        $display("RESULT channel %0d: most unread samples at least %0d (at %0.2f us), at most %0d, exact reads up to %0d; budget %0d; %0d reads, at most %0.0f ns apart",
                 4 * sixteen_engine + k, sixteen_peak_low[k], sixteen_peak_ns[k] / 1000.0, sixteen_peak_high[k],
                 sixteen_peak_exact[k], UNREAD_BUDGET, sixteen_reads[k], sixteen_read_gap_ns[k]);
      $display("RESULT drops of channels 0 to 15: %0d %0d %0d %0d  %0d %0d %0d %0d  %0d %0d %0d %0d  %0d %0d %0d %0d",
               sixteen_drops[0], sixteen_drops[1], sixteen_drops[2], sixteen_drops[3], sixteen_drops[4],
               sixteen_drops[5], sixteen_drops[6], sixteen_drops[7], sixteen_drops[8], sixteen_drops[9],
               sixteen_drops[10], sixteen_drops[11], sixteen_drops[12], sixteen_drops[13], sixteen_drops[14],
               sixteen_drops[15]);
      $display("RESULT arrivals: at most %0d samples beyond one a cycle on a buffer, bound %0d", run.bound_peak,
               BOUND_EXCESS);
    endfunction

    task sixteen_read_drops();
      logic [31:0] data;
      for (int c = 0; c < CHANNELS; c++) begin
        reg_read32(REG_DROP + 10'(c), data);
        sixteen_drops[c] = int'(data[15:0]);
      end
    endtask

    // Read the positions of the observed engine's channels in turn. The core takes a position between the
    // rise of reg_req and that of reg_ack, so a read's interval runs from the request of the channel's read
    // before it to its own acknowledge, the longest that the channel can have gone unseen. The drop flag is
    // not read here, because a fifth read would part a channel's reads by more than 1 us.
    task sixteen_watch();
      logic [31:0] data;
      real last_request[4];
      foreach (last_request[k])
        last_request[k] = -1.0;
      while (!sixteen_stop) begin
        for (int k = 0; k < 4; k++) begin
          int c;
          int sent_before;
          int low;
          int high;
          c = 4 * sixteen_engine + k;
          sent_before = serial[c] - base[c];
          reg_read32(REG_POSITION + 10'(c), data);
          if (last_request[k] >= 0.0 && run.ack_rise_time - last_request[k] > sixteen_read_gap_ns[k])
            sixteen_read_gap_ns[k] = run.ack_rise_time - last_request[k];
          last_request[k] = run.request_rise_time;
          if (!data[16])
            continue;
          sixteen_reads[k]++;
          low = int'(16'(sent_before - int'(data[15:0])));
          high = int'(16'(serial[c] - base[c] - int'(data[15:0])));
          if (low > sixteen_peak_low[k]) begin
            sixteen_peak_low[k] = low;
            sixteen_peak_ns[k] = $realtime;
            if (low > UNREAD_BUDGET - 6)
              progress($sformatf("channel %0d: at least %0d samples unread", c, low));
          end
          if (high > sixteen_peak_high[k])
            sixteen_peak_high[k] = high;
          if (low == high && low > sixteen_peak_exact[k])
            sixteen_peak_exact[k] = low;
        end
      end
    endtask

    // Test: budget_worst's load on all sixteen channels at once. Every channel sends its nominal bunches, the
    // engines' bunches in turn so that the two lanes carry them, with back-to-back bursts on its own context,
    // and sym_ready is held low for the time allowed at the full nominal load, so that every buffer, the
    // sequencer's queues and the merge FIFOs fill together. The register port reads the positions of one
    // engine's channels (+observe_engine) and the drop counters of all sixteen.
    task test_budget_sixteen();
      real hold_ns;
      real observe_ns;
      real left_ns;
      logic [31:0] data;
      hold_ns = STALL_FULL_LOAD_NS;
      observe_ns = 110000.0;
      sixteen_engine = 0;
      void'($value$plusargs("hold_ns=%f", hold_ns));
      void'($value$plusargs("observe_ns=%f", observe_ns));
      void'($value$plusargs("observe_engine=%d", sixteen_engine));
      if (sixteen_engine < 0 || sixteen_engine >= ENGINES) begin
        fail($sformatf("no engine %0d to observe", sixteen_engine));
        return;
      end
      run.watchdog_ns = observe_ns + 100000.0;
      foreach (sixteen_peak_low[k]) begin
        sixteen_peak_low[k] = 0;
        sixteen_peak_high[k] = 0;
        sixteen_peak_exact[k] = 0;
        sixteen_peak_ns[k] = 0.0;
        sixteen_read_gap_ns[k] = 0.0;
        sixteen_reads[k] = 0;
      end
      foreach (sixteen_drops[c])
        sixteen_drops[c] = 0;
      sixteen_reported = 1'b0;
      sixteen_stop = 1'b0;
      sixteen_settled_ns = 0.0;
      sixteen_offered_ns = 1.0e12;
      worst_hold_ns[0] = 0.0;
      worst_hold_ns[1] = 0.0;

      // A wider sample spacing, with +uniform, runs the same bursts below the nominal load
      bring_up();
      for (int c = 0; c < CHANNELS; c++) begin
        void'($value$plusargs("spacing=%d", spacing[c]));
        channel_start(c);
      end
      #(1000.0);
      for (int e = 0; e < ENGINES; e++)
        last_channel_first(e, 7);

      // back-to-back bursts on every channel
      progress($sformatf("back-to-back bursts on all sixteen channels, engine %0d's channels observed", sixteen_engine));
      // start the bunches after a quiet tenth of a hundred cycles, so that no even sample adds to engine 0's
      // first bunch
      if (!$test$plusargs("uniform")) begin
        do
          @(posedge clk_fe);
        while (fe_cycle[0] % 100 != 85);
        run.bunch_all = 1'b1;
        ready_list.delete();
      end
      run.traffic_on = 1'b1;
      for (int c = 0; c < CHANNELS; c++) begin
        automatic int channel = c;
        next_start[c] = serial[c] + START_LEAD;
        fork
          worst_traffic(channel);
        join_none
      end
      run.slice_watch = 1'b1;
      sixteen_settled_ns = $realtime + 10000.0;
      fork
        begin
          #(30000.0);
          if (hold_ns > 0.0) begin
            progress($sformatf("sym_ready low for %0.2f us", hold_ns / 1000.0));
            worst_hold_ns[0] = $realtime;
            run.sym_ready_mode = 2;
            #(hold_ns);
            run.sym_ready_mode = 0;
            worst_hold_ns[1] = $realtime;
            progress("sym_ready high again");
          end
        end
      join_none
      fork
        sixteen_watch();
      join_none

      // Print the figures after the first failure of any kind, before the run ends. The watch stops first, so
      // that the sixteen counter reads fit in the 5 us that a failing run has left.
      fork
        while (!sixteen_reported) begin
          if (run.errors > 0) begin
            sixteen_stop = 1'b1;
            #(500.0);
            if (!sixteen_reported) begin
              sixteen_read_drops();
              sixteen_report();
            end
          end
          #(200.0);
        end
      join_none
      #(observe_ns);

      // stop offering and let the bursts end at the rate their samples arrive
      sixteen_offered_ns = $realtime;
      stop_traffic();
      left_ns = 0.0;
      for (int c = 0; c < CHANNELS; c++) begin
        real channel_ns;
        channel_ns = 0.0;
        foreach (pending[c][i])
          channel_ns += (pending[c][i].start + 2 * pending[c][i].length + 22 - serial[c]) * FE_PERIOD
                        * spacing[c] / 10.0;
        if (channel_ns > left_ns)
          left_ns = channel_ns;
      end
      run.watchdog_ns = $realtime + left_ns + 40000.0;
      drain(500.0, left_ns + 20000.0);
      sixteen_stop = 1'b1;
      #(2000.0);
      if (!sixteen_reported) begin
        sixteen_read_drops();
        sixteen_report();
      end
      close_slices();
      slices.delete();
      for (int c = 0; c < CHANNELS; c++)
        check(sixteen_drops[c] == 0, $sformatf("channel %0d: %0d samples dropped", c, sixteen_drops[c]));
      for (int k = 0; k < 4; k++) begin
        check(sixteen_peak_low[k] <= UNREAD_BUDGET, $sformatf("channel %0d: at least %0d samples unread, over the budget of %0d",
                                                              4 * sixteen_engine + k, sixteen_peak_low[k], UNREAD_BUDGET));
        check(sixteen_read_gap_ns[k] > 0.0 && sixteen_read_gap_ns[k] <= 1000.0,
              $sformatf("channel %0d: reads up to %0.0f ns apart, over 1 us", 4 * sixteen_engine + k,
                        sixteen_read_gap_ns[k]));
        check(sixteen_reads[k] > 50, $sformatf("channel %0d: only %0d position reads", 4 * sixteen_engine + k,
                                               sixteen_reads[k]));
      end
      check(run.unchecked == 0, "symbols on unknown contexts");
      check_no_drops("budget_sixteen");
      check_counters("budget_sixteen");
    endtask

    // Send the bunched arrival of hold_sustained. In cycles 10g to 10g + 9 of every hundred, lane 0 carries
    // channel g and lane 1 channel g + 8, so each buffer takes one sample a cycle for 20 cycles.
    task hold_bunch_samples();
      int cycle;
      cycle = 0;
      forever begin
        @(negedge clk_fe);
        if (cycle % 100 < 80) begin
          int g;
          g = (cycle % 100) / 10;
          smp_data = {lane_word(g + 8, serial[g + 8]), lane_word(g, serial[g])};
          for (int c = g; c < CHANNELS; c += 8) begin
            arrival[c].push_back($realtime);
            serial[c]++;
          end
          smp_valid = 1'b1;
        end
        else begin
          smp_valid = 1'b0;
        end
        cycle++;
      end
    endtask

    // Offer the sustained workload's bursts on a channel: 40 to 240 symbols, each 1 to 8 samples after the end
    // of the one before or, one time in five, right at it, half of them seeded, on any of the channel's contexts
    task hold_traffic(input int c);
      while (run.traffic_on) begin
        burst_t b;
        logic [31:0] h;
        int length;
        int slot;
        int gap;
        h = mix(c, next_start[c], 29);
        length = 40 + int'(h[15:0]) % 201;
        slot = (c % 4) + 4 * int'(h[17:16]);
        gap = (int'(h[25:18]) % 5 == 0) ? 0 : 1 + int'(h[28:26]);
        wait_room(c);
        if (!run.traffic_on)
          break;
        offer(c, slot, length, !engine_model[c / 4].known[slot] || h[31], gap, b);
      end
    endtask

    // Hold sym_ready low for hold_ns and then high for flow_ns, again and again until until_ns
    task hold_schedule(input real first_ns, input real hold_ns, input real flow_ns, input real until_ns);
      delay_until(first_ns);
      while (hold_ns > 0.0 && $realtime + hold_ns <= until_ns && !hold_stop) begin
        hold_count++;
        progress($sformatf("hold %0d: sym_ready low for %0.2f us", hold_count, hold_ns / 1000.0));
        run.sym_ready_mode = 2;
        #(hold_ns);
        run.sym_ready_mode = 0;
        #(flow_ns);
      end
    endtask

    task hold_read_drops();
      logic [31:0] data;
      for (int c = 0; c < CHANNELS; c++) begin
        reg_read32(REG_DROP + 10'(c), data);
        hold_drops[c] = int'(data[15:0]);
      end
      reg_read32(REG_ABORTED, data);
      hold_aborted = int'(data[15:0]);
    endtask

    function void hold_report();
      int most;
      hold_reported = 1'b1;
      most = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        $display("RESULT channel %0d: most unread samples at least %0d (at %0.2f us), at most %0d; %0d reads; %0d samples dropped",
                 c, hold_peak_low[c], hold_peak_ns[c] / 1000.0, hold_peak_high[c], hold_reads[c], hold_drops[c]);
        if (hold_peak_low[c] > most)
          most = hold_peak_low[c];
      end
      $display("RESULT holds of %0.2f us begun: %0d", hold_length_ns / 1000.0, hold_count);
      $display("RESULT ABORTED reads %0d", hold_aborted);
      $display("RESULT arrivals: at most %0d samples beyond one a cycle on a buffer, bound %0d", run.bound_peak,
               BOUND_EXCESS);
      if (hold_drop_ns > 0.0)
        $display("RESULT drop flag first seen at %0.2f us, after the start of hold %0d", hold_drop_ns / 1000.0,
                 hold_drop_hold);
      else
        $display("RESULT no drop flag seen");
      $display("FIGURE hold_sustained_unread %0d", most);
      $display("FIGURE hold_sustained_holds %0d", hold_count);
    endfunction

    // Read the positions of all sixteen channels in turn, and the drop flag after every fourth. A channel is
    // read about every 4 us, so a short peak between two of its reads is missed. At the first drop the open
    // bursts are marked disturbed, since the symbols of an aborted burst are not specified, and the offer
    // ends.
    task hold_watch();
      logic [31:0] data;
      while (!hold_stop) begin
        for (int c = 0; c < CHANNELS && !hold_stop; c++) begin
          int sent_before;
          int low;
          int high;
          sent_before = serial[c] - base[c];
          reg_read32(REG_POSITION + 10'(c), data);
          if (data[16]) begin
            hold_reads[c]++;
            low = int'(16'(sent_before - int'(data[15:0])));
            high = int'(16'(serial[c] - base[c] - int'(data[15:0])));
            if (low > hold_peak_low[c]) begin
              hold_peak_low[c] = low;
              hold_peak_ns[c] = $realtime;
              if (low > UNREAD_BUDGET - 10)
                progress($sformatf("channel %0d: at least %0d samples unread", c, low));
            end
            if (high > hold_peak_high[c])
              hold_peak_high[c] = high;
          end
          if (c % 4 != 3 || hold_drop_ns > 0.0)
            continue;

          // poll the drop flag
          reg_read32(REG_STATUS, data);
          if (data[10]) begin
            hold_drop_ns = $realtime;
            hold_drop_hold = hold_count;
            progress($sformatf("drop flag set after the start of hold %0d", hold_count));
            run.traffic_on = 1'b0;
            mark_disturbed(-1);
            hold_stop = 1'b1;
          end
        end
      end
    endtask

    // Test: the sustained workload with sym_ready held low again and again. All sixteen channels send at the
    // nominal rate, one sample of each every ten clk_fe cycles (+pattern=spread, the default) or in the bunches
    // of hold_bunch_samples (+pattern=bunch). From 40 us on, sym_ready is held low for hold_ns and then high for
    // flow_ns, until total_ns of offered bursts have passed. No sample may be lost.
    task test_hold_sustained();
      string pattern;
      real hold_ns;
      real flow_ns;
      real total_ns;
      real start_ns;
      real left_ns;
      pattern = "spread";
      hold_ns = STALL_SAFE_NS;
      flow_ns = 30000.0;
      total_ns = 700000.0;
      void'($value$plusargs("pattern=%s", pattern));
      void'($value$plusargs("hold_ns=%f", hold_ns));
      void'($value$plusargs("flow_ns=%f", flow_ns));
      void'($value$plusargs("total_ns=%f", total_ns));
      run.watchdog_ns = total_ns + 150000.0;
      hold_length_ns = hold_ns;
      foreach (hold_peak_low[c]) begin
        hold_peak_low[c] = 0;
        hold_peak_high[c] = 0;
        hold_peak_ns[c] = 0.0;
        hold_reads[c] = 0;
        hold_drops[c] = 0;
      end
      hold_count = 0;
      hold_aborted = 0;
      hold_drop_ns = 0.0;
      hold_drop_hold = 0;
      hold_reported = 1'b0;
      hold_stop = 1'b0;
      if (pattern != "spread" && pattern != "bunch") begin
        fail($sformatf("no arrival pattern %s", pattern));
        return;
      end

      // start the samples in the chosen pattern
      bring_up();
      if (pattern == "bunch") begin
        run.fe_manual = 1'b1;
        fork
          hold_bunch_samples();
        join_none
      end
      else begin
        for (int c = 0; c < CHANNELS; c++)
          channel_start(c);
      end
      progress($sformatf("sustained workload, %s arrival, holds of %0.2f us every %0.2f us", pattern,
                         hold_ns / 1000.0, (hold_ns + flow_ns) / 1000.0));

      // offer bursts, hold sym_ready and watch the positions
      start_ns = $realtime;
      run.traffic_on = 1'b1;
      for (int c = 0; c < CHANNELS; c++) begin
        automatic int channel = c;
        next_start[c] = serial[c] + START_LEAD;
        fork
          hold_traffic(channel);
        join_none
      end
      fork
        hold_schedule(start_ns + 40000.0, hold_ns, flow_ns, start_ns + total_ns);
      join_none
      fork
        hold_watch();
      join_none

      // Print the figures after the first failure of any kind. A symbol that differs from the model can come
      // before the drop flag that explains it.
      fork
        while (!hold_reported) begin
          if (run.errors > 0) begin
            hold_stop = 1'b1;
            #(500.0);
            if (!hold_reported) begin
              hold_read_drops();
              hold_report();
            end
          end
          #(200.0);
        end
      join_none
      while ($realtime < start_ns + total_ns && hold_drop_ns == 0.0)
        #(1000.0);

      // stop offering and let the bursts end at the rate their samples arrive
      progress($sformatf("offer ends after %0d holds", hold_count));
      stop_traffic();
      left_ns = 0.0;
      for (int c = 0; c < CHANNELS; c++) begin
        real channel_ns;
        channel_ns = 0.0;
        foreach (pending[c][i])
          channel_ns += (pending[c][i].start + 2 * pending[c][i].length + 22 - serial[c]) * FE_PERIOD
                        * spacing[c] / 10.0;
        if (channel_ns > left_ns)
          left_ns = channel_ns;
      end
      run.watchdog_ns = $realtime + 2.0 * left_ns + 50000.0;

      // After a drop every open burst is disturbed, and the drain would close one whose samples are still to
      // come, so wait for them first.
      if (hold_drop_ns > 0.0)
        #(left_ns + 10000.0);
      drain(500.0, left_ns + 20000.0);
      hold_stop = 1'b1;
      #(2000.0);
      if (!hold_reported) begin
        hold_read_drops();
        hold_report();
      end

      // no drop, no abort, and positions seen on every channel of a full run
      for (int c = 0; c < CHANNELS; c++) begin
        check(hold_drops[c] == 0, $sformatf("channel %0d: %0d samples dropped, the first drop after the start of hold %0d",
                                            c, hold_drops[c], hold_drop_hold));
        if (hold_drop_ns == 0.0)
          check(hold_reads[c] > 20, $sformatf("channel %0d: only %0d position reads", c, hold_reads[c]));
      end
      check(hold_aborted == 0, $sformatf("ABORTED reads %0d", hold_aborted));
      check(hold_ns == 0.0 || hold_count > 0, "no hold made");
      check(run.unchecked == 0, "symbols on unknown contexts");
      check_no_drops("hold_sustained");
      check_counters("hold_sustained");
    endtask


    // Note a miss of drop_range and fail on it only at the end, because a run ends 5 us after its first
    // failure and the later steps would go unseen
    function void drop_check(input bit condition, input string message);
      if (condition)
        return;
      progress({"miss: ", message});
      drop_misses.push_back(message);
    endfunction

    // Read the six rejection counters and ACCEPTED, in outcome order
    task read_outcomes(output int counts[7]);
      logic [31:0] data;
      for (int k = 0; k < 6; k++) begin
        reg_read32(REG_REJECT + 10'(k), data);
        counts[k] = int'(data[15:0]);
      end
      reg_read32(REG_ACCEPTED, data);
      counts[ACCEPT] = int'(data[15:0]);
    endtask

    // Test: a long drop under an accepted burst. One channel (+channel, default 0) sends a pair of samples
    // every 20 clk_fe cycles, which is the highest average rate that the arrival bound allows, so a drop of
    // 36,000 samples takes about 3.5 ms. With its engine disabled, a seeded burst A of 400 symbols starting 10
    // samples ahead is accepted, with +queued also a burst Q behind it whose samples all fall in the drop. The
    // engine is enabled once +drop samples (default 35,000) have arrived beyond the 128 words of the region, so
    // at least that many are dropped. A, and Q, must then be aborted, and a descriptor 40 samples ahead of the
    // position must be accepted and equalized on its named samples.
    task test_drop_range();
      int c;
      int e;
      int drop;
      bit queued;
      int position;
      int enable_serial;
      int dropped;
      int aborted_expected;
      int sent_before;
      int low;
      int high;
      int position_serial;
      int outcomes_before[7];
      int outcomes_after[7];
      real start_time;
      burst_t a;
      burst_t q;
      burst_t n;
      logic [31:0] h;
      logic [31:0] data;
      c = 0;
      drop = 35000;
      void'($value$plusargs("channel=%d", c));
      void'($value$plusargs("drop=%d", drop));
      queued = $test$plusargs("queued");
      drop_misses.delete();
      e = c / 4;
      run.watchdog_ns = real'(drop + 3000) * FE_PERIOD * 10.0 + 200000.0;
      bring_up();
      channel_start(c);
      known_position(c, position);
      progress($sformatf("channel %0d: position 0x%04h known", c, position));

      // hold A, and Q, on the disabled engine
      reg_write32(REG_CTRL, 32'h0000_000F & ~(32'd1 << e));
      h = mix(c, drop, 31);
      a = new_burst(c, c % 4, 400, 1'b1, serial[c] + 10, ACCEPT);
      send(a);
      if (queued) begin
        q = new_burst(c, c % 4 + 4, 10 + int'(h[7:0]) % 51, 1'b1, a.start + 2 * a.length + 22 + int'(h[23:8]) % 401,
                      ACCEPT);
        send(q);
      end
      mark_disturbed(c);
      check_counters("bursts held on the disabled engine");
      progress($sformatf("engine %0d disabled, A at 0x%04h to 0x%04h%s", e, 16'(a.start - base[c]),
                         16'(a.start + 2 * a.length + 22 - base[c]),
                         queued ? $sformatf(", Q of %0d symbols at 0x%04h to 0x%04h", q.length, 16'(q.start - base[c]),
                                            16'(q.start + 2 * q.length + 22 - base[c])) : ""));

      // let the region fill and the drop run to its target
      while (serial[c] < a.start + drop + 128)
        #(1000.0);
      enable_serial = serial[c];
      reg_write32(REG_CTRL, 32'h0000_000F);
      progress($sformatf("engine %0d enabled, %0d samples after A's start", e, enable_serial - a.start));

      // wait until the marker has been read, then for the aborts
      aborted_expected = queued ? 2 : 1;
      start_time = $realtime;
      do begin
        #(1000.0);
        reg_read32(REG_DROP + 10'(c), data);
      end while (!data[31] && $realtime - start_time < 50000.0);
      drop_check(data[31] == 1'b1, $sformatf("channel %0d: no drop counted 50 us after the engine was enabled", c));
      #(3000.0);
      reg_read32(REG_ABORTED, data);
      $display("ABORTED reads %0d, expected %0d", data[15:0], aborted_expected);
      drop_check(data[15:0] == 16'(aborted_expected),
                 $sformatf("ABORTED reads %0d after the marker was read, expected %0d", data[15:0], aborted_expected));
      drain_channel(c, 3000.0);
      drop_check(!a.ended_last && a.delivered < a.length,
                 $sformatf("A gave %0d symbols, last marker %0b", a.delivered, a.ended_last));
      if (queued)
        drop_check(q.delivered == 0, $sformatf("Q gave %0d symbols", q.delivered));

      // DROP_COUNT, the drop flag and POSITION
      reg_read32(REG_DROP + 10'(c), data);
      dropped = int'(data[15:0]);
      $display("channel %0d: %0d samples dropped, %0d offered after A's start", c, dropped, serial[c] - a.start);
      $display("FIGURE drop_range_dropped %0d", dropped);
      drop_check(dropped >= drop && dropped < enable_serial - a.start,
                 $sformatf("channel %0d: DROP_COUNT %0d, expected %0d to %0d", c, dropped, drop,
                           enable_serial - a.start - 1));
      drop_check(dropped <= drop + 256,
                 $sformatf("channel %0d: %0d samples dropped, more than 256 past the target %0d, so the form does not test the length it names",
                           c, dropped, drop));
      reg_read32(REG_STATUS, data);
      drop_check(data[10] == 1'b1, "drop sticky flag clear after the drop");
      sent_before = serial[c] - base[c];
      reg_read32(REG_POSITION + 10'(c), data);
      low = int'(16'(sent_before - int'(data[15:0])));
      high = int'(16'(serial[c] - base[c] - int'(data[15:0])));
      position = int'(data[15:0]);
      position_serial = base[c] + sent_before - low;
      $display("channel %0d: POSITION 0x%04h, known %0b, %0d to %0d samples unread", c, position, data[16], low, high);
      drop_check(data[16] == 1'b1, $sformatf("channel %0d: position unknown after the drop", c));
      // An idle sample is read once 32 later samples have arrived. The newest two pairs may still be crossing
      // into the core, so 36 samples are allowed.
      drop_check(high >= 32 && low <= 36,
                 $sformatf("channel %0d: %0d to %0d samples unread, expected 32 to 36", c, low, high));
      reg_write32(REG_DROP + 10'(c), 32'h0);
      reg_write32(REG_STATUS_CLR, 32'h400);

      // a descriptor 40 samples ahead of the position
      n = new_burst(c, c % 4 + 8, 60, 1'b1, position_serial + 40, ACCEPT);
      $display("descriptor at 0x%04h, POSITION 0x%04h, A's end 0x%04h%s", 16'(n.start - base[c]), position,
               16'(a.start + 2 * a.length + 22 - base[c]),
               queued ? $sformatf(", Q's end 0x%04h", 16'(q.start + 2 * q.length + 22 - base[c])) : "");
      read_outcomes(outcomes_before);
      send(n);
      read_outcomes(outcomes_after);
      if (outcomes_after[ACCEPT] != outcomes_before[ACCEPT] + 1) begin
        int given;
        outcome_t outcome;
        given = -1;
        for (int k = 0; k < 6; k++)
          if (outcomes_after[k] != outcomes_before[k])
            given = k;
        outcome = outcome_t'((given >= 0) ? given : ACCEPT);
        drop_check(1'b0, $sformatf("descriptor 40 samples ahead of POSITION 0x%04h not accepted but %s", position,
                                   (given >= 0) ? outcome.name() : "not counted"));

        // book the outcome that the block gave, so that the later checks count this failure once
        if (given >= 0) begin
          expect_count[ACCEPT]--;
          expect_count[given]++;
          pending[c].delete(pending[c].size() - 1);
        end
      end
      else begin
        start_time = $realtime;
        while (!n.done && $realtime - start_time < 60000.0)
          #(500.0);
        drop_check(n.done && n.delivered == n.length,
                   $sformatf("burst after the drop delivered %0d of %0d symbols", n.delivered, n.length));
      end
      reg_read32(REG_DROP + 10'(c), data);
      drop_check(data == 32'd0, $sformatf("channel %0d: DROP_COUNT %h after the drop was cleared", c, data));
      reg_read32(REG_STATUS, data);
      drop_check(data[10] == 1'b0, "drop sticky flag set again after its clear");

      // fail on the misses, then drain
      foreach (drop_misses[k])
        fail(drop_misses[k]);
      drain(500.0, 20000.0);
      check(run.unchecked == 0, "symbols on unknown contexts");
      check_counters("drop_range");
    endtask

    // Test: sym_ready held low to the limit, then past it
    task test_stall();
      int at_stall[CHANNELS];
      int during[CHANNELS];
      bit open[CHANNELS];
      logic [31:0] data;
      bring_up();
      start_traffic(0, CHANNELS - 1, 40, 240);
      #(10000.0);

      // hold to the limit; a drop shows as an aborted burst or, once its marker is read, in the counters
      progress($sformatf("sym_ready low for %0.1f us", STALL_SAFE_NS / 1000.0));
      run.sym_ready_mode = 2;
      #(STALL_SAFE_NS);
      run.rotation_left = 16;
      run.sym_ready_mode = 0;
      #(10000.0);
      check_no_drops("stall within the limit");

      // every engine's merge FIFO filled during the hold, so the merge serves the four in turn
      for (int i = 0; i + 3 < run.rotation.size(); i++) begin
        bit [3:0] seen;
        seen = '0;
        for (int k = i; k < i + 4; k++)
          seen[run.rotation[k]] = 1'b1;
        check(seen == 4'hF, $sformatf("symbols %0d to %0d after the hold came from engines %b, not all four", i + 1,
                                      i + 4, seen));
      end
      check(run.rotation.size() == 16, "fewer than 16 symbols after the hold");

      // hold past it
      stop_traffic();
      for (int c = 0; c < CHANNELS; c++) begin
        at_stall[c] = serial[c];
        open[c] = pending[c].size() > 0 && pending[c][0].start < serial[c];
      end
      mark_disturbed(-1);
      progress("sym_ready low for 15 us");
      run.sym_ready_mode = 2;
      #(15000.0);
      run.sym_ready_mode = 0;
      drain(2000.0, 80000.0);
      progress("backlog drained");

      // samples keep being dropped until the engines have made room again
      for (int c = 0; c < CHANNELS; c++) begin
        reg_read32(REG_DROP + 10'(c), data);
        during[c] = serial[c] - at_stall[c];
        $display("channel %0d: %0d samples dropped of %0d offered since the hold began", c, data[15:0], during[c]);
        check(data[15:0] <= 16'(during[c]), $sformatf("channel %0d: %0d dropped, more than offered", c, data[15:0]));
        if (open[c]) begin
          check(data[15:0] > 16'd0, $sformatf("channel %0d: nothing dropped under an open burst", c));
          check(data[31] == 1'b1, $sformatf("channel %0d: drop flag clear", c));
        end
      end
      reg_expect(REG_STATUS, 32'h400, 32'h400, "drop sticky flag");

      // later bursts start on their named samples
      clean_bursts(1, N_MIN, 12);
      drain(500.0, 50000.0);
      check(run.unchecked == 0, "symbols on unknown contexts");
      check_counters("stall");
      for (int c = 0; c < CHANNELS; c++)
        reg_write32(REG_DROP + 10'(c), 32'h0);
      reg_write32(REG_STATUS_CLR, 32'h400);
      check_no_drops("after clearing");
    endtask

    // Check a buffer word read through the register window against the samples sent on channel c
    function void check_buffer_word(input int c, input logic [31:0] data);
      int sent;
      int n;
      logic [23:0] expected;
      sent = serial[c] - base[c];
      if (data[31]) begin
        check(data[30:16] == 15'd0 && int'(data[15:0]) <= sent,
              $sformatf("buffer word of channel %0d reads %h, a marker beyond the %0d samples sent", c, data, sent));
        return;
      end
      n = sent - 1 - ((sent - 1 - int'(data[30:20])) % 2048);
      expected = lane_word(c, base[c] + ((n >= 0) ? n : 0));
      check(n >= 0 && data[19:0] === expected[19:0],
            $sformatf("buffer word of channel %0d reads %h, not sample %0d as sent (%h)", c, data, n, expected[19:0]));
    endfunction

    // Apply one update to a copy of a channel's taps, over the samples from bench serial first on
    function ingress_model update_from(input int c, input int first, input int mu);
      ingress_model result;
      int u_i[TAPS];
      int u_q[TAPS];
      result = new();
      result.h_i = ingress[c].h_i;
      result.h_q = ingress[c].h_q;
      result.count = ingress[c].count;
      for (int k = 0; k < TAPS; k++) begin
        u_i[k] = sample_part(c, first + k, 0);
        u_q[k] = sample_part(c, first + k, 1);
      end
      result.update(u_i, u_q, mu);
      return result;
    endfunction

    // Adapt on the varying samples of the source with no burst running. Which run of 24 idle samples an
    // update takes depends on timing, so each channel updated once must match the rule over some run of
    // 24 consecutive samples that it sent while adaptation was enabled.
    task estimator_on_signal();
      int count_before[CHANNELS];
      int first_serial[CHANNELS];
      int last_serial[CHANNELS];
      int checked;
      logic [31:0] data;
      progress("estimator on varying idle samples");
      select_window(SELECT_INGRESS);
      for (int c = 0; c < CHANNELS; c++) begin
        reg_read32(REG_WINDOW | 10'({8'(16 * c + 12), 1'b0}), data);
        count_before[c] = int'(data);
        check(count_before[c] == ingress[c].count, $sformatf("channel %0d: update count %0d before, expected %0d", c,
                                                       count_before[c], ingress[c].count));
        ingress[c].count = count_before[c];
        first_serial[c] = serial[c] - 64;
      end
      reg_write32(REG_CTRL, 32'h0000_000F | (1 << 4));
      #(14000.0);
      reg_write32(REG_CTRL, 32'h0000_000F);
      foreach (last_serial[c])
        last_serial[c] = serial[c];
      wait_status(32'h10, 32'h10, 20000.0, "estimator idle after varying samples");

      checked = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        logic [63:0] words[11];
        logic [31:0] error_word;
        int match;
        ingress_model updated;
        reg_read32(REG_WINDOW | 10'({8'(16 * c + 12), 1'b0}), data);
        if (int'(data) == count_before[c])
          continue;
        if (int'(data) != count_before[c] + 1) begin
          progress($sformatf("channel %0d updated %0d times, not checked", c, int'(data) - count_before[c]));
          load_ingress(c);
          ingress[c].count = int'(data);
          continue;
        end
        for (int w = 0; w < 11; w++)
          mem_read64(SELECT_INGRESS, 16 * c + w, words[w]);
        reg_read32(REG_WINDOW | 10'({8'(16 * c + 13), 1'b0}), error_word);
        match = -1;
        for (int s = first_serial[c]; s + TAPS <= last_serial[c] && match < 0; s++) begin
          logic [63:0] expected;
          bit same;
          updated = update_from(c, s, 0);
          expected = updated.word(13);
          same = error_word === expected[31:0];
          for (int w = 0; w < 11 && same; w++)
            same = words[w] === updated.word(w);
          if (same)
            match = s;
        end
        check(match >= 0, $sformatf("channel %0d: update (error word %h, tap word 0 %h) matches no run of 24 samples", c,
                                    error_word, words[0]));
        if (match >= 0) begin
          progress($sformatf("channel %0d: update matches the run from sample %0d", c, match - base[c]));
          ingress[c] = update_from(c, match, 0);
          checked++;
        end
        else begin
          load_ingress(c);
          ingress[c].count = int'(data);
        end
      end
      check(checked >= 2, $sformatf("only %0d channels updated once on varying samples", checked));
    endtask

    // Adaptation switched off during an update, and rst_fe_n under an offered descriptor

    localparam int ADAPT_ACCUMULATE_CYCLES = 179;
    // descriptors that the MAC counts as transferred, taking dsc_ready at its output budget
    int mac_transfers;
    logic mac_ready;

    // Name the phase of an update from the cycle at which adaptation was switched off
    function string update_phase(input int cycle);
      if (cycle < 0)
        return "no update";
      if (cycle < ADAPT_ACCUMULATE_CYCLES)
        return "accumulating pass";
      if (cycle < ADAPT_ACCUMULATE_CYCLES + 2)
        return "update round";
      return "write-back pass";
    endfunction

    // A copy of a channel's model advanced by updates on its constant sample, the last one at last_mu
    function ingress_model advanced(input int c, input int updates, input int mu, input int last_mu);
      ingress_model result;
      int u_i[TAPS];
      int u_q[TAPS];
      result = new();
      result.h_i = ingress[c].h_i;
      result.h_q = ingress[c].h_q;
      result.count = ingress[c].count;
      result.last_i = ingress[c].last_i;
      result.last_q = ingress[c].last_q;
      foreach (u_i[k]) begin
        u_i[k] = constant_i[c];
        u_q[k] = constant_q[c];
      end
      for (int n = 0; n < updates; n++)
        result.update(u_i, u_q, (n == updates - 1) ? last_mu : mu);
      return result;
    endfunction

    // Compare every channel that has updated, or every channel with all_channels, with whole updates
    // at step code 4; a mismatch is followed by the model taking the words read
    task adapt_off_compare(input bit all_channels, output int changed);
      logic [31:0] data;
      changed = 0;
      select_window(SELECT_INGRESS);
      for (int c = 0; c < CHANNELS; c++) begin
        logic [63:0] words[14];
        ingress_model expected;
        ingress_model with_zero;
        int updates;
        bit same;
        bit same_zero;
        reg_read32(REG_WINDOW | 10'({8'(16 * c + 12), 1'b0}), data);
        updates = int'(data) - ingress[c].count;
        if (updates == 0 && !all_channels)
          continue;
        changed += (updates != 0);
        if (updates < 0) begin
          fail($sformatf("channel %0d: update count fell from %0d to %0d", c, ingress[c].count, int'(data)));
          updates = 0;
        end
        for (int w = 0; w < 11; w++)
          mem_read64(SELECT_INGRESS, 16 * c + w, words[w]);
        mem_read64(SELECT_INGRESS, 16 * c + 13, words[13]);
        expected = advanced(c, updates, 4, 4);
        with_zero = advanced(c, updates, 4, 0);
        same = 1'b1;
        same_zero = updates > 0;
        for (int w = 0; w < 11; w++) begin
          same &= words[w] === expected.word(w);
          same_zero &= words[w] === with_zero.word(w);
        end
        if (updates > 0) begin
          same &= words[13] === expected.word(13);
          same_zero &= words[13] === with_zero.word(13);
        end
        if (same) begin
          ingress[c] = expected;
          ingress[c].count = int'(data);
          continue;
        end
        fail($sformatf("channel %0d: taps after %0d updates (%0d new) are not those of whole updates at step code 4%s",
                       c, int'(data), updates, same_zero ? ", but of one more at step code 0" : ""));
        for (int w = 0; w < 11; w++)
          if (words[w] !== expected.word(w)) begin
            progress($sformatf("channel %0d: ingress word %0d reads %h, expected %h", c, w, words[w],
                               expected.word(w)));
            break;
          end
        begin
          logic [671:0] taps;
          for (int w = 0; w < 10; w++)
            taps[64 * w +: 64] = words[w];
          taps[640 +: 32] = words[10][31:0];
          ingress[c].unpack_taps(taps);
          ingress[c].count = int'(data);
          ingress[c].last_i = signed_field(64'(words[13][11:0]), 12);
          ingress[c].last_q = signed_field(64'(words[13][27:16]), 12);
        end
      end
    endtask

    // Write CTRL = 0 so that adapt_enable falls at cycle target of the next update. The request is raised at
    // the falling clk_reg edge before the rising edge that, after the latency measured so far, gives
    // that cycle.
    task adapt_off_aim(input int target, inout real latency_ns);
      int starts;
      real sample_ns;
      real request_edge_ns;
      starts = adapt_starts;
      while (adapt_starts == starts)
        @(negedge clk_core);
      sample_ns = adapt_start_ns + target * core_period - latency_ns;
      forever begin
        @(negedge clk_reg);
        if ($realtime + REG_PERIOD >= sample_ns)
          break;
      end
      request_edge_ns = $realtime + REG_PERIOD / 2.0;
      adapt_off_cycle = -2;
      adapt_off_ns = -1.0;
      run.reg_now = 1'b1;
      reg_write32(REG_CTRL, 32'h0);
      if (adapt_off_ns > 0.0)
        latency_ns = adapt_off_ns - request_edge_ns;
    endtask

    // Test: CTRL = 0 written in each phase of an update, every channel on its own constant idle sample
    task test_adapt_off();
      int targets[$];
      int hits[3];
      real latency_ns;
      int trial;
      int changed;
      int only_target;
      run.watchdog_ns = 2000000.0;
      if (!adapt_probe) begin
        fail("adapt_off needs the estimator probe of tests/cases/extra_runs");
        return;
      end
      bring_up();
      reg_write32(REG_CTRL, 32'h0);
      wait_status(32'h10, 32'h10, 20000.0, "estimator initialized");

      // write random taps to every channel, then start the constant samples
      progress("adapt_off: random ingress taps");
      for (int c = 0; c < CHANNELS; c++) begin
        for (int k = 0; k < TAPS; k++) begin
          logic [31:0] h;
          h = mix(c, k, 41);
          ingress[c].h_i[k] = int'(h[12:0]) - 4096;
          ingress[c].h_q[k] = int'(h[28:16]) - 4096;
        end
        for (int w = 0; w < 11; w++)
          mem_write64(SELECT_INGRESS, 16 * c + w, ingress[c].word(w));
        style[c] = STYLE_CONSTANT;
        constant_i[c] = (c % 2 == 0) ? 150 + 23 * c : -150 - 23 * c;
        constant_q[c] = (c % 3 == 0) ? 90 + 11 * c : -90 - 11 * c;
        channel_start(c);
      end

      // The first switch-off falls mid-pass and measures the latency. A target that lands in another phase
      // is aimed at again, up to four times. +adapt_target=N aims at one cycle only.
      targets = {81, 12, 176, ADAPT_ACCUMULATE_CYCLES, ADAPT_ACCUMULATE_CYCLES + 1, 186, 280, 372};
      if ($value$plusargs("adapt_target=%d", only_target))
        targets = {only_target};
      foreach (hits[k])
        hits[k] = 0;
      latency_ns = 50.0;
      trial = 0;
      foreach (targets[i]) begin
        for (int attempt = 0; attempt < 4; attempt++) begin
          string phase;
          int landed;
          reg_write32(REG_CTRL, 32'h90);
          #(20000.0 + 1000.0 * (mix(trial, 7, 3) % 5));
          adapt_off_aim(targets[i], latency_ns);
          landed = adapt_off_cycle;
          phase = update_phase(landed);
          progress($sformatf("adapt_off: trial %0d aimed at cycle %0d of an update, CTRL = 0 reached cycle %0d (%s) of channel %0d",
                             trial, targets[i], landed, phase, adapt_off_channel));
          wait_status(32'h10, 32'h10, 20000.0, "estimator idle after adaptation off");
          adapt_off_compare(1'b0, changed);
          progress($sformatf("adapt_off: %0d channels updated in trial %0d", changed, trial));
          trial++;
          if (landed >= 0)
            hits[(landed < ADAPT_ACCUMULATE_CYCLES) ? 0 : ((landed < ADAPT_ACCUMULATE_CYCLES + 2) ? 1 : 2)]++;
          if (update_phase(landed) == update_phase(targets[i]))
            break;
        end
      end

      // every channel's words, whether or not it updated in the last trial
      adapt_off_compare(1'b1, changed);
      progress($sformatf("adapt_off: switch-offs in the accumulating pass %0d, the update round %0d, the write-back pass %0d",
                         hits[0], hits[1], hits[2]));
      foreach (hits[k])
        check(hits[k] > 0 || targets.size() == 1, $sformatf("adapt_off: no switch-off in the %s", update_phase(k == 0 ? 0 : (k == 1 ?
                                     ADAPT_ACCUMULATE_CYCLES : ADAPT_ACCUMULATE_CYCLES + 2))));
    endtask

    // Hold rst_fe_n for its minimum length, falling offset_ns before a clk_core edge at which a descriptor
    // is offered with dsc_ready high
    task fe_fall_before_edge(input real offset_ns, output real lead_ns);
      real fall_ns;
      forever begin
        @(posedge clk_core);
        #(0.01);
        if (dsc_ready === 1'b1 && (dsc_queue.size() > 0 || dsc_valid === 1'b1))
          break;
      end
      #(core_period - 0.01 - offset_ns);
      rst_fe_n = 1'b0;
      fall_ns = $realtime;
      @(posedge clk_core);
      lead_ns = $realtime - fall_ns;
      #(RESET_NS - lead_ns);
      while (!clear_at($realtime, 2))
        #(0.25);
      rst_fe_n = 1'b1;
    endtask

    // Test: rst_fe_n falling at several offsets before a clk_core edge while descriptors are offered.
    // Every descriptor that the MAC counts as transferred must have exactly one outcome.
    task test_reset_fe_ready();
      real offsets[$];
      real only_offset;
      logic [31:0] data;
      run.watchdog_ns = 200000.0;
      bring_up();
      offsets = {0.3, 1.0, 2.0, 3.0, 4.0, 5.5, 6.8};
      if ($value$plusargs("offset_ns=%f", only_offset))
        offsets = {only_offset};
      foreach (offsets[i]) begin
        int transfers_before;
        int outcomes;
        real lead_ns;
        transfers_before = mac_transfers;
        outcomes = 0;
        for (int k = 0; k < 12; k++) begin
          burst_t b;
          if (k % 2 == 0) begin
            b = new_burst(k, 0, 20, 1'b0, 0, MALFORMED);
            b.modulation = 3;
          end
          else
            b = new_burst(k, 0, 0, 1'b0, 0, SHORT);
          dsc_queue.push_back(b);
        end
        repeat (2)
          @(posedge clk_core);
        fe_fall_before_edge(offsets[i], lead_ns);
        while (dsc_queue.size() > 0 || dsc_valid === 1'b1)
          @(posedge clk_core);
        repeat (20)
          @(posedge clk_core);
        for (int k = 0; k < 6; k++) begin
          reg_read32(REG_REJECT + 10'(k), data);
          outcomes += int'(data[15:0]);
        end
        reg_read32(REG_ACCEPTED, data);
        outcomes += int'(data[15:0]);
        progress($sformatf("reset_fe_ready: rst_fe_n fell %0.2f ns before a clk_core edge: %0d descriptors transferred at the port, %0d outcomes",
                           lead_ns, mac_transfers, outcomes));
        check(outcomes == mac_transfers, $sformatf("reset_fe_ready: %0d descriptors transferred at the port but %0d outcomes counted",
                                                   mac_transfers, outcomes));
        check(mac_transfers - transfers_before == 12, $sformatf("reset_fe_ready: %0d transfers at the port for 12 descriptors",
                                                                mac_transfers - transfers_before));
      end
      check_counters("reset_fe_ready");
    endtask

    // Test: register window, context access and the estimator
    task test_registers();
      logic [31:0] data;
      logic [63:0] word;
      logic [63:0] word_again;
      logic [1023:0] image;
      logic [1023:0] readback;
      dfe_context written;
      burst_t a;
      burst_t b;
      int adapted;
      bring_up();

      // plain registers
      reg_expect(10'h0FF, 32'hFFFF_FFFF, 32'h0, "unused address");
      reg_write32(REG_ID, 32'h1234_5678);
      reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
      reg_write32(REG_MEM_SEL, 32'h5);
      reg_expect(REG_MEM_SEL, 32'hF, 32'h5, "MEM_SEL");
      reg_expect(REG_CTRL, 32'hFF, 32'h0F, "CTRL");

      // one word of slot 14 in every engine, written while all are disabled and idle
      reg_write32(REG_CTRL, 32'h0);
      wait_status(32'hF, 32'hF, 5000.0, "engines idle");
      for (int e = 0; e < ENGINES; e++)
        mem_write64(SELECT_CONTEXT + e, 16 * 14, {mix(e, 8, 77), mix(e, 9, 77)});
      for (int e = 0; e < ENGINES; e++) begin
        mem_read64(SELECT_CONTEXT + e, 16 * 14, word);
        check(word === {mix(e, 8, 77), mix(e, 9, 77)}, $sformatf("engine %0d: context word written as %h reads %h",
                                                                e, {mix(e, 8, 77), mix(e, 9, 77)}, word));
      end
      reg_write32(REG_CTRL, 32'h0000_000F);
      foreach (channel_on[c])
        channel_start(c);

      // the word reads back unchanged while every engine swaps between two channels
      progress("context reads under traffic");
      for (int c = 2; c < CHANNELS; c += (c % 4 == 2) ? 1 : 3) begin
        automatic int channel = c;
        jobs[0]++;
        fork
          begin
            burst_t x;
            offer(channel, channel % 4 + 4, 30, 1'b1, 0, x);
            jobs[0]--;
          end
        join_none
      end
      #(3000.0);
      for (int round = 0; round < 3; round++)
        for (int e = 0; e < ENGINES; e++) begin
          mem_read64(SELECT_CONTEXT + e, 16 * 14, word);
          check(word === {mix(e, 8, 77), mix(e, 9, 77)},
                $sformatf("engine %0d: context word reads %h under traffic", e, word));
        end

      wait_jobs();
      drain(500.0, 50000.0);

      // A full main tap, the largest gain and a phase of +45 or -45 degrees, written over slot 6 of every
      // engine, drive the rotated output of the next burst's first symbol on full-scale samples beyond its
      // 14-bit range. A full first feedback tap then brings the next sum back into the slicer's range, where
      // the saturation shows.
      progress("rotation beyond its range");
      reg_write32(REG_CTRL, 32'h0);
      wait_status(32'hF, 32'hF, 5000.0, "engines idle");
      for (int e = 0; e < ENGINES; e++) begin
        image = engine_model[e].slot[6].pack();
        image[644 +: 28] = {14'd0, 14'd8191};
        image[672 +: 24] = {12'd0, 12'd2047};
        image[864 +: 32] = {(e % 2 == 0) ? 16'h2000 : 16'hE000, 16'hFFFF};
        mem_write64(SELECT_CONTEXT + e, 16 * 6 + 10, image[640 +: 64]);
        mem_write64(SELECT_CONTEXT + e, 16 * 6 + 13, image[832 +: 64]);
        engine_model[e].write_slot(6, image);
      end
      reg_write32(REG_CTRL, 32'h0000_000F);
      for (int c = 2; c < CHANNELS; c += 4) begin
        automatic int channel = c;
        style[c] = STYLE_CONSTANT;
        constant_i[c] = 511;
        constant_q[c] = -511;
        jobs[0]++;
        fork
          begin
            burst_t x;
            wait_room(channel);
            if (next_start[channel] < serial[channel] + START_LEAD)
              next_start[channel] = serial[channel] + START_LEAD;
            x = new_burst(channel, 6, 8, 1'b0, next_start[channel], ACCEPT);
            x.modulation = 2;
            next_start[channel] += 2 * 8 + 22;
            send(x);
            jobs[0]--;
          end
        join_none
      end
      wait_jobs();
      drain(500.0, 50000.0);
      for (int c = 2; c < CHANNELS; c += 4)
        style[c] = STYLE_SIGNAL;

      // two words of every buffer, each a marker or a sample that the source sent with the count it carries
      for (int k = 0; k < 8; k++) begin
        select_window(k);
        for (int w = 129; w < 131; w++) begin
          reg_read32(REG_WINDOW | 10'({8'(w), 1'b0}), data);
          check_buffer_word(2 * k + 1, data);
        end
      end

      // a context write is refused while its engine runs, on a slot that a burst has filled, since an unwritten
      // slot holds nothing defined
      offer(5, 9, N_MIN, 1'b1, 0, a);
      offer(4, 3, 40, 1'b1, 4, a);
      while (!(a.delivered > 10))
        #(20.0);
      mem_read64(SELECT_CONTEXT + 1, 16 * 9, word);
      mem_write64(SELECT_CONTEXT + 1, 16 * 9, ~word);
      reg_expect(REG_STATUS, 32'h100, 32'h100, "write-refused flag");
      mem_read64(SELECT_CONTEXT + 1, 16 * 9, word_again);
      check(word_again === word, $sformatf("refused context write changed the word: %h to %h", word, word_again));
      reg_write32(REG_STATUS_CLR, 32'h100);
      reg_expect(REG_STATUS, 32'h100, 32'h0, "write-refused flag after clearing");

      // a disabled engine's context is written and read back
      progress("context write");
      reg_write32(REG_CTRL, 32'h0000_000B);
      wait_status(32'h4, 32'h4, 20000.0, "engine 2 idle");
      written = new();
      for (int k = 0; k < TAPS; k++) begin
        written.ff_i[k] = int'(mix(k, 1, 77) % 801) - 400;
        written.ff_q[k] = int'(mix(k, 2, 77) % 801) - 400;
      end
      written.ff_i[TAPS - 1] = 3500;
      for (int j = 1; j <= FB_TAPS; j++) begin
        written.fb_i[j] = int'(mix(j, 3, 77) % 201) - 100;
        written.fb_q[j] = int'(mix(j, 4, 77) % 201) - 100;
      end
      written.gain = 15000;
      written.phase = 16'h0A31;
      written.integrator = -300;
      image = written.pack();
      for (int i = 912; i < 1024; i++)
        image[i] = mix(i, 5, 77) & 1;
      write_context(2, 7, image);
      for (int w = 0; w < 16; w += 15) begin
        mem_read64(SELECT_CONTEXT + 2, 16 * 7 + w, word);
        check(word === image[64 * w +: 64], $sformatf("context word %0d of slot 7 of engine 2 reads %h, written %h", w,
                                                      word, image[64 * w +: 64]));
      end
      reg_expect(REG_STATUS, 32'h100, 32'h0, "write-refused flag after allowed writes");
      engine_model[2].write_slot(7, image);
      reg_write32(REG_CTRL, 32'h0000_000F);

      // equalize from the written context, then read the result back
      offer(8, 7, 12, 1'b0, 4, b);
      while (!(b.done))
        #(20.0);
      wait_status(32'h4, 32'h4, 20000.0, "engine 2 idle after the burst");
      read_context(2, 7, readback);
      image = engine_model[2].slot[7].pack();
      check(readback[911:0] === image[911:0], "context slot 7 of engine 2 after the burst differs from the model");

      // another channel continues the context, then a seeded burst right after an unseeded one on it
      offer(9, 7, 12, 1'b0, 0, b);
      offer(9, 7, 12, 1'b1, 0, b);
      offer(9, 7, 8, 1'b0, 4, b);

      // disable an engine in mid-burst and enable it again
      progress("engine 2 disabled in mid-burst");
      offer(10, 4, 30, 1'b1, 4, b);
      while (!(b.delivered > 10))
        #(20.0);
      reg_write32(REG_CTRL, 32'h0000_000B);
      #(2000.0);
      reg_write32(REG_CTRL, 32'h0000_000F);
      while (!(b.done && a.done))
        #(20.0);
      drain(500.0, 50000.0);

      // Tap 0 at -4096 against the main tap on channels 1 to 7 makes the first error 0 and every later sign
      // depend on the whole sum, so that a fault in the accumulation shows. The others keep the main tap
      // alone, so their first error is their own sample.
      select_window(SELECT_INGRESS);
      for (int c = 1; c < 8; c++) begin
        reg_write32(REG_WINDOW | 10'({8'(16 * c), 1'b0}), 32'h0000_3000);
        ingress[c].h_i[0] = -4096;
      end

      // Adapt on constant idle samples, a different pair on each channel, which make every update of a
      // channel the same whichever samples it takes. The taps are refused to the register port meanwhile.
      progress("estimator adapting");
      for (int c = 0; c < CHANNELS; c++) begin
        style[c] = STYLE_CONSTANT;
        constant_i[c] = 40 + 13 * c;
        constant_q[c] = -24 - 7 * c;
      end
      #(4000.0);
      reg_write32(REG_CTRL, 32'h0000_000F | (1 << 4) | (2 << 5));
      #(10000.0);
      mem_write64(SELECT_INGRESS, 16 * 13, 64'h1);
      reg_expect(REG_STATUS, 32'h100, 32'h100, "write-refused flag for the ingress taps");
      reg_write32(REG_STATUS_CLR, 32'h100);

      // End adaptation during an update and write the main tap of every channel at once, each write after the
      // update under way. The step code stays, since the update under way may take it from CTRL.
      wait_status(32'h10, 32'h0, 10000.0, "estimator update");
      reg_write32(REG_CTRL, 32'h0000_000F | (2 << 5));
      for (int c = 0; c < CHANNELS; c++)
        reg_write32(REG_WINDOW | 10'({8'(16 * c + 10), 1'b0}), 32'(4000 + 8 * c) << 4);
      wait_status(32'h10, 32'h10, 20000.0, "estimator idle");

      // follow every channel's updates and the write in its model, and read its words back
      adapted = -1;
      for (int c = 0; c < CHANNELS; c++) begin
        int u_i[TAPS];
        int u_q[TAPS];
        logic [671:0] taps;
        reg_read32(REG_WINDOW | 10'({8'(16 * c + 12), 1'b0}), data);
        foreach (u_i[k]) begin
          u_i[k] = constant_i[c];
          u_q[k] = constant_q[c];
        end
        for (int i = 0; i < int'(data); i++)
          ingress[c].update(u_i, u_q, 2);
        if (data != 0 && adapted < 0)
          adapted = c;
        for (int w = 0; w < 10; w++)
          taps[64 * w +: 64] = ingress[c].word(w);
        taps[640 +: 32] = 32'(4000 + 8 * c) << 4;
        ingress[c].unpack_taps(taps);

        // the low halves of tap word 0, the written word 10 and the error word 13
        for (int i = 0; i < 3; i++) begin
          int w;
          logic [63:0] expected;
          w = (i == 0) ? 0 : ((i == 1) ? 10 : 13);
          expected = ingress[c].word(w);
          reg_read32(REG_WINDOW | 10'({8'(16 * c + w), 1'b0}), data);
          check(data === expected[31:0], $sformatf("channel %0d after %0d updates: ingress word %0d reads %h, expected %h",
                                                   c, ingress[c].count, w, data, expected[31:0]));
        end
      end
      $display("first channel adapted: %0d", adapted);
      check(adapted >= 0, "no estimator update on any channel");
      foreach (style[c])
        style[c] = STYLE_SIGNAL;

      // With bursts at most five samples apart on every channel no run of 24 idle samples exists, so no
      // channel may be updated however long adaptation runs
      progress("estimator on idle samples between bursts");
      start_traffic(0, CHANNELS - 1, N_MIN, 12);
      #(5000.0);
      reg_write32(REG_CTRL, 32'h0000_000F | (1 << 4) | (2 << 5));
      #(8000.0);
      reg_write32(REG_CTRL, 32'h0000_000F | (2 << 5));
      stop_traffic();
      wait_status(32'h10, 32'h10, 20000.0, "estimator idle");
      select_window(SELECT_INGRESS);
      for (int c = 0; c < CHANNELS; c++) begin
        reg_read32(REG_WINDOW | 10'({8'(16 * c + 12), 1'b0}), data);
        check(int'(data) == ingress[c].count, $sformatf("channel %0d: %0d updates with no run of 24 idle samples, %0d before",
                                                       c, int'(data), ingress[c].count));
      end
      drain(500.0, 50000.0);
      estimator_on_signal();

      // write channel 13's taps and seed a burst from them
      progress("ingress tap write");
      begin
        ingress_model custom;
        custom = new();
        for (int k = 0; k < TAPS; k++) begin
          custom.h_i[k] = int'(mix(k, 6, 77) % 601) - 300;
          custom.h_q[k] = int'(mix(k, 7, 77) % 601) - 300;
        end
        custom.h_i[TAPS - 1] = 3900;
        for (int w = 0; w < 12; w++)
          mem_write64(SELECT_INGRESS, 16 * 13 + w, custom.word(w));
        ingress[13].h_i = custom.h_i;
        ingress[13].h_q = custom.h_q;
      end
      offer(13, 2, 20, 1'b1, 4, b);
      if (adapted >= 0 && adapted != 13)
        offer(adapted, adapted % 4 + 8, 20, 1'b1, 4, b);
      drain(500.0, 50000.0);
      check(run.unchecked == 0, "symbols on unknown contexts");
      check_no_drops("registers");
      check_counters("registers");
    endtask

    // Test: single-channel and two-channel alternating workloads under back-pressure
    task test_alternate();
      burst_t b;
      bring_up();
      run.sym_ready_mode = 1;
      channel_start(0);
      channel_start(4);
      channel_start(5);
      for (int c = 8; c < 12; c++)
        channel_start(c);
      #(1000.0);
      fork
        begin
          offer(0, 0, 16, 1'b1, 0, b);
          offer(0, 0, 12, 1'b0, 0, b);
          offer(0, 1, 12, 1'b1, 3, b);
          offer(0, 0, 16, 1'b0, 1, b);
        end
        for (int i = 0; i < 4; i++) begin
          burst_t x;
          offer(4, (i % 3 == 1) ? 3 : 1, 12 + 4 * i, i < 2, 2, x);
        end
        for (int i = 0; i < 4; i++) begin
          burst_t y;
          offer(5, 2, 24 - 4 * i, i == 0, 2, y);
        end
        for (int c = 8; c < 12; c++) begin
          automatic int channel = c;
          jobs[0]++;
          fork
            begin
              for (int i = 0; i < 6; i++) begin
                burst_t z;
                offer(channel, channel - 8 + 4 * (i % 2), N_MIN + i % 4, i < 2, 0, z);
              end
              jobs[0]--;
            end
          join_none
        end
      join
      wait_jobs();
      drain(500.0, 50000.0);
      check(run.unchecked == 0, "symbols on unknown contexts");
      check_no_drops("alternate");
      check_counters("alternate");
    endtask

    // Measure one register write in clk_core cycles, from request to the acknowledge falling
    task measure_transfer(output int cycles);
      real start_time;
      start_time = $realtime;
      reg_write32(REG_MEM_SEL, 32'h3);
      cycles = int'(($realtime - start_time) / core_period) + 2;
      progress($sformatf("a register write takes %0d clk_core cycles", cycles));
    endtask

    // Offer a short seeded burst on every channel and wait until all are done
    task short_bursts();
      for (int c = 0; c < CHANNELS; c++) begin
        automatic int channel = c;
        jobs[0]++;
        fork
          begin
            burst_t b;
            offer(channel, channel % 4, N_MIN + channel % 2, 1'b1, 2, b);
            jobs[0]--;
          end
        join_none
      end
      wait_jobs();
      progress("short bursts offered");
      drain(500.0, 50000.0);
      progress("short bursts done");
    endtask

    // A buffer word read through the register window while rst_fe_n falls returns the word stored at that
    // address or, once the reset has reached the buffers, 0. The reset falls once at each clk_core cycle of
    // the transfer, and the read before it takes another word of the same buffer.
    task buffer_read_resets();
      int cycles;
      measure_transfer(cycles);
      progress("rst_fe_n at each cycle of a buffer read");
      fe_reset(1'b0, 1'b0, 1'b0);
      for (int i = 0; i < cycles + 8; i++) begin
        logic [31:0] data;
        logic [31:0] expected;
        logic [23:0] sample;
        while (serial[14] - base[14] < 8)
          #(100.0);
        select_window(7);
        reg_read32(REG_WINDOW | 10'({8'd6, 1'b0}), data);
        check_buffer_word(14, data);

        // word 3 of channel 14 holds the sample of count 2, after the marker that follows the flush
        sample = lane_word(14, base[14] + 2);
        expected = {1'b0, 11'd2, sample[19:0]};
        fork
          reg_read32(REG_WINDOW | 10'({8'd3, 1'b0}), data);
          begin
            @(negedge clk_reg);
            repeat (i)
              @(posedge clk_core);
            #(0.9);
            fe_reset(1'b0, 1'b0, 1'b0, 1'b1);
          end
        join
        check(data === 32'd0 || data === expected,
              $sformatf("buffer 7 word 3 reads %h when rst_fe_n fell at cycle %0d of the read, expected %h or 0", data,
                        i, expected));
      end
    endtask

    // Test: rst_fe_n alone
    task test_reset_fe();
      bring_up();
      start_traffic(0, CHANNELS - 1, 20, 60);
      #(8000.0);

      // in mid-traffic, with samples at the first and the third clk_fe edge after the release
      stop_traffic();
      progress("rst_fe_n in mid-traffic");
      fe_reset(1'b0, 1'b0, 1'b1);
      drain(2000.0, 50000.0);
      clean_bursts(1, N_MIN, 12);
      drain(500.0, 50000.0);

      // once at each clk_fe cycle after a sample of channel 2
      for (int i = 0; i < 8; i++) begin
        int mark;
        progress($sformatf("rst_fe_n %0d clk_fe cycles after a sample", i + 1));
        mark = serial[2];
        while (serial[2] <= mark)
          @(posedge clk_fe);
        repeat (i)
          @(posedge clk_fe);
        fe_reset(1'b0, 1'b0, 1'b0);
        short_bursts();
      end
      buffer_read_resets();
      check(run.unchecked == 0, "symbols on unknown contexts");
      check_no_drops("reset_fe");
      check_counters("reset_fe");
    endtask

    // Wait until the position of a channel is known and return it
    task known_position(input int c, output int position);
      logic [31:0] data;
      real start_time;
      start_time = $realtime;
      forever begin
        reg_read32(REG_POSITION + 10'(c), data);
        if (data[16] || $realtime - start_time > 10000.0)
          break;
        #(300.0);
      end
      check(data[16] == 1'b1, $sformatf("channel %0d: position unknown after 10 us", c));
      position = int'(data[15:0]);
    endtask

    // A seeded descriptor that starts at the channel's position opens at once, so its seed is read within a
    // fixed number of cycles of the transfer. rst_core_n falls once at each of those cycles, and a seeded burst
    // of the same channel must then run from the taps that the reset writes.
    task seed_read_resets();
      int c;
      c = 6;
      progress("rst_core_n at each cycle of a seed read");
      for (int i = SEED_RESET_FIRST; i <= SEED_RESET_LAST; i++) begin
        burst_t held;
        burst_t after;
        int position;
        real start_time;
        wait_status(32'h10, 32'h10, 5000.0, "estimator initialisation");
        reg_write32(REG_CTRL, 32'h0000_000F);
        known_position(c, position);

        // hold the channel's samples so that its position stays at the start
        channel_hold[c] = 1'b1;
        #(200.0);
        known_position(c, position);
        held = new_burst(c, 2, N_MIN, 1'b1, base[c] + position, ACCEPT);
        dsc_queue.push_back(held);
        while (!held.sent)
          @(posedge clk_core);
        repeat (i)
          @(posedge clk_core);
        #(0.9);
        pulse_resets(1'b1, 1'b0, 1'b0);
        core_reset_effects();
        next_due[c] = 10 * (fe_cycle[0] + 1);
        channel_hold[c] = 1'b0;

        wait_status(32'h10, 32'h10, 5000.0, "estimator initialisation");
        reg_write32(REG_CTRL, 32'h0000_000F);
        offer(c, 2, N_MIN, 1'b1, 0, after);
        start_time = $realtime;
        while (!after.done && $realtime - start_time < 20000.0)
          #(50.0);
        check(after.done, $sformatf("seeded burst after rst_core_n at cycle %0d of a seed read did not complete", i));
        if (!after.done)
          break;
      end
      drain(500.0, 50000.0);
    endtask

    // Test: rst_core_n alone
    task test_reset_core();
      burst_t first;
      logic [31:0] data;
      int cycles;
      bring_up();
      start_traffic(0, CHANNELS - 1, 20, 60);
      #(8000.0);

      // in mid-traffic, with a descriptor and a register read at the first edges after the release
      stop_traffic();
      mark_disturbed(-1);
      progress("rst_core_n in mid-traffic");
      @(posedge clk_core);
      #(2.1);
      pulse_resets(1'b1, 1'b0, 1'b0);
      core_reset_effects();
      first = new_burst(3, 3, 12, 1'b1, serial[3] + 16, ACCEPT);
      dsc_current[0] = first;
      dsc_data = make_descriptor(first);
      dsc_valid = 1'b1;
      run.reg_now = 1'b1;
      reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL read at the first clk_reg edge after rst_core_n");
      while (!first.sent)
        #(20.0);
      reg_write32(REG_CTRL, 32'h0000_000F);
      next_start[3] = first.start + 2 * first.length + 24;
      clean_bursts(1, N_MIN, 12);
      drain(500.0, 50000.0);
      check(first.done, "descriptor taken right after rst_core_n did not complete");

      // once at each clk_core cycle of a register transfer; a write acknowledged before the third clk_reg
      // edge of the reset was performed before it and is cleared, any other is served afterwards
      measure_transfer(cycles);
      for (int i = 0; i < cycles; i++) begin
        real request_time;
        bit acknowledged;
        fork
          reg_write32(REG_MEM_SEL, 32'(i % 8 + 1));
          begin
            @(negedge clk_reg);
            request_time = $realtime;
            repeat (i)
              @(posedge clk_core);
            #(0.9);
            pulse_resets(1'b1, 1'b0, 1'b0);
            core_reset_effects();
          end
        join
        acknowledged = run.ack_rise_time > request_time && run.ack_rise_time < fall_time[0] + RESET_NS;
        reg_read32(REG_MEM_SEL, data);
        check(data[3:0] == (acknowledged ? 4'd0 : 4'(i % 8 + 1)),
              $sformatf("MEM_SEL reads %0d after a write met rst_core_n at cycle %0d (acknowledged %0b)", data[3:0],
                        i, acknowledged));
      end
      reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after rst_core_n in a transfer");
      seed_read_resets();
      reg_write32(REG_CTRL, 32'h0000_000F);
      clean_bursts(1, N_MIN, 12);
      drain(500.0, 50000.0);
      check(run.unchecked == 0, "symbols on unknown contexts");
      check_no_drops("reset_core");
      check_counters("reset_core");
    endtask

    // Test: rst_reg_n alone, which must leave the data path untouched
    task test_reset_reg();
      logic [31:0] data;
      int cycles;
      bring_up();
      start_traffic(0, CHANNELS - 1, 20, 60);
      #(6000.0);

      // in mid-traffic, with a read at the first clk_reg edge after the release
      progress("rst_reg_n in mid-traffic");
      @(posedge clk_reg);
      #(3.3);
      pulse_resets(1'b0, 1'b0, 1'b1);
      run.reg_now = 1'b1;
      reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID read at the first clk_reg edge after rst_reg_n");
      reg_expect(REG_CTRL, 32'hFF, 32'h0F, "CTRL kept through rst_reg_n");

      // once at each clk_reg cycle of a register transfer; the request is held, so the write must land
      measure_transfer(cycles);
      cycles = cycles * 73 / 200 + 2;
      for (int i = 0; i < cycles; i++) begin
        fork
          reg_write32(REG_MEM_SEL, 32'(i % 8 + 1));
          begin
            @(posedge clk_reg);
            repeat (i)
              @(posedge clk_reg);
            #(1.1);
            pulse_resets(1'b0, 1'b0, 1'b1);
          end
        join
        reg_read32(REG_MEM_SEL, data);
        check(data[3:0] == 4'(i % 8 + 1),
              $sformatf("MEM_SEL reads %0d after a write held through rst_reg_n at cycle %0d", data[3:0], i));
      end
      #(2000.0);
      stop_traffic();
      drain(500.0, 50000.0);
      check(run.unchecked == 0, "symbols on unknown contexts");
      check_no_drops("reset_reg");
      check_counters("reset_reg");
    endtask

    // Test: all resets together, from whatever state the block started in
    task test_reset_all();
      logic [31:0] data;
      logic [63:0] word;
      int cycles;
      int bad;
      bring_up();
      wait_status(32'h10, 32'h10, 10000.0, "estimator initialisation");

      // every register took its reset value
      for (int c = 0; c < CHANNELS; c++)
        reg_expect(REG_DROP + 10'(c), 32'hFFFF_FFFF, 32'h0, "DROP_COUNT after reset");
      for (int k = 0; k < 8; k++)
        reg_expect(REG_REJECT + 10'(k), 32'hFFFF_FFFF, 32'h0, "outcome counter after reset");
      for (int c = 0; c < CHANNELS; c++)
        reg_expect(REG_POSITION + 10'(c), 32'hFFFF_FFFF, 32'h0, "POSITION after reset");
      reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h1F, "STATUS after reset");
      reg_expect(REG_MEM_SEL, 32'hFFFF_FFFF, 32'h0, "MEM_SEL after reset");

      // the estimator rewrote its SRAM, read back on channels 0 and 15
      bad = 0;
      for (int i = 0; i < 12; i++) begin
        int w;
        w = 16 * (15 * (i / 6)) + ((i % 6 < 4) ? 3 * (i % 6) + 1 : 8 + i % 6);
        mem_read64(SELECT_INGRESS, w, word);
        if (word !== ingress[0].word(w % 16)) begin
          bad++;
          if (bad < 4)
            fail($sformatf("ingress word %0d after reset reads %h, expected %h", w, word, ingress[0].word(w % 16)));
        end
      end
      check(bad == 0, $sformatf("%0d ingress words differ after reset", bad));

      start_traffic(0, CHANNELS - 1, 20, 60);
      #(6000.0);
      stop_traffic();
      progress("all resets in mid-traffic");
      fe_reset(1'b1, 1'b1, 1'b1);
      reg_write32(REG_CTRL, 32'h0000_000F);
      clean_bursts(1, N_MIN, 12);
      drain(500.0, 50000.0);

      // once at each clk_reg cycle of a register transfer; a write acknowledged before the resets is cleared
      // by them, any other is held through them and served afterwards
      measure_transfer(cycles);
      cycles = cycles * 73 / 200 + 2;
      for (int i = 0; i < cycles; i++) begin
        real request_time;
        bit acknowledged;
        fork
          reg_write32(REG_MEM_SEL, 32'(i % 8 + 1));
          begin
            @(negedge clk_reg);
            request_time = $realtime;
            repeat (i)
              @(posedge clk_reg);
            fe_reset(1'b1, 1'b1, 1'b0);
          end
        join
        acknowledged = run.ack_rise_time > request_time && run.ack_rise_time < fall_time[0];
        reg_read32(REG_MEM_SEL, data);
        check(data[3:0] == (acknowledged ? 4'd0 : 4'(i % 8 + 1)),
              $sformatf("MEM_SEL reads %0d after a write met all resets at clk_reg cycle %0d (acknowledged %0b)",
                        data[3:0], i, acknowledged));
      end
      reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after all resets in a transfer");
      reg_write32(REG_CTRL, 32'h0000_000F);
      clean_bursts(1, N_MIN, 12);
      drain(500.0, 50000.0);
      check(run.unchecked == 0, "symbols on unknown contexts");
      check_no_drops("reset_all");
      check_counters("reset_all");
    endtask


    function void finish_run();
      run.finished = 1'b1;
      print_summary();
      if (run.errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors", run.errors);
      $finish;
    endfunction

  endclass

  bench_procedures proc = new();

  // Descriptor driver
  initial begin
    bit taken;
    dsc_valid = 1'b0;
    dsc_data = '0;
    forever begin
      @(posedge clk_core);
      taken = dsc_valid === 1'b1 && dsc_ready === 1'b1 && rst_core_n === 1'b1;
      @(negedge clk_core);
      if (taken) begin
        dsc_valid = 1'b0;
        proc.descriptor_taken(dsc_current[0]);
      end
      if (dsc_valid !== 1'b1 && dsc_queue.size() > 0) begin
        dsc_current[0] = dsc_queue.pop_front();
        dsc_data = proc.make_descriptor(dsc_current[0]);
        dsc_valid = 1'b1;
      end
    end
  end

  // Watchdog; a run also ends 5 us after its first failure, which keeps a failing run short
  initial begin
    while (!(run.watchdog_ns > 0.0))
      #(20.0);
    while ($realtime < run.watchdog_ns && run.errors == 0)
      #(1000.0);
    if (run.errors > 0)
      #(5000.0);
    if (!run.finished) begin
      if (run.errors == 0)
        proc.fail($sformatf("watchdog expired after %0.1f us in test %s", run.watchdog_ns / 1000.0, test_name));
      proc.finish_run();
    end
  end


  // clocks
  initial begin
    real period;
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", period))
      period = 7.30;
    #(1.3);
    forever #(period / 2.0) clk_core = ~clk_core;
  end


  initial begin
    clk_fe = 1'b0;
    #(2.9);
    forever #(FE_PERIOD / 2.0) clk_fe = ~clk_fe;
  end


  initial begin
    clk_reg = 1'b0;
    #(4.1);
    forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end


  // Sample driver; every input of the block changes at the falling edge of its clock
  initial begin
    smp_valid = 1'b0;
    smp_data = '0;
    forever begin
      @(negedge clk_fe);
      fe_cycle[0]++;
      if (!run.fe_manual)
        proc.drive_samples();
    end
  end


  // Follow the arrival bound at the edges where the block takes the samples
  always @(posedge clk_fe) begin
    last_edge[1] = $realtime;
    proc.watch_bound();
  end

  always @(posedge clk_core)
    last_edge[0] = $realtime;

  always @(posedge clk_reg)
    last_edge[2] = $realtime;


  // Note every reset edge, and that each buffer flush leaves a marker pending on every channel
  always @(rst_core_n or rst_fe_n or rst_reg_n) begin
    logic [2:0] level;
    level = {rst_reg_n, rst_fe_n, rst_core_n};
    for (int k = 0; k < 3; k++) begin
      if (level[k] === 1'b0 && rise_time[k] >= fall_time[k])
        fall_time[k] = $realtime;
      if (level[k] === 1'b1 && fall_time[k] > rise_time[k])
        rise_time[k] = $realtime;
    end
    if (rst_core_n !== 1'b1 || rst_fe_n !== 1'b1)
      foreach (marker_due[c])
        marker_due[c] = 1'b1;
  end


  // Soft symbol monitor
  initial begin
    logic [31:0] held_data;
    bit held;
    held = 1'b0;
    forever begin
      @(posedge clk_core);
      if (rst_core_n !== 1'b1) begin
        held = 1'b0;
        continue;
      end

      // check that an offered symbol stays until it is taken
      if (held) begin
        proc.check(sym_valid === 1'b1, "sym_valid fell before the symbol was taken");
        proc.check(sym_data === held_data, $sformatf("sym_data changed while stalled: %h to %h", held_data, sym_data));
      end
      held = 1'b0;
      if (sym_valid === 1'b1 && sym_ready !== 1'b1) begin
        held = 1'b1;
        held_data = sym_data;
      end
      if (sym_valid === 1'b1 && sym_ready === 1'b1)
        proc.take_symbol(sym_data);
    end
  end


  // sym_ready: 0 held high, 1 random, 2 held low
  initial begin
    sym_ready = 1'b1;
    forever begin
      @(negedge clk_core);
      case (run.sym_ready_mode)
        0: sym_ready = 1'b1;
        1: sym_ready = (proc.mix(int'($realtime), 3, 5) % 10) < 7;
        default: sym_ready = 1'b0;
      endcase
    end
  end


  // Judge the core outputs half a cycle after each clk_core edge, once the power-up reset has acted.
  // Edges after a fall are counted from the first edge that follows it.
  initial begin
    int fe_edges;
    fe_edges = 0;
    forever begin
      @(posedge clk_core);
      fe_edges = (rst_fe_n !== 1'b1) ? fe_edges + 1 : 0;
      @(negedge clk_core);
      if (!run.judging)
        continue;
      if (rst_core_n !== 1'b1) begin
        proc.check(sym_valid === 1'b0, "sym_valid not low during rst_core_n");
        proc.check(dsc_ready === 1'b0, "dsc_ready not low during rst_core_n");
      end
      else begin
        proc.check(!$isunknown(sym_valid), "sym_valid unknown");
        proc.check(!$isunknown(dsc_ready), "dsc_ready unknown");
      end
      if (rst_fe_n !== 1'b1 && fe_edges >= FE_RESET_READY_EDGE)
        proc.check(dsc_ready === 1'b0, $sformatf("dsc_ready high after clk_core edge %0d of rst_fe_n", fe_edges));
    end
  end


  // Judge reg_ack half a cycle after each clk_reg edge. During rst_reg_n it is low. From the third edge after
  // rst_core_n falls until two edges after the core's release it does not rise, the edges after a release
  // being counted from the first that follows the rise by at least 1 ns.
  initial begin
    logic ack_before;
    int core_edges;
    int release_edges;
    real edge_time;
    ack_before = 1'b0;
    core_edges = 0;
    release_edges = CORE_RELEASE_ACK_EDGES + 1;
    forever begin
      @(posedge clk_reg);
      if (rst_core_n !== 1'b1) begin
        core_edges++;
        release_edges = 0;
      end
      else if ($realtime - rise_time[0] >= 1.0) begin
        core_edges = 0;
        if (release_edges <= CORE_RELEASE_ACK_EDGES)
          release_edges++;
      end
      edge_time = $realtime;
      @(negedge clk_reg);
      if (reg_ack === 1'b1 && ack_before !== 1'b1)
        run.ack_rise_time = edge_time;
      if (!run.judging) begin
        ack_before = reg_ack;
        continue;
      end
      if (rst_reg_n !== 1'b1) begin
        proc.check(reg_ack === 1'b0, "reg_ack not low during rst_reg_n");
      end
      else begin
        proc.check(!$isunknown(reg_ack), "reg_ack unknown");
        if (reg_ack === 1'b1 && ack_before !== 1'b1) begin
          if (core_edges >= CORE_RESET_ACK_EDGE)
            proc.fail($sformatf("reg_ack rose at clk_reg edge %0d of rst_core_n", core_edges));
          else if (release_edges >= 1 && release_edges <= CORE_RELEASE_ACK_EDGES)
            proc.fail($sformatf("reg_ack rose at clk_reg edge %0d after the release of rst_core_n",
                                release_edges));
        end
      end
      ack_before = reg_ack;
    end
  end


  // Port edges: an output of clk_core or clk_reg changes only at a rising edge of its own clock, unless the
  // reset of that domain is asserted
  localparam real DESCRIPTOR_BUDGET_NS = 4.0;
  real core_rise_ns = -1.0;
  real reg_rise_ns = -1.0;

  always @(posedge clk_core)
    core_rise_ns = $realtime;

  always @(posedge clk_reg)
    reg_rise_ns = $realtime;

  always @(dsc_ready or sym_valid or sym_data) begin
    if (run.judging && rst_core_n === 1'b1 && $realtime != core_rise_ns)
      proc.fail($sformatf("clk_core output changed %0.3f ns after a clk_core edge: dsc_ready %b, sym_valid %b, sym_data %h",
                          $realtime - core_rise_ns, dsc_ready, sym_valid, sym_data));
  end

  always @(reg_ack or reg_rdata) begin
    if (run.judging && rst_reg_n === 1'b1 && $realtime != reg_rise_ns)
      proc.fail($sformatf("clk_reg output changed %0.3f ns after a clk_reg edge: reg_ack %b, reg_rdata %h",
                          $realtime - reg_rise_ns, reg_ack, reg_rdata));
  end

  // Count descriptors as the MAC does, with dsc_ready taken at its output budget after each clk_core edge
  initial begin
    proc.mac_ready = 1'b0;
    forever begin
      @(posedge clk_core);
      if (run.judging && rst_core_n === 1'b1 && dsc_valid === 1'b1 && proc.mac_ready === 1'b1)
        proc.mac_transfers++;
      #(DESCRIPTOR_BUDGET_NS);
      proc.mac_ready = dsc_ready;
    end
  end

  // The adapt_off run is aimed by a probe bound into the estimator, which sets these: the start of each
  // update, its channel, and the cycle of that update at which CTRL = 0 reached the estimator
  bit adapt_probe = 1'b0;
  int adapt_starts = 0;
  real adapt_start_ns = 0.0;
  int adapt_start_channel = -1;
  int adapt_off_cycle = -2;
  int adapt_off_channel = -1;
  real adapt_off_ns = -1.0;


  // Track how many samples each channel has waiting, seen from the ports
  initial begin
    forever begin
      #(200.0);
      for (int c = 0; c < CHANNELS; c++) begin
        int held;
        held = 0;
        if (pending[c].size() > 0) begin
          burst_t b;
          b = pending[c][0];
          if (b.delivered > 0)
            held = serial[c] - (b.start + 2 * b.delivered);
          else if (serial[c] > b.start)
            held = serial[c] - b.start;
        end
        if (run.stats_on && held > peak_held[c])
          peak_held[c] = held;
      end
    end
  end


  // main; the resets fall after a zero delay, so that every asynchronous clear of the block sees the edge
  initial begin
    #0;
    rst_core_n = 1'b0;
    rst_fe_n = 1'b0;
    rst_reg_n = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      channel_on[c] = 1'b0;
      channel_hold[c] = 1'b0;
      style[c] = STYLE_SIGNAL;
      constant_i[c] = 0;
      constant_q[c] = 0;
      serial[c] = 0;
      base[c] = 0;
      next_due[c] = 0;
      spacing[c] = SPACING_NOMINAL;
      marker_due[c] = 1'b1;
      next_start[c] = 0;
      last_done[c] = -1000.0;
      channel_symbol_time[c] = 0.0;
      retired[c] = 0;
      peak_held[c] = 0;
      ingress[c] = new();
    end
    for (int e = 0; e < ENGINES; e++) begin
      engine_last_time[e] = 0.0;
      engine_symbols[e] = 0;
      engine_gaps_checked[e] = 0;
      engine_max_gap[e] = 0.0;
      engine_over_slicer[e] = 0;
      engine_model[e] = new();
    end
    foreach (expect_count[k])
      expect_count[k] = 0;
    foreach (bound_level[b])
      bound_level[b] = 0;
    foreach (fall_time[k]) begin
      fall_time[k] = 0.0;
      rise_time[k] = -1.0;
    end
    fe_cycle[0] = 0;
    run.mem_select = -1;
    jobs[0] = 0;
    ready_margin_ns[0] = 3000.0;
    window_ns[0] = 0.0;
    window_ns[1] = 0.0;
    retired_in_time[0] = 0;
    retire_max_ns[0] = 0.0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    $display("test %s, seed %0d, clk_core period %0.4f ns", test_name, seed, core_period);

    case (test_name)
      "workload": begin
        run.watchdog_ns = 250000.0;
        proc.test_workload();
      end
      "bursts": begin
        run.watchdog_ns = 150000.0;
        proc.test_bursts();
      end
      "long": begin
        run.watchdog_ns = 350000.0;
        proc.test_long();
      end
      "stall": begin
        run.watchdog_ns = 200000.0;
        proc.test_stall();
      end
      "registers": begin
        run.watchdog_ns = 250000.0;
        proc.test_registers();
      end
      "alternate": begin
        run.watchdog_ns = 150000.0;
        proc.test_alternate();
      end
      "reset_fe": begin
        run.watchdog_ns = 200000.0;
        proc.test_reset_fe();
      end
      "reset_core": begin
        run.watchdog_ns = 400000.0;
        proc.test_reset_core();
      end
      "reset_reg": begin
        run.watchdog_ns = 150000.0;
        proc.test_reset_reg();
      end
      "slices": begin
        run.watchdog_ns = 150000.0;
        proc.test_slices();
      end
      "budget": begin
        run.watchdog_ns = 250000.0;
        proc.test_budget();
      end
      "budget_worst": begin
        run.watchdog_ns = 250000.0;
        proc.test_budget_worst();
      end
      "budget_sixteen": begin
        run.watchdog_ns = 250000.0;
        proc.test_budget_sixteen();
      end
      "hold_sustained": proc.test_hold_sustained();
      "drop_range": proc.test_drop_range();
      "reset_all": begin
        run.watchdog_ns = 200000.0;
        proc.test_reset_all();
      end
      "adapt_off": proc.test_adapt_off();
      "reset_fe_ready": proc.test_reset_fe_ready();
      default: proc.fail($sformatf("unknown test %s", test_name));
    endcase
    proc.finish_run();
  end

endmodule
