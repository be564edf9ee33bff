// Segura-DFE engine testbench

`timescale 1ns/1ps

module dfe_engine_tb;
  import dfe_model_pkg::*;

  localparam real RESET_NS = 200.0;
  // mem_ latency of the design specification, section Engine ports, plus the two port registers
  localparam int MEM_LIMIT = 40 + 2;
  localparam int CMD_CREDITS = 1;
  // The sender takes the design's sample credits, and the design specification (section Engine ports)
  // gives the sample FIFO 16 entries, which the stalls run fills.
  localparam int SMP_CREDITS = dfe_pkg::SMP_CREDITS;
  localparam int SMP_FIFO = 16;
  localparam int FULL_HOLD = 20;
  localparam int SEED_CREDITS = 4;
  localparam int SYM_CREDITS = 8;
  localparam int SEED_BEATS = 21;
  localparam int LONGEST = 63;
  localparam int S_MAX = dfe_pkg::S_MAX;
  // the tail rule lets a slice with its conts reach S_MAX + S_MIN - 1 symbols
  localparam int TAIL_MAX = S_MAX + S_MIN - 1;
  // conts merge into runs of at most three slices of the longest length
  localparam int RUN_MAX = 192;
  // Burst to burst: from the last slicer input of a slice to the first of the next, at most P + 36
  // cycles, where the next command was queued within four cycles of the running slice's start.
  localparam int GAP_LIMIT = P + 36;
  localparam int QUEUE_LEAD = 4;
  // longest wait for a command credit: a slice of the longest length under stalled credits
  localparam int COMMAND_WAIT = 20 * LONGEST * P + 4000;
  localparam int KEPT_SLOT = 12;
  localparam int SCRATCH_SLOT = 15;
  localparam int PORT_SLOT = 5;
  localparam int PORT_CHANNEL = 9;

  typedef enum int {
    KIND_FIRST,
    KIND_RESUMED,
    KIND_CONT
  } kind_t;

  typedef enum int {
    STYLE_SIGNAL,
    STYLE_FULL,
    STYLE_ZERO
  } style_t;

  // ports
  logic        clk_core;
  logic        rst_core_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;
  logic        cmd_valid = 1'b0;
  logic [31:0] cmd_data = 32'd0;
  logic        cmd_credit;
  logic        smp_valid = 1'b0;
  logic        smp_next = 1'b0;
  logic [19:0] smp_data = 20'd0;
  logic        smp_credit;
  logic        sym_valid;
  logic [31:0] sym_data;
  logic        sym_credit = 1'b0;
  logic        seed_valid = 1'b0;
  logic [31:0] seed_data = 32'd0;
  logic        seed_credit;
  logic        mem_valid = 1'b0;
  logic        mem_write = 1'b0;
  logic [8:0]  mem_addr = 9'd0;
  logic [31:0] mem_wdata = 32'd0;
  logic        mem_done;
  logic [31:0] mem_rdata;
  logic        idle;

  dfe_engine dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_credit(cmd_credit),
    .smp_valid(smp_valid),
    .smp_next(smp_next),
    .smp_data(smp_data),
    .smp_credit(smp_credit),
    .sym_valid(sym_valid),
    .sym_data(sym_data),
    .sym_credit(sym_credit),
    .seed_valid(seed_valid),
    .seed_data(seed_data),
    .seed_credit(seed_credit),
    .mem_valid(mem_valid),
    .mem_write(mem_write),
    .mem_addr(mem_addr),
    .mem_wdata(mem_wdata),
    .mem_done(mem_done),
    .mem_rdata(mem_rdata),
    .idle(idle)
  );

  // One burst, its samples and its expected symbols
  class burst_t;
    int id;
    int channel;
    int slot;
    int modulation;
    int mu_f;
    int mu_b;
    int kg;
    int kp;
    int ki;
    bit seeded;
    int seed_i[TAPS];
    int seed_q[TAPS];
    int length;
    bit ends;
    int zero_tail;
    style_t style;
    int amplitude;
    int planned;
    bit opened;
    bit known;
    int x_i[$];
    int x_q[$];
    int z_i[$];
    int z_q[$];
    int d_i[$];
    int d_q[$];

    function new();
      id = 0;
      channel = 0;
      slot = 0;
      modulation = 1;
      mu_f = 5;
      mu_b = 1;
      kg = 1;
      kp = 1;
      ki = 1;
      seeded = 1'b0;
      foreach (seed_i[k]) begin
        seed_i[k] = 0;
        seed_q[k] = 0;
      end
      length = 0;
      ends = 1'b1;
      zero_tail = 0;
      style = STYLE_SIGNAL;
      amplitude = 64;
      planned = 0;
      opened = 1'b0;
      known = 1'b0;
    endfunction
  endclass

  // A run is a slice that is not a cont, with the conts merged into it
  class run_t;
    int id;
    int symbols;
    int seen;
    bit quiet;
    longint taken_cycle;
    longint sent_cycle;
    longint first_port;
    longint last_port;
    run_t previous;

    function new();
      id = 0;
      symbols = 0;
      seen = 0;
      quiet = 1'b0;
      taken_cycle = -1;
      sent_cycle = -1;
      first_port = -1;
      last_port = -1;
      previous = null;
    endfunction
  endclass

  class slice_t;
    int id;
    burst_t burst;
    run_t run;
    logic [31:0] command;
    bit first;
    bit cont;
    bit last;
    bit after_drain;
    int delay;
    longint sent_cycle;
    longint ready_cycle;

    function new();
      id = 0;
      burst = null;
      run = null;
      command = '0;
      first = 1'b0;
      cont = 1'b0;
      last = 1'b0;
      after_drain = 1'b0;
      delay = 0;
      sent_cycle = -1;
      ready_cycle = -1;
    endfunction
  endclass

  class expect_t;
    burst_t burst;
    slice_t slice;
    int index;

    function new(input burst_t b, input slice_t s, input int n);
      burst = b;
      slice = s;
      index = n;
    endfunction
  endclass

  // How the planner cuts bursts into slices
  class traffic_t;
    int slice_low;
    int slice_high;
    bit tail_rule;
    int same_pct;
    int cont_pct;
    int restart_pct;

    function new();
      slice_low = S_MIN;
      slice_high = S_MAX;
      tail_rule = 1'b1;
      same_pct = 20;
      cont_pct = 70;
      restart_pct = 0;
    endfunction
  endclass

  // Flags and counters shared between the bench processes
  class bench_state;
    int errors;
    bit finished;
    bit in_reset;
    bit junk;
    longint cycle;
    int cmd_credits;
    int smp_credits;
    int seed_credits;
    int sym_held;
    int requests;
    int dones;
    logic [31:0] last_rdata;
    int symbols;
    int unchecked;
    int last_sent;
    bit seeds_early;
    int smp_stall_pct;
    int smp_stall_max;
    int seed_stall_pct;
    int seed_stall_max;
    int sym_stall_pct;
    int sym_stall_max;
    int smp_stall_left;
    int seed_stall_left;
    int sym_stall_left;
    bit mem_busy;
    bit mem_traffic;
    bit mem_traffic_on;
    int mem_accesses;
    int mem_longest;
    int gaps_checked;
    int gap_longest;
    int spacings_checked;
    int slices_sent;
    int idle_checks;
    int smp_full_now;
    int smp_full_longest;

    function new();
      errors = 0;
      finished = 1'b0;
      in_reset = 1'b1;
      junk = 1'b0;
      cycle = 0;
      cmd_credits = CMD_CREDITS;
      smp_credits = SMP_CREDITS;
      seed_credits = SEED_CREDITS;
      sym_held = 0;
      requests = 0;
      dones = 0;
      last_rdata = '0;
      symbols = 0;
      unchecked = 0;
      last_sent = 0;
      seeds_early = 1'b0;
      smp_stall_pct = 0;
      smp_stall_max = 0;
      seed_stall_pct = 0;
      seed_stall_max = 0;
      sym_stall_pct = 0;
      sym_stall_max = 0;
      smp_stall_left = 0;
      seed_stall_left = 0;
      sym_stall_left = 0;
      mem_busy = 1'b0;
      mem_traffic = 1'b0;
      mem_traffic_on = 1'b0;
      mem_accesses = 0;
      mem_longest = 0;
      gaps_checked = 0;
      gap_longest = 0;
      spacings_checked = 0;
      slices_sent = 0;
      idle_checks = 0;
      smp_full_now = 0;
      smp_full_longest = 0;
    endfunction
  endclass

  bench_state run = new();
  real core_period = 7.30;
  int unsigned random_state = 32'h2545_F491;
  dfe_engine_model model = new();

  // transfers waiting for their credits
  slice_t cmd_queue[$];
  slice_t sent_queue[$];
  logic [20:0] smp_queue[$];
  int smp_owner[$];
  logic [31:0] seed_queue[$];
  int seed_owner[$];
  expect_t expected[$];

  // planner
  burst_t waiting[16][$];
  burst_t open_burst[16];
  int slot_holder[16];
  slice_t recent;
  run_t recent_run;
  int recent_channel = 0;
  int run_total = 0;
  int burst_serial = 0;
  int slice_serial = 0;
  int run_serial = 0;

  // what the bench knows of each context slot
  bit slot_touched[16];
  bit slot_exact[16];
  logic [1023:0] slot_image[16];
  burst_t slot_last[16];


  // Bench procedures
  class bench_procedures;

    function void fail(input string message);
      run.errors++;
      if (run.errors < 50)
        $display("BENCH FAIL: at %0.1f ns: %s", $realtime, message);
    endfunction

    function void check(input bit condition, input string message);
      if (!condition)
        fail(message);
    endfunction

    function void progress(input string step);
      $display("%0.2f us: %s", $realtime / 1000.0, step);
    endfunction

    // Mix three words into a pseudo-random word
    function logic [31:0] mix(input int a, input int b, input int c);
      logic [31:0] h;
      h = 32'h9E37_79B9 ^ (a * 32'h85EB_CA6B) ^ (b * 32'hC2B2_AE35) ^ (c * 32'h27D4_EB2F);
      h = h ^ (h >> 15);
      h = h * 32'h2C1B_3C6D;
      h = h ^ (h >> 12);
      h = h * 32'h297A_2D39;
      h = h ^ (h >> 15);
      return h;
    endfunction

    function int unsigned next_random();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      return random_state;
    endfunction

    function int pick(input int low, input int high);
      if (high <= low)
        return low;
      return low + int'(next_random() % (high - low + 1));
    endfunction

    function bit chance(input int percent);
      return int'(next_random() % 100) < percent;
    endfunction

    // Sample s of a burst: a QAM symbol stream at T/2 with an echo and noise, full-scale noise or zero
    function int sample_part(input burst_t b, input int s, input int part);
      logic [31:0] h;
      int levels;
      int now;
      int echo;
      int value;
      h = mix(b.id, s, part + 2);
      case (b.style)
        STYLE_ZERO: return 0;
        STYLE_FULL: return int'(h[9:0]) - 512;
        default: begin
          levels = level_max(b.modulation) + 1;
          now = 2 * int'(mix(b.id, s >> 1, part + 8) % levels) - levels + 1;
          echo = 2 * int'(mix(b.id, (s >> 1) + 7919, part + 8) % levels) - levels + 1;
          value = b.amplitude * now + (b.amplitude / 5) * echo + int'(h[3:0]) - 8;
          if (value > 511)
            value = 511;
          if (value < -512)
            value = -512;
          return value;
        end
      endcase
    endfunction

    function void random_params(input burst_t b);
      b.modulation = pick(0, 3);
      b.mu_f = pick(0, 7);
      b.mu_b = pick(0, 3);
      b.kg = pick(0, 3);
      b.kp = pick(0, 3);
      b.ki = pick(0, 3);
      b.amplitude = (b.modulation >= 2) ? pick(24, 60) : pick(40, 150);
      b.style = chance(10) ? STYLE_FULL : STYLE_SIGNAL;
    endfunction

    // Seed taps: a main tap near 1.0 with small neighbours
    function void random_seed(input burst_t b);
      for (int k = 0; k < TAPS; k++) begin
        b.seed_i[k] = pick(-300, 300);
        b.seed_q[k] = pick(-300, 300);
      end
      b.seed_i[11] = pick(3500, 4600);
    endfunction

    function burst_t new_burst(input int channel, input int slot, input int length, input bit seeded);
      burst_t b;
      b = new();
      burst_serial++;
      b.id = burst_serial;
      b.channel = channel;
      b.slot = slot;
      b.length = length;
      b.seeded = seeded;
      random_params(b);
      if (seeded)
        random_seed(b);
      return b;
    endfunction

    // A context with a main tap near 1.0 and random state
    function dfe_context random_context();
      dfe_context c;
      c = new();
      for (int k = 0; k < TAPS; k++) begin
        c.ff_i[k] = pick(-400, 400);
        c.ff_q[k] = pick(-400, 400);
      end
      c.ff_i[11] = pick(3000, 5000);
      for (int j = 1; j <= FB_TAPS; j++) begin
        c.fb_i[j] = pick(-300, 300);
        c.fb_q[j] = pick(-300, 300);
      end
      c.gain = pick(10000, 24000);
      c.phase = pick(0, 65535);
      c.integrator = pick(-3000, 3000);
      return c;
    endfunction

    // Pack a context and fill the history and pending fields with noise, which a first slice must ignore
    function logic [1023:0] noisy_image(input dfe_context c);
      logic [1023:0] image;
      image = c.pack();
      image[912 +: 32] = next_random();
      image[944 +: 32] = next_random();
      image[976 +: 32] = next_random();
      image[1008 +: 16] = 16'(next_random());
      return image;
    endfunction

    // Queue a burst on its channel
    function void add_burst(input burst_t b);
      waiting[b.channel].push_back(b);
    endfunction

    function bit work_left();
      for (int c = 0; c < 16; c++)
        if (open_burst[c] != null || waiting[c].size() > 0)
          return 1'b1;
      return 1'b0;
    endfunction

    // Compute a burst's symbols from its context when its first slice is planned
    function void open_for_model(input burst_t b);
      dfe_burst_params params;
      dfe_burst_model result;
      int x_i[$];
      int x_q[$];
      int zero_from;
      params = new();
      params.length = b.length;
      params.modulation = b.modulation;
      params.mu_f = b.mu_f;
      params.mu_b = b.mu_b;
      params.kg = b.kg;
      params.kp = b.kp;
      params.ki = b.ki;
      zero_from = (b.zero_tail > 0) ? 2 * (b.length - b.zero_tail) + 22 : 2 * b.length + 22;
      for (int i = 0; i < 2 * b.length + 22; i++) begin
        x_i.push_back((i >= zero_from) ? 0 : sample_part(b, i, 0));
        x_q.push_back((i >= zero_from) ? 0 : sample_part(b, i, 1));
      end
      b.x_i = x_i;
      b.x_q = x_q;
      b.known = model.run_burst(b.slot, b.seeded, b.seed_i, b.seed_q, params, x_i, x_q, 1'b1, result);
      if (!b.known)
        fail($sformatf("burst %0d on slot %0d, which the model does not know", b.id, b.slot));
      b.z_i = result.z_i;
      b.z_q = result.z_q;
      b.d_i = result.d_i;
      b.d_q = result.d_q;
      b.opened = 1'b1;
      open_burst[b.channel] = b;
      slot_holder[b.slot] = b.channel;
      slot_touched[b.slot] = 1'b1;
      slot_exact[b.slot] = 1'b0;
      slot_last[b.slot] = b;
    endfunction

    // Queue one slice of a burst: its command, its samples, its seed and its expected symbols
    function void queue_slice(input burst_t b, input kind_t kind, input int count, input bit after_drain,
                              input int delay);
      slice_t s;
      int m;
      int low;
      int high;
      logic [31:0] command;
      logic [671:0] seed_bits;
      if (!b.opened)
        open_for_model(b);
      m = b.planned;
      s = new();
      slice_serial++;
      s.id = slice_serial;
      s.burst = b;
      s.first = (kind == KIND_FIRST);
      s.cont = (kind == KIND_CONT);
      s.last = b.ends && (m + count == b.length);
      s.after_drain = after_drain;
      s.delay = delay;

      // runs for the gap check
      if (s.cont && recent_run != null) begin
        s.run = recent_run;
        recent_run.symbols += count;
        recent_run.quiet = recent_run.quiet && !after_drain && (delay == 0) && quiet_now();
        run_total += count;
      end else begin
        s.run = new();
        run_serial++;
        s.run.id = run_serial;
        s.run.symbols = count;
        s.run.quiet = !after_drain && (delay == 0) && quiet_now();
        s.run.previous = recent_run;
        recent_run = s.run;
        run_total = count;
      end

      command = '0;
      command[3:0] = 4'(b.channel);
      command[7:4] = 4'(b.slot);
      command[9:8] = 2'(b.modulation);
      command[12:10] = 3'(b.mu_f);
      command[14:13] = 2'(b.mu_b);
      command[16:15] = 2'(b.kg);
      command[18:17] = 2'(b.kp);
      command[20:19] = 2'(b.ki);
      command[26:21] = 6'(count);
      command[27] = s.first;
      command[28] = s.last;
      command[29] = s.first && b.seeded;
      command[30] = s.cont;
      command[31] = s.cont && (b.zero_tail > 0) && (m + count == b.length);
      s.command = command;

      // first slice x[0] to x[2S+21], resumed x[2(m-D)] to x[2m+2S+21], cont x[2m+22] to x[2m+2S+21]
      case (kind)
        KIND_FIRST: low = 0;
        KIND_RESUMED: low = 2 * (m - D);
        default: low = 2 * m + 22;
      endcase
      high = 2 * m + 2 * count + 21;
      for (int i = low; i <= high; i++) begin
        smp_queue.push_back({(i == low) && !s.cont, 10'(b.x_i[i]), 10'(b.x_q[i])});
        smp_owner.push_back(s.id);
      end

      if (s.first && b.seeded) begin
        for (int k = 0; k < TAPS; k++) begin
          seed_bits[28 * k +: 14] = 14'(b.seed_i[k]);
          seed_bits[28 * k + 14 +: 14] = 14'(b.seed_q[k]);
        end
        for (int beat = 0; beat < SEED_BEATS; beat++) begin
          seed_queue.push_back(seed_bits[32 * beat +: 32]);
          seed_owner.push_back(s.id);
        end
      end

      for (int n = m; n < m + count; n++) begin
        expect_t e;
        e = new(b, s, n);
        expected.push_back(e);
      end

      b.planned += count;
      if (b.planned == b.length) begin
        open_burst[b.channel] = null;
        slot_holder[b.slot] = -1;
      end
      recent = s;
      recent_channel = b.channel;
      cmd_queue.push_back(s);
    endfunction

    function bit quiet_now();
      return run.smp_stall_pct == 0 && run.seed_stall_pct == 0 && run.sym_stall_pct == 0 && !run.seeds_early;
    endfunction

    // A channel can take a slice when its open burst has symbols left, or its next burst's context is free
    function bit channel_ready(input int c);
      if (open_burst[c] != null)
        return 1'b1;
      if (waiting[c].size() == 0)
        return 1'b0;
      return slot_holder[waiting[c][0].slot] < 0;
    endfunction

    // Plan the next slice as the sequencer would: round robin over the ready channels, conts for the
    // channel of the most recent slice, sizes from the traffic settings
    function bit plan_slice(input traffic_t t);
      int channel;
      burst_t b;
      kind_t kind;
      int left;
      int count;
      bit same;
      bit after_drain;
      int delay;

      // a zero-valued tail always follows its burst's previous slice as a cont
      channel = -1;
      if (recent != null && open_burst[recent_channel] == recent.burst && recent.burst.zero_tail > 0
          && recent.burst.planned == recent.burst.length - recent.burst.zero_tail)
        channel = recent_channel;
      else if (recent != null && open_burst[recent_channel] != null && chance(t.same_pct))
        channel = recent_channel;
      else
        for (int step = 1; step <= 16; step++)
          if (channel < 0 && channel_ready((recent_channel + step) % 16))
            channel = (recent_channel + step) % 16;
      if (channel < 0)
        return 1'b0;

      if (open_burst[channel] == null)
        b = waiting[channel].pop_front();
      else
        b = open_burst[channel];
      same = recent != null && recent.burst == b && !recent.last;

      if (b.planned == 0) begin
        kind = KIND_FIRST;
      end else if (b.zero_tail > 0 && b.planned == b.length - b.zero_tail) begin
        kind = KIND_CONT;
      end else if (same && chance(t.cont_pct) && run_total < RUN_MAX - LONGEST) begin
        kind = KIND_CONT;
      end else begin
        kind = KIND_RESUMED;
      end

      left = b.length - b.planned - ((kind == KIND_CONT && b.zero_tail > 0
                                     && b.planned == b.length - b.zero_tail) ? 0 : b.zero_tail);
      count = pick(t.slice_low, t.slice_high);
      if (t.tail_rule) begin
        if (left - count > 0 && left - count < S_MIN)
          count = left - S_MIN;
        if (left + ((kind == KIND_CONT) ? run_total : 0) <= TAIL_MAX && chance(50))
          count = left;
        if (count < S_MIN)
          count = left;
      end
      if (count > left || (b.zero_tail > 0 && b.planned == b.length - b.zero_tail))
        count = left;
      if (count > LONGEST)
        count = LONGEST;
      if (count < 1)
        count = 1;

      after_drain = (kind == KIND_CONT) && chance(t.restart_pct);
      delay = after_drain ? pick(0, 40) : 0;
      queue_slice(b, kind, count, after_drain, delay);
      return 1'b1;
    endfunction

    // Plan and send every queued burst, one command ahead of the engine, then wait for the symbols
    task traffic(input traffic_t t, input string what);
      int symbols;
      symbols = expected.size();
      for (int c = 0; c < 16; c++) begin
        if (open_burst[c] != null)
          symbols += open_burst[c].length - open_burst[c].planned;
        for (int i = 0; i < waiting[c].size(); i++)
          symbols += waiting[c][i].length;
      end
      while (work_left() && run.errors == 0 && !run.in_reset) begin
        longint waited_from;
        waited_from = run.cycle;
        while (cmd_queue.size() > 0 && !run.in_reset && run.cycle - waited_from < COMMAND_WAIT)
          @(negedge clk_core);
        if (run.in_reset)
          break;
        if (cmd_queue.size() > 0) begin
          fail($sformatf("%s: a command waited %0d cycles for its credit", what, COMMAND_WAIT));
          break;
        end
        if (!plan_slice(t)) begin
          fail($sformatf("%s: no channel can take a slice", what));
          break;
        end
      end
      wait_traffic(20 * symbols * P + 4000, what);
    endtask

    // Wait until every command has been sent and every expected symbol has left
    task wait_traffic(input longint limit, input string what);
      longint start_cycle;
      start_cycle = run.cycle;
      while ((expected.size() > 0 || cmd_queue.size() > 0) && run.cycle - start_cycle < limit && !run.in_reset)
        @(negedge clk_core);
      if (expected.size() > 0 || cmd_queue.size() > 0)
        fail($sformatf("%s: %0d symbols and %0d commands outstanding after %0d cycles", what,
                       expected.size(), cmd_queue.size(), limit));
    endtask

    // Every credit must be back, and idle must rise once the write-back is done
    task wait_idle(input string what);
      longint start_cycle;
      start_cycle = run.cycle;
      while ((idle !== 1'b1 || run.sym_held > 0) && run.cycle - start_cycle < 400)
        @(negedge clk_core);
      check(idle === 1'b1, $sformatf("%s: idle still low %0d cycles after the last symbol", what,
                                     run.cycle - start_cycle));
      repeat (4)
        @(negedge clk_core);
      check(run.cmd_credits == CMD_CREDITS && run.smp_credits == SMP_CREDITS && run.seed_credits == SEED_CREDITS,
            $sformatf("%s: credits back %0d of %0d commands, %0d of %0d samples, %0d of %0d seed beats", what,
                      run.cmd_credits, CMD_CREDITS, run.smp_credits, SMP_CREDITS, run.seed_credits, SEED_CREDITS));
      check(idle === 1'b1, $sformatf("%s: idle fell with no traffic", what));
      for (int k = 0; k < 16; k++)
        slot_touched[k] = 1'b0;
    endtask

    // Drop every transfer and restart the credit counts, as a core reset does; slots in use are lost
    function void forget_traffic();
      cmd_queue.delete();
      sent_queue.delete();
      smp_queue.delete();
      smp_owner.delete();
      seed_queue.delete();
      seed_owner.delete();
      expected.delete();
      run.cmd_credits = CMD_CREDITS;
      run.smp_credits = SMP_CREDITS;
      run.seed_credits = SEED_CREDITS;
      run.sym_held = 0;
      run.requests = 0;
      run.dones = 0;
      run.smp_stall_left = 0;
      run.seed_stall_left = 0;
      run.sym_stall_left = 0;
      for (int c = 0; c < 16; c++) begin
        open_burst[c] = null;
        waiting[c].delete();
      end
      for (int k = 0; k < 16; k++) begin
        slot_holder[k] = -1;
        if (slot_touched[k]) begin
          model.forget(k);
          slot_exact[k] = 1'b0;
          slot_last[k] = null;
          slot_touched[k] = 1'b0;
        end
      end
      recent = null;
      recent_run = null;
      run_total = 0;
    endfunction

    // Check one soft symbol against the model
    function void take_symbol(input logic [31:0] data);
      expect_t e;
      burst_t b;
      int n;
      run.symbols++;
      if ($isunknown(data)) begin
        fail($sformatf("sym_data unknown: %h", data));
        return;
      end
      if (expected.size() == 0) begin
        fail($sformatf("soft symbol %h with no symbol expected", data));
        return;
      end
      e = expected.pop_front();
      b = e.burst;
      n = e.index;
      check(e.slice.sent_cycle >= 0, $sformatf("symbol %0d of burst %0d before its command was sent", n, b.id));
      check(data[29:26] == 4'(b.channel), $sformatf("burst %0d symbol %0d: channel %0d, expected %0d", b.id, n,
                                                    data[29:26], b.channel));
      check(data[30] == (n == 0), $sformatf("burst %0d symbol %0d of %0d: first marker %0b", b.id, n, b.length,
                                            data[30]));
      check(data[31] == (b.ends && n == b.length - 1),
            $sformatf("burst %0d symbol %0d of %0d: last marker %0b", b.id, n, b.length, data[31]));
      if (b.known)
        check(int'($signed(data[25:13])) == b.z_i[n] && int'($signed(data[12:0])) == b.z_q[n],
              $sformatf("burst %0d symbol %0d of %0d: expected z (%0d,%0d) got (%0d,%0d)", b.id, n, b.length,
                        b.z_i[n], b.z_q[n], int'($signed(data[25:13])), int'($signed(data[12:0]))));
      else
        run.unchecked++;
      note_gap(e.slice.run);
    endfunction

    // Time the gap between runs at the port
    function void note_gap(input run_t r);
      run_t earlier;
      int gap;
      if (r.seen == 0) begin
        r.first_port = run.cycle;
        earlier = r.previous;
        if (earlier != null && earlier.seen == earlier.symbols && earlier.symbols >= S_MIN && earlier.quiet && r.quiet
            && earlier.taken_cycle >= 0 && r.sent_cycle >= 0 && r.sent_cycle - earlier.taken_cycle <= QUEUE_LEAD) begin
          gap = int'(r.first_port - earlier.last_port);
          run.gaps_checked++;
          if (gap > run.gap_longest)
            run.gap_longest = gap;
          check(gap <= GAP_LIMIT, $sformatf("%0d cycles from the last symbol of run %0d to the first of run %0d, limit %0d",
                                            gap, earlier.id, r.id, GAP_LIMIT));
        end
      end
      // Within a run that never waits, merged conts included, the engine gives one symbol every P cycles.
      if (r.seen > 0 && r.quiet) begin
        run.spacings_checked++;
        check(run.cycle - r.last_port == P, $sformatf("run %0d: symbol %0d follows the one before after %0d cycles, not %0d",
                                                       r.id, r.seen, run.cycle - r.last_port, P));
      end
      r.seen++;
      r.last_port = run.cycle;
    endfunction

    // One mem_ request, with its fields held until mem_done; returns the read data
    task mem_access(input bit write, input int word, input bit half, input logic [31:0] data,
                    output logic [31:0] result);
      int seen;
      int waited;
      while (run.mem_busy)
        @(negedge clk_core);
      run.mem_busy = 1'b1;
      seen = run.dones;
      @(negedge clk_core);
      mem_valid = 1'b1;
      mem_write = write;
      mem_addr = {8'(word), half};
      mem_wdata = data;
      run.requests++;
      @(negedge clk_core);
      mem_valid = 1'b0;
      waited = 1;
      while (run.dones == seen && waited <= MEM_LIMIT && !run.in_reset) begin
        @(negedge clk_core);
        waited++;
      end
      if (!run.in_reset)
        check(run.dones == seen + 1, $sformatf("mem_ request for word %0d half %0d: %0d mem_done in %0d cycles",
                                               word, half, run.dones - seen, waited));
      run.mem_accesses++;
      if (waited > run.mem_longest)
        run.mem_longest = waited;
      result = run.last_rdata;
      run.mem_busy = 1'b0;
    endtask

    task write_slot(input int slot, input logic [1023:0] image);
      logic [31:0] unused;
      for (int w = 0; w < 16; w++)
        for (int half = 0; half < 2; half++)
          mem_access(1'b1, 16 * slot + w, half[0], image[64 * w + 32 * half +: 32], unused);
      model.write_slot(slot, image);
      slot_exact[slot] = 1'b1;
      slot_image[slot] = image;
      slot_last[slot] = null;
    endtask

    task read_slot(input int slot, output logic [1023:0] image);
      logic [31:0] data;
      for (int w = 0; w < 16; w++)
        for (int half = 0; half < 2; half++) begin
          mem_access(1'b0, 16 * slot + w, half[0], 32'd0, data);
          image[64 * w + 32 * half +: 32] = data;
        end
    endtask

    // Read a slot back and compare it with the model: taps, gain, phase and integrator, the history of the
    // last burst's decisions and the error signs of its pending updates
    task check_slot(input int slot, input string what);
      logic [1023:0] image;
      logic [1023:0] want;
      logic [1023:0] mask;
      burst_t b;
      int m;
      read_slot(slot, image);
      if (slot_exact[slot]) begin
        check(image === slot_image[slot], $sformatf("%s: slot %0d reads %h, written %h", what, slot, image,
                                                    slot_image[slot]));
        return;
      end
      if (!model.known[slot] || slot_last[slot] == null) begin
        fail($sformatf("%s: slot %0d is not known to the bench", what, slot));
        return;
      end
      b = slot_last[slot];
      m = b.length;
      want = model.slot[slot].pack();
      mask = '1;
      for (int i = 0; i < 11; i++) begin
        want[912 + 8 * i +: 4] = (m - 1 - i >= 0) ? 4'(b.d_i[m - 1 - i]) : 4'd0;
        want[916 + 8 * i +: 4] = (m - 1 - i >= 0) ? 4'(b.d_q[m - 1 - i]) : 4'd0;
      end
      for (int p = 0; p < 3; p++) begin
        int k;
        k = m - D + p;
        want[1000 + 4 * p +: 4] = 4'd0;
        if (p < D && k >= 0) begin
          want[1000 + 4 * p] = (b.z_i[k] - 256 * b.d_i[k]) < 0;
          want[1001 + 4 * p] = (b.z_q[k] - 256 * b.d_q[k]) < 0;
          // the signs of the derotated error need the symbol's phase, which the model keeps to itself
          mask[1002 + 4 * p +: 2] = 2'b00;
        end
      end
      for (int w = 0; w < 16; w++)
        check((image[64 * w +: 64] & mask[64 * w +: 64]) === (want[64 * w +: 64] & mask[64 * w +: 64]),
              $sformatf("%s: slot %0d word %0d reads %h, the model holds %h (mask %h)", what, slot, w,
                        image[64 * w +: 64], want[64 * w +: 64], mask[64 * w +: 64]));
    endtask

    // Assert rst_core_n between clock edges and check that every output clears at once
    task assert_reset(input bit junk);
      rst_core_n = 1'b0;
      run.in_reset = 1'b1;
      run.junk = junk;
      #(0.1);
      check(smp_credit === 1'b0 && cmd_credit === 1'b0 && seed_credit === 1'b0 && sym_valid === 1'b0
            && mem_done === 1'b0 && idle === 1'b0,
            $sformatf("an output still high after rst_core_n fell: credits %b%b%b sym_valid %b mem_done %b idle %b",
                      cmd_credit, smp_credit, seed_credit, sym_valid, mem_done, idle));
      forget_traffic();
    endtask

    // Release rst_core_n halfway between two edges. The engine's synchronizer holds it two more edges,
    // so junk stays on the inputs until then and the bench drives from the third edge on.
    task release_reset();
      @(negedge clk_core);
      rst_core_n = 1'b1;
      @(posedge clk_core);
      @(posedge clk_core);
      #(0.5);
      forget_traffic();
      run.junk = 1'b0;
      cmd_valid = 1'b0;
      smp_valid = 1'b0;
      seed_valid = 1'b0;
      sym_credit = 1'b0;
      mem_valid = 1'b0;
      run.in_reset = 1'b0;
    endtask

    // Hold the reset for its minimum length
    task pulse_reset(input bit junk);
      @(negedge clk_core);
      #(1.0);
      assert_reset(junk);
      #(RESET_NS);
      release_reset();
    endtask

    // Background mem_ traffic: reads of any slot and writes to the scratch slot, each within its bound
    task mem_traffic_loop();
      logic [31:0] data;
      logic [31:0] written;
      int word;
      bit half;
      run.mem_traffic_on = 1'b1;
      while (run.mem_traffic && !run.in_reset) begin
        repeat (pick(0, 12))
          @(negedge clk_core);
        if (!run.mem_traffic || run.in_reset)
          break;
        half = chance(50);
        if (chance(40)) begin
          word = 16 * SCRATCH_SLOT + pick(0, 15);
          written = next_random();
          mem_access(1'b1, word, half, written, data);
          slot_image[SCRATCH_SLOT][64 * (word % 16) + 32 * half +: 32] = written;
          // a write cut by a reset may or may not have landed
          if (run.in_reset)
            slot_exact[SCRATCH_SLOT] = 1'b0;
        end else if (chance(50)) begin
          word = 16 * (chance(50) ? SCRATCH_SLOT : KEPT_SLOT) + pick(0, 15);
          mem_access(1'b0, word, half, 32'd0, data);
          if (!run.in_reset && slot_exact[word / 16])
            check(data === slot_image[word / 16][64 * (word % 16) + 32 * half +: 32],
                  $sformatf("slot %0d word %0d half %0d reads %h during traffic, written %h", word / 16, word % 16,
                            half, data, slot_image[word / 16][64 * (word % 16) + 32 * half +: 32]));
        end else begin
          mem_access(1'b0, pick(0, 255), chance(50), 32'd0, data);
        end
      end
      run.mem_traffic_on = 1'b0;
    endtask

    task start_mem_traffic();
      run.mem_traffic = 1'b1;
      fork
        mem_traffic_loop();
      join_none
    endtask

    task stop_mem_traffic();
      run.mem_traffic = 1'b0;
      while (run.mem_traffic_on)
        @(negedge clk_core);
    endtask

    function void set_stalls(input int smp_pct, input int smp_max, input int seed_pct, input int seed_max,
                             input int sym_pct, input int sym_max);
      run.smp_stall_pct = smp_pct;
      run.smp_stall_max = smp_max;
      run.seed_stall_pct = seed_pct;
      run.seed_stall_max = seed_max;
      run.sym_stall_pct = sym_pct;
      run.sym_stall_max = sym_max;
    endfunction

    // Fill slots with random contexts so that unseeded bursts have a known start
    task write_random_slots(input int first, input int last);
      for (int k = first; k <= last; k++)
        write_slot(k, noisy_image(random_context()));
    endtask

    // Random bursts for a set of channels, on slots from a range, each channel's bursts on its own slots
    function void random_bursts(input int channels[$], input int slot_low, input int slot_high, input int count,
                                input int length_low, input int length_high, input int seed_pct);
      for (int i = 0; i < count; i++) begin
        burst_t b;
        int c;
        int slot;
        int span;
        c = channels[i % channels.size()];
        span = (slot_high - slot_low + 1) / channels.size();
        slot = slot_low + (i % channels.size()) * span + pick(0, span - 1);
        b = new_burst(c, slot, pick(length_low, length_high), chance(seed_pct) || !model.known[slot]);
        if (!model.known[slot])
          model.known[slot] = 1'b1;
        add_burst(b);
      end
    endfunction

    // Test: the ports around each reset and in test mode
    task test_ports();
      dfe_context written;
      logic [31:0] data;
      logic [31:0] kept_low;
      logic [31:0] kept_high;
      burst_t b;
      int seen;
      progress("power-up reset");

      // A request at the second clk_core edge after the release meets the engine still in reset, since its
      // own two-stage synchronizer releases it only after that edge, so it must never be served.
      #(RESET_NS);
      @(negedge clk_core);
      rst_core_n = 1'b1;
      run.in_reset = 1'b0;
      @(negedge clk_core);
      seen = run.dones;
      mem_valid = 1'b1;
      mem_write = 1'b0;
      mem_addr = {8'(16 * PORT_SLOT), 1'b0};
      @(negedge clk_core);
      mem_valid = 1'b0;
      repeat (2 * MEM_LIMIT)
        @(negedge clk_core);
      check(run.dones == seen, "a mem_ request at the last edge of the reset was served");

      // write a context and read two words of it back
      progress("context write");
      written = new();
      for (int k = 0; k < TAPS; k++) begin
        written.ff_i[k] = int'(mix(k, 1, 9) % 401) - 200;
        written.ff_q[k] = int'(mix(k, 2, 9) % 401) - 200;
      end
      written.ff_i[11] = 4096;
      for (int j = 1; j <= FB_TAPS; j++) begin
        written.fb_i[j] = int'(mix(j, 3, 9) % 201) - 100;
        written.fb_q[j] = int'(mix(j, 4, 9) % 201) - 100;
      end
      written.gain = 16384;
      written.phase = 16'h0A31;
      written.integrator = -40;
      write_slot(PORT_SLOT, written.pack());
      mem_access(1'b0, 16 * PORT_SLOT, 1'b0, 32'd0, data);
      check(data === slot_image[PORT_SLOT][31:0], $sformatf("context word 0 reads %h, written %h", data,
                                                            slot_image[PORT_SLOT][31:0]));
      mem_access(1'b0, 16 * PORT_SLOT + 13, 1'b1, 32'd0, data);
      check(data === slot_image[PORT_SLOT][64 * 13 + 32 +: 32],
            $sformatf("context word 13 half 1 reads %h, written %h", data, slot_image[PORT_SLOT][64 * 13 + 32 +: 32]));

      // two halves of a slot that no burst uses, for reads after the resets
      kept_low = mix(KEPT_SLOT, 1, 11);
      kept_high = mix(KEPT_SLOT, 2, 11);
      mem_access(1'b1, 16 * KEPT_SLOT, 1'b0, kept_low, data);
      mem_access(1'b1, 16 * KEPT_SLOT + 13, 1'b1, kept_high, data);

      // A slice of one symbol takes only the 24 samples of its window, so its symbol must leave with no
      // further sample offered.
      progress("burst of one symbol");
      b = new_burst(PORT_CHANNEL, PORT_SLOT, 1, 1'b0);
      queue_slice(b, KIND_FIRST, 1, 1'b0, 0);
      wait_traffic(400, "burst of one symbol");

      progress("burst of twelve symbols");
      b = new_burst(PORT_CHANNEL, PORT_SLOT, 12, 1'b0);
      queue_slice(b, KIND_FIRST, 12, 1'b0, 0);
      wait_traffic(700, "burst of twelve symbols");

      // Assert the reset while smp_credit is high. Every output must take its reset value at once, because
      // the reset is asserted asynchronously.
      progress("rst_core_n asserted in a burst");
      b = new_burst(PORT_CHANNEL, PORT_SLOT, 12, 1'b0);
      queue_slice(b, KIND_FIRST, 12, 1'b0, 0);
      while (smp_credit !== 1'b1)
        @(negedge clk_core);
      assert_reset(1'b0);
      #(RESET_NS);

      // an access in the first cycle after the reset ends, at the third edge after the release
      release_reset();
      mem_access(1'b0, 16 * KEPT_SLOT, 1'b0, 32'd0, data);
      check(data === kept_low, $sformatf("slot %0d word 0 reads %h after the reset, written %h", KEPT_SLOT, data,
                                         kept_low));

      // In test mode the reset bypasses the synchronizer, so the engine takes a request at the first clk_core
      // edge after the release. The SRAM keeps its contents through the reset.
      progress("test mode");
      test_mode = 1'b1;
      @(negedge clk_core);
      rst_core_n = 1'b0;
      run.in_reset = 1'b1;
      forget_traffic();
      #(RESET_NS);
      @(negedge clk_core);
      rst_core_n = 1'b1;
      run.in_reset = 1'b0;
      seen = run.dones;
      mem_valid = 1'b1;
      mem_write = 1'b0;
      mem_addr = {8'(16 * KEPT_SLOT + 13), 1'b1};
      run.requests++;
      @(negedge clk_core);
      mem_valid = 1'b0;
      repeat (MEM_LIMIT)
        @(negedge clk_core);
      check(run.dones == seen + 1, $sformatf("test mode: %0d mem_done for a request at the first edge after the release",
                                             run.dones - seen));
      check(run.last_rdata === kept_high, $sformatf("test mode: slot %0d word 13 half 1 reads %h, written %h",
                                                    KEPT_SLOT, run.last_rdata, kept_high));
      test_mode = 1'b0;
    endtask

    // Bring the engine out of its power-up reset
    task bring_up();
      #(RESET_NS);
      release_reset();
      progress("out of reset");
    endtask

    // Test: sustained load on four channels with the slices of the sequencer's rules
    task test_workload();
      traffic_t t;
      int channels[$];
      longint start_cycle;
      int symbols;
      bring_up();
      write_random_slots(0, 11);
      write_slot(KEPT_SLOT, noisy_image(random_context()));
      write_slot(SCRATCH_SLOT, noisy_image(random_context()));
      t = new();
      t.same_pct = 25;
      t.cont_pct = 75;
      channels = '{4, 5, 6, 7};
      start_mem_traffic();
      for (int round = 0; round < 3; round++) begin
        progress($sformatf("round %0d: bursts of 20 to 200 symbols on four channels", round));
        random_bursts(channels, 0, 11, 16, 20, 200, 30);
        start_cycle = run.cycle;
        symbols = run.symbols;
        traffic(t, "workload");
        $display("round %0d: %0d symbols in %0d cycles, %0.3f symbols a cycle", round, run.symbols - symbols,
                 run.cycle - start_cycle, real'(run.symbols - symbols) / real'(run.cycle - start_cycle));
        channels = '{4 * ((round + 2) % 4), 4 * ((round + 2) % 4) + 1, 4 * ((round + 2) % 4) + 2,
                     4 * ((round + 2) % 4) + 3};
      end
      stop_mem_traffic();
      wait_idle("workload");
      for (int k = 0; k < 12; k++)
        if (slot_last[k] != null)
          check_slot(k, "workload");
      check_slot(KEPT_SLOT, "workload");
      check_slot(SCRATCH_SLOT, "workload");
      check(run.gaps_checked >= 20, $sformatf("only %0d gaps between runs checked", run.gaps_checked));
    endtask

    // Test: every slice length as a first and a resumed slice, conts of most lengths, restarted conts,
    // the longest runs, and bursts that end without a last symbol
    task test_slices();
      traffic_t t;
      burst_t b;
      int channels[$];
      bring_up();
      write_random_slots(0, 15);

      // every length from 1 to 63 as a first slice of a burst of that length, on every channel
      progress("first slices of 1 to 63 symbols");
      t = new();
      t.slice_low = 1;
      t.slice_high = LONGEST;
      t.tail_rule = 1'b0;
      t.same_pct = 0;
      for (int length = 1; length <= LONGEST; length++) begin
        b = new_burst(length % 16, length % 16, length, chance(20));
        b.length = length;
        add_burst(b);
        if (length % 16 == 15)
          traffic(t, "first slices");
      end
      traffic(t, "first slices");

      // bursts cut into slices of one fixed size for every length
      progress("resumed slices and conts of 1 to 63 symbols");
      for (int size = 1; size <= LONGEST; size++) begin
        t = new();
        t.slice_low = size;
        t.slice_high = size;
        t.tail_rule = 1'b0;

        // two channels in turn: every slice after the first is resumed from the written-back context
        t.same_pct = 0;
        for (int c = 0; c < 2; c++)
          add_burst(new_burst((2 * size + c) % 16, (2 * size + c) % 16, 2 * size + pick(1, size), chance(20)));
        traffic(t, $sformatf("resumed slices of %0d", size));

        // one channel alone: conts, or resumed slices on the live context
        t.same_pct = 100;
        t.cont_pct = (size % 4 == 3) ? 0 : 100;
        add_burst(new_burst(size % 16, size % 16, 2 * size + pick(1, size), chance(20)));
        traffic(t, $sformatf("conts of %0d", size));
      end

      // conts that arrive after the run has ended restart it on the live bank
      progress("conts after the run has ended");
      t = new();
      t.slice_low = 1;
      t.slice_high = 20;
      t.tail_rule = 1'b0;
      t.same_pct = 100;
      t.cont_pct = 100;
      t.restart_pct = 100;
      for (int i = 0; i < 6; i++) begin
        b = new_burst(i, i, pick(10, 60), chance(30));
        add_burst(b);
      end
      traffic(t, "restarted conts");

      // the longest runs: 63-symbol slices merged by conts into runs of up to 189 symbols
      progress("runs of 63-symbol slices merged by conts");
      t = new();
      t.slice_low = LONGEST;
      t.slice_high = LONGEST;
      t.tail_rule = 1'b0;
      t.same_pct = 100;
      t.cont_pct = 100;
      b = new_burst(14, 14, 4 * LONGEST + 5, 1'b1);
      add_burst(b);
      traffic(t, "longest runs");

      // bursts that end without a last symbol, some with a zero-valued cont, then bursts on the same slots
      progress("bursts cut short, some with a zero-valued tail");
      t = new();
      t.same_pct = 30;
      for (int i = 0; i < 8; i++) begin
        b = new_burst(8 + i, 8 + i, pick(20, 90), chance(30));
        b.ends = 1'b0;
        if (i % 2 == 0)
          b.zero_tail = pick(1, 10);
        add_burst(b);
      end
      for (int i = 0; i < 8; i++)
        add_burst(new_burst(8 + i, 8 + i, pick(10, 40), 1'b0));
      traffic(t, "cut bursts");

      // the sequencer's sizes on all sixteen channels at once
      progress("sixteen channels");
      t = new();
      t.same_pct = 30;
      channels = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15};
      random_bursts(channels, 0, 15, 32, 4, 80, 25);
      traffic(t, "sixteen channels");
      wait_idle("slices");
      for (int k = 0; k < 16; k++)
        if (slot_last[k] != null)
          check_slot(k, "slices");
    endtask

    // Test: context traffic on the mem_ port, write-back and the live bank
    task test_contexts();
      traffic_t t;
      burst_t b;
      logic [1023:0] image;
      logic [31:0] data;
      int channels[$];
      bring_up();

      // every slot written and read back whole
      progress("all sixteen slots written and read back");
      for (int k = 0; k < 16; k++)
        write_slot(k, noisy_image(random_context()));
      for (int k = 0; k < 16; k++)
        check_slot(k, "written slots");

      // bursts on every slot from the written state, then every slot read back against the model
      progress("bursts on every slot, then the write-back read");
      t = new();
      channels = '{0, 1, 2, 3};
      random_bursts(channels, 0, 15, 24, 8, 60, 0);
      traffic(t, "bursts on every slot");
      wait_idle("bursts on every slot");
      for (int k = 0; k < 16; k++)
        if (slot_last[k] != null)
          check_slot(k, "write-back");

      // one context handed from channel to channel, back to back, seeded and not
      progress("one context handed between channels");
      t = new();
      t.same_pct = 0;
      for (int i = 0; i < 6; i++) begin
        b = new_burst(i % 3, 3, pick(6, 40), i == 3);
        add_burst(b);
      end
      traffic(t, "handover");
      wait_idle("handover");
      check_slot(3, "handover");

      // A mem_ write to the live context's slot must reach the next burst on it. Each step writes
      // a slot while the engine is idle with that context live.
      progress("mem_ writes to the live context");
      for (int i = 0; i < 4; i++) begin
        int slot;
        slot = 6 + i;
        b = new_burst(i, slot, pick(8, 30), 1'b0);
        add_burst(b);
        traffic(t, "live context");
        wait_idle("live context");
        if (i < 2) begin
          write_slot(slot, noisy_image(random_context()));
        end else begin
          // one word only: the gain and phase
          image = model.slot[slot].pack();
          image[864 +: 16] = 16'(pick(8000, 30000));
          image[880 +: 16] = 16'(pick(0, 65535));
          mem_access(1'b1, 16 * slot + 13, 1'b1, image[64 * 13 + 32 +: 32], data);
          model.write_slot(slot, image);
          slot_last[slot] = null;
        end
        b = new_burst(i + 4, slot, pick(8, 30), 1'b0);
        add_burst(b);
        traffic(t, "after the live write");
        wait_idle("after the live write");
        check_slot(slot, "after the live write");
      end

      // mem_ requests back to back during traffic with every swap, each within its bound
      progress("mem_ traffic during slices on twelve slots");
      write_slot(KEPT_SLOT, noisy_image(random_context()));
      write_slot(SCRATCH_SLOT, noisy_image(random_context()));
      t = new();
      t.slice_low = 1;
      t.slice_high = 30;
      t.tail_rule = 1'b0;
      t.same_pct = 20;
      channels = '{8, 9, 10, 11};
      random_bursts(channels, 0, 11, 24, 4, 70, 20);
      start_mem_traffic();
      traffic(t, "mem_ traffic");
      stop_mem_traffic();
      wait_idle("mem_ traffic");
      for (int k = 0; k < 16; k++)
        if (slot_last[k] != null || slot_exact[k])
          check_slot(k, "after mem_ traffic");
    endtask

    // Test: seeded bursts over the seed_ port
    task test_seeds();
      traffic_t t;
      burst_t b;
      int channels[$];
      bring_up();
      write_random_slots(0, 15);
      t = new();
      t.same_pct = 0;

      // seeded bursts back to back, the beats sent as soon as each command has gone
      progress("seeded bursts back to back");
      for (int i = 0; i < 8; i++) begin
        b = new_burst(i, i, pick(4, 40), 1'b1);
        add_burst(b);
      end
      traffic(t, "seeded back to back");

      // seeds with taps at both limits of their 14 bits
      progress("seeds at the tap limits");
      for (int i = 0; i < 4; i++) begin
        b = new_burst(i + 8, i + 8, pick(10, 30), 1'b1);
        for (int k = 0; k < TAPS; k++) begin
          b.seed_i[k] = ((k + i) % 3 == 0) ? 8191 : ((k + i) % 3 == 1) ? -8192 : pick(-8192, 8191);
          b.seed_q[k] = ((k + i) % 2 == 0) ? -8192 : 8191;
        end
        add_burst(b);
      end
      traffic(t, "seeds at the limits");

      // a seeded burst on the context that is live, then an unseeded one that continues from it
      progress("seeded bursts on the live context");
      for (int i = 0; i < 3; i++) begin
        add_burst(new_burst(12, 4, pick(10, 30), 1'b0));
        add_burst(new_burst(12, 4, pick(10, 30), 1'b1));
        add_burst(new_burst(12, 4, pick(10, 30), 1'b0));
      end
      traffic(t, "seeded live context");

      // beats sent ahead of their command, so the seed FIFO is full when the prefetch starts
      progress("seed beats ahead of their commands");
      run.seeds_early = 1'b1;
      channels = '{0, 1, 2, 3};
      random_bursts(channels, 0, 15, 16, 4, 40, 100);
      traffic(t, "seeds ahead");
      run.seeds_early = 1'b0;

      // beats that trickle in, so the prefetch waits on the seed FIFO
      progress("seed beats with gaps");
      set_stalls(0, 0, 40, 12, 0, 0);
      t.same_pct = 20;
      random_bursts(channels, 0, 15, 16, 4, 40, 70);
      traffic(t, "seeds with gaps");
      set_stalls(0, 0, 0, 0, 0, 0);
      wait_idle("seeds");
      for (int k = 0; k < 16; k++)
        if (slot_last[k] != null)
          check_slot(k, "seeds");
    endtask

    // Test: taps, gain, integrator and slicer driven to their limits
    task test_limits();
      int tap_sets[7][8][2];
      traffic_t t;
      burst_t b;
      dfe_context c;
      bring_up();
      t = new();
      t.same_pct = 0;

      // Every feedback tap component pushed past -2048 and past 2047. With zero gain and zero samples the
      // slicer input is the feedback sum alone, so the decisions, and with them every tap update, follow
      // from the written taps. The sets are those of the top-level testbench.
      progress("feedback taps pushed past both limits");
      tap_sets = '{
        '{'{2047, 0}, '{2047, 0}, '{2047, 0}, '{2047, 0}, '{2047, 0}, '{2047, 0}, '{2047, 0}, '{2047, 0}},
        '{'{0, -2048}, '{0, 2047}, '{2047, 0}, '{-2048, 0}, '{0, 2047}, '{-2048, 0}, '{-2048, 0}, '{-2048, 0}},
        '{'{0, 2047}, '{-2048, 0}, '{0, -2048}, '{0, -2048}, '{0, -2048}, '{0, 2047}, '{0, 2047}, '{0, 0}},
        '{'{0, -2048}, '{0, -2048}, '{0, 2047}, '{0, -2048}, '{2047, 0}, '{-2048, 0}, '{0, -2048}, '{0, 2047}},
        '{'{2047, 0}, '{0, 2047}, '{-2048, 0}, '{-2048, 0}, '{0, -2048}, '{0, -2048}, '{0, 0}, '{0, 0}},
        '{'{0, -2048}, '{0, -2048}, '{-2048, 0}, '{2047, 0}, '{-2048, 0}, '{2047, 0}, '{0, 0}, '{0, -2048}},
        '{'{-2048, 0}, '{2047, 0}, '{0, -2048}, '{0, 2047}, '{0, 0}, '{2047, 0}, '{0, 0}, '{0, 0}}
      };
      for (int set = 0; set < 7; set++) begin
        c = random_context();
        c.gain = 0;
        c.phase = 0;
        c.integrator = 0;
        for (int j = 1; j <= FB_TAPS; j++) begin
          c.fb_i[j] = tap_sets[set][j - 1][0];
          c.fb_q[j] = tap_sets[set][j - 1][1];
        end
        write_slot(set, noisy_image(c));
        b = new_burst(set, set, 24, 1'b0);
        b.style = STYLE_ZERO;
        b.modulation = 0;
        b.mu_f = 7;
        b.mu_b = 0;
        b.kg = 0;
        b.kp = 0;
        b.ki = 0;
        add_burst(b);
      end
      traffic(t, "feedback limits");
      wait_idle("feedback limits");
      for (int k = 0; k < 7; k++)
        check_slot(k, "feedback limits");

      // feedforward taps at +8191 and -8192 under the largest steps and full-scale samples, which
      // also saturates the filter output, the gain product, the rotation and the slicer input
      progress("feedforward taps at their limits");
      for (int i = 0; i < 6; i++) begin
        c = random_context();
        for (int k = 0; k < TAPS; k++) begin
          c.ff_i[k] = ((k + i) % 2 == 0) ? 8191 : -8192;
          c.ff_q[k] = ((k + i) % 3 == 0) ? 8191 : -8192;
        end
        c.gain = (i < 3) ? 65535 - i : i - 3;
        c.phase = 16'h4000 * i + pick(0, 16383);
        c.integrator = (i % 2 == 0) ? 32767 - pick(0, 20) : -32768 + pick(0, 20);
        write_slot(i + 8, noisy_image(c));
        b = new_burst(i + 8, i + 8, 40, 1'b0);
        b.style = (i < 4) ? STYLE_FULL : STYLE_SIGNAL;
        b.amplitude = 150;
        b.modulation = i % 4;
        b.mu_f = 0;
        b.mu_b = 3;
        b.kg = 3;
        b.kp = i % 4;
        b.ki = 3;
        add_burst(b);
      end
      traffic(t, "feedforward limits");
      wait_idle("feedforward limits");
      for (int k = 8; k < 14; k++)
        check_slot(k, "feedforward limits");

      // gain at both clamps and the integrator at both limits, over phases in every quadrant and every
      // modulation, each burst cut into several slices
      progress("gain, integrator and phase limits");
      t.same_pct = 10;
      for (int i = 0; i < 16; i++) begin
        c = random_context();
        c.gain = (i % 4 == 0) ? 65535 : (i % 4 == 1) ? 1 : (i % 4 == 2) ? 65533 : 2;
        c.integrator = (i % 2 == 0) ? 32760 : -32760;
        c.phase = 16'h1000 * i + pick(0, 4095);
        write_slot(i, noisy_image(c));
        b = new_burst(i, i, pick(20, 60), 1'b0);
        b.modulation = i % 4;
        b.kg = 3;
        b.ki = 3;
        b.kp = pick(0, 3);
        add_burst(b);
      end
      traffic(t, "gain and phase limits");
      wait_idle("gain and phase limits");
      for (int k = 0; k < 16; k++)
        check_slot(k, "gain and phase limits");

      // seeded bursts at full scale from the seed's start state
      progress("seeded bursts at full scale");
      for (int i = 0; i < 4; i++) begin
        b = new_burst(i, i, pick(30, 60), 1'b1);
        b.style = STYLE_FULL;
        b.mu_f = 0;
        b.kg = 3;
        b.kp = 3;
        b.ki = 3;
        add_burst(b);
      end
      traffic(t, "seeded full scale");
      wait_idle("limits");
    endtask

    // Test: back-pressure on the symbols, samples and seeds that stall every stream
    task test_stalls();
      traffic_t t;
      int channels[$];
      bring_up();
      write_random_slots(0, 15);
      channels = '{0, 1, 2, 3};

      progress("symbol credits held back");
      t = new();
      t.same_pct = 30;
      set_stalls(0, 0, 0, 0, 8, 300);
      random_bursts(channels, 0, 15, 12, 10, 120, 30);
      traffic(t, "symbol credits held");
      check(run.smp_full_longest >= FULL_HOLD,
            $sformatf("the sample FIFO never held %0d samples for %0d cycles (longest %0d cycles with %0d of %0d credits out)",
                      SMP_FIFO, FULL_HOLD, run.smp_full_longest, SMP_FIFO, SMP_CREDITS));
      progress($sformatf("sample FIFO held %0d samples for up to %0d cycles", SMP_FIFO, run.smp_full_longest));

      progress("samples arriving with gaps");
      set_stalls(30, 20, 0, 0, 0, 0);
      channels = '{4, 5, 6, 7};
      random_bursts(channels, 0, 15, 12, 4, 80, 30);
      traffic(t, "sample gaps");

      progress("every stream stalled, slices of any length, restarted conts");
      t = new();
      t.slice_low = 1;
      t.slice_high = LONGEST;
      t.tail_rule = 1'b0;
      t.same_pct = 40;
      t.cont_pct = 60;
      t.restart_pct = 30;
      set_stalls(10, 30, 20, 20, 5, 150);
      channels = '{8, 9, 10, 11, 12, 13, 14, 15};
      random_bursts(channels, 0, 15, 24, 1, 100, 30);
      traffic(t, "all stalls");
      set_stalls(0, 0, 0, 0, 0, 0);
      wait_idle("stalls");
      for (int k = 0; k < 16; k++)
        if (slot_last[k] != null)
          check_slot(k, "stalls");
    endtask

    // Test: core resets in mid-traffic, at its minimum length, with junk on every input while it lasts
    task test_resets();
      traffic_t t;
      logic [31:0] data;
      int channels[$];
      burst_t b;
      progress("power-up reset from the start state");
      bring_up();
      write_slot(KEPT_SLOT, noisy_image(random_context()));
      write_slot(SCRATCH_SLOT, noisy_image(random_context()));
      t = new();
      t.same_pct = 20;
      channels = '{0, 1, 2, 3};

      for (int point = 0; point < 14; point++) begin
        int wait_cycles;
        progress($sformatf("reset %0d in mid-traffic", point));
        write_random_slots(0, 3);
        if (!slot_exact[SCRATCH_SLOT])
          write_slot(SCRATCH_SLOT, noisy_image(random_context()));
        random_bursts(channels, 0, 3, 8, 4, 40, 40);
        if (point % 3 == 0)
          start_mem_traffic();
        wait_cycles = 20 + 41 * point;
        fork
          traffic(t, "before the reset");
          begin
            repeat (wait_cycles)
              @(negedge clk_core);
            #(0.3 + 0.5 * (point % 6));
            run.mem_traffic = 1'b0;
            assert_reset(1'b1);
          end
        join
        #(RESET_NS);
        release_reset();
        while (run.mem_traffic_on)
          @(negedge clk_core);

        // the first cycle after the reset ends: a mem_ read, and a seeded burst on a slot that was in use
        fork
          mem_access(1'b0, 16 * KEPT_SLOT + (point % 16), point % 2 == 1, 32'd0, data);
          begin
            b = new_burst(channels[point % 4], point % 4, pick(4, 20), 1'b1);
            add_burst(b);
            traffic(t, "after the reset");
          end
        join
        check(data === slot_image[KEPT_SLOT][64 * (point % 16) + 32 * (point % 2) +: 32],
              $sformatf("slot %0d word %0d reads %h after the reset, written %h", KEPT_SLOT, point % 16, data,
                        slot_image[KEPT_SLOT][64 * (point % 16) + 32 * (point % 2) +: 32]));
        wait_idle("after the reset");
      end

      // a reset while a mem_ write waits for its turn: the write may land or not, but no mem_done follows
      progress("reset with a mem_ request pending");
      write_random_slots(0, 3);
      random_bursts(channels, 0, 3, 4, 30, 60, 0);
      fork
        traffic(t, "before the reset");
        begin
          repeat (60)
            @(negedge clk_core);
          mem_valid = 1'b1;
          mem_write = 1'b1;
          mem_addr = {8'(16 * SCRATCH_SLOT), 1'b0};
          mem_wdata = 32'hDEAD_BEEF;
          run.requests++;
          @(negedge clk_core);
          mem_valid = 1'b0;
          #(1.0);
          assert_reset(1'b1);
        end
      join
      #(RESET_NS);
      release_reset();
      slot_exact[SCRATCH_SLOT] = 1'b0;
      repeat (2 * MEM_LIMIT)
        @(negedge clk_core);
      check(run.dones == 0, "mem_done for a request cut by the reset");

      // a reset while idle, bursts after it, and the kept slot read whole
      progress("reset while idle");
      pulse_reset(1'b1);
      write_random_slots(0, 3);
      random_bursts(channels, 0, 3, 8, 4, 60, 30);
      traffic(t, "after the idle reset");
      wait_idle("after the idle reset");
      check_slot(KEPT_SLOT, "resets");
    endtask

    function void finish_run();
      run.finished = 1'b1;
      $display("%0d soft symbols, %0d slices, %0d mem_ requests (longest %0d cycles), %0d gaps checked (longest %0d cycles), %0d symbol periods and %0d idle cycles checked, sample FIFO full for up to %0d cycles",
               run.symbols, run.slices_sent, run.mem_accesses, run.mem_longest, run.gaps_checked, run.gap_longest,
               run.spacings_checked, run.idle_checks, run.smp_full_longest);
      if (run.unchecked > 0)
        fail($sformatf("%0d symbols not checked", run.unchecked));
      if (run.errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors", run.errors);
      $finish;
    endfunction

  endclass

  bench_procedures proc = new();


  // clock
  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.30;
    #(1.3);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  always @(posedge clk_core)
    run.cycle++;


  // Drive commands, samples and seeds against their credits and return symbol credits as the merge FIFO
  // would; every input changes at the falling edge of clk_core
  initial begin
    forever begin
      @(negedge clk_core);
      if (run.in_reset) begin
        if (run.junk) begin
          cmd_valid = proc.chance(50);
          cmd_data = proc.next_random();
          smp_valid = proc.chance(50);
          smp_next = proc.chance(50);
          smp_data = 20'(proc.next_random());
          seed_valid = proc.chance(50);
          seed_data = proc.next_random();
          sym_credit = proc.chance(50);
          mem_valid = proc.chance(50);
          mem_write = proc.chance(50);
          mem_addr = 9'(proc.next_random());
          mem_wdata = proc.next_random();
        end else begin
          cmd_valid = 1'b0;
          smp_valid = 1'b0;
          seed_valid = 1'b0;
          sym_credit = 1'b0;
        end
        continue;
      end
      // credits coming back
      if (cmd_credit === 1'b1) begin
        run.cmd_credits++;
        if (sent_queue.size() > 0) begin
          slice_t taken;
          taken = sent_queue.pop_front();
          if (!taken.cont || taken.run.taken_cycle < 0)
            taken.run.taken_cycle = run.cycle;
        end
      end
      if (smp_credit === 1'b1)
        run.smp_credits++;
      if (seed_credit === 1'b1)
        run.seed_credits++;
      proc.check(run.cmd_credits <= CMD_CREDITS && run.smp_credits <= SMP_CREDITS && run.seed_credits <= SEED_CREDITS,
                 $sformatf("more credits returned than given: %0d commands, %0d samples, %0d seed beats",
                           run.cmd_credits, run.smp_credits, run.seed_credits));

      // next command
      cmd_valid = 1'b0;
      if (cmd_queue.size() > 0 && run.cmd_credits > 0) begin
        slice_t s;
        s = cmd_queue[0];
        if (s.after_drain && s.ready_cycle < 0 && expected.size() > 0 && expected[0].slice == s)
          s.ready_cycle = run.cycle + s.delay;
        if (!s.after_drain || (s.ready_cycle >= 0 && run.cycle >= s.ready_cycle)) begin
          void'(cmd_queue.pop_front());
          cmd_valid = 1'b1;
          cmd_data = s.command;
          run.cmd_credits--;
          run.last_sent = s.id;
          run.slices_sent++;
          s.sent_cycle = run.cycle;
          if (!s.cont)
            s.run.sent_cycle = run.cycle;
          sent_queue.push_back(s);
        end
      end

      // next sample, once its command has gone
      smp_valid = 1'b0;
      if (run.smp_stall_left > 0) begin
        run.smp_stall_left--;
      end else if (smp_queue.size() > 0 && run.smp_credits > 0 && smp_owner[0] <= run.last_sent) begin
        if (run.smp_stall_pct > 0 && proc.chance(run.smp_stall_pct)) begin
          run.smp_stall_left = proc.pick(1, run.smp_stall_max);
        end else begin
          logic [20:0] entry;
          entry = smp_queue.pop_front();
          void'(smp_owner.pop_front());
          smp_valid = 1'b1;
          smp_next = entry[20];
          smp_data = entry[19:0];
          run.smp_credits--;
        end
      end

      // Count cycles with every sample credit out and none coming back. Twenty of them leave every
      // sample sent in the FIFO, since one that enters the prefetch window returns its credit at once.
      if (SMP_CREDITS - run.smp_credits == SMP_FIFO && smp_credit !== 1'b1) begin
        run.smp_full_now++;
        if (run.smp_full_now > run.smp_full_longest)
          run.smp_full_longest = run.smp_full_now;
      end else begin
        run.smp_full_now = 0;
      end

      // next seed beat, once its command has gone, or one command ahead
      seed_valid = 1'b0;
      if (run.seed_stall_left > 0) begin
        run.seed_stall_left--;
      end else if (seed_queue.size() > 0 && run.seed_credits > 0
                   && (seed_owner[0] <= run.last_sent || (run.seeds_early && cmd_queue.size() > 0
                                                          && seed_owner[0] == cmd_queue[0].id))) begin
        if (run.seed_stall_pct > 0 && proc.chance(run.seed_stall_pct)) begin
          run.seed_stall_left = proc.pick(1, run.seed_stall_max);
        end else begin
          seed_valid = 1'b1;
          seed_data = seed_queue.pop_front();
          void'(seed_owner.pop_front());
          run.seed_credits--;
        end
      end

      // symbols into the merge FIFO, one credit back for each that leaves it
      sym_credit = 1'b0;
      if (sym_valid === 1'b1) begin
        proc.take_symbol(sym_data);
        run.sym_held++;
        proc.check(run.sym_held <= SYM_CREDITS, $sformatf("soft symbol beyond the %0d symbol credits", SYM_CREDITS));
      end
      if (run.sym_stall_left > 0) begin
        run.sym_stall_left--;
      end else if (run.sym_held > 0) begin
        if (run.sym_stall_pct > 0 && proc.chance(run.sym_stall_pct)) begin
          run.sym_stall_left = proc.pick(1, run.sym_stall_max);
        end else begin
          sym_credit = 1'b1;
          run.sym_held--;
        end
      end
    end
  end


  // Judge the outputs half a cycle after each clk_core edge, and count mem_done pulses
  initial begin
    forever begin
      @(negedge clk_core);
      if (run.in_reset) begin
        proc.check(sym_valid === 1'b0 && smp_credit === 1'b0 && cmd_credit === 1'b0 && seed_credit === 1'b0
                   && mem_done === 1'b0 && idle === 1'b0, "an output is high during rst_core_n");
        continue;
      end
      proc.check(!$isunknown({sym_valid, smp_credit, cmd_credit, seed_credit, mem_done, idle}),
                 "a control output is unknown");
      if (mem_done === 1'b1) begin
        run.dones++;
        run.last_rdata = mem_rdata;
        proc.check(run.dones <= run.requests, "mem_done without a request");
      end

      // idle stays low while a command that has gone still owes symbols
      if (expected.size() > 0 && expected[0].slice.sent_cycle >= 0 && run.cycle - expected[0].slice.sent_cycle >= 3) begin
        run.idle_checks++;
        proc.check(idle === 1'b0, "idle high while a slice owes symbols");
      end
    end
  end


  // end a failing run 5 us after its first failure
  initial begin
    wait (run.errors > 0);
    #(5000.0);
    if (!run.finished)
      proc.finish_run();
  end


  // main; the reset falls after a zero delay, so that every asynchronous clear sees the edge
  initial begin
    string test_name;
    real watchdog_ns;
    int seed;
    #0;
    rst_core_n = 1'b0;
    run.in_reset = 1'b1;
    for (int c = 0; c < 16; c++)
      open_burst[c] = null;
    for (int k = 0; k < 16; k++) begin
      slot_holder[k] = -1;
      slot_touched[k] = 1'b0;
      slot_exact[k] = 1'b0;
      slot_image[k] = '0;
      slot_last[k] = null;
    end
    recent = null;
    recent_run = null;
    test_name = "ports";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = proc.mix(seed, test_name.len(), 17) | 32'd1;
    $display("test %s, seed %0d, clk_core period %0.4f ns", test_name, seed, core_period);
    // about three times each run's own length
    case (test_name)
      "ports": watchdog_ns = 60_000.0;
      "slices": watchdog_ns = 3_500_000.0;
      "stalls": watchdog_ns = 1_000_000.0;
      default: watchdog_ns = 900_000.0;
    endcase
    fork
      begin
        #(watchdog_ns);
        proc.fail("watchdog expired");
        proc.finish_run();
      end
    join_none
    case (test_name)
      "ports": proc.test_ports();
      "workload": proc.test_workload();
      "slices": proc.test_slices();
      "contexts": proc.test_contexts();
      "seeds": proc.test_seeds();
      "limits": proc.test_limits();
      "stalls": proc.test_stalls();
      "resets": proc.test_resets();
      default: proc.fail($sformatf("unknown test %s", test_name));
    endcase
    proc.finish_run();
  end

endmodule
