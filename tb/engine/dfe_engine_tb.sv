// Segura-DFE engine port testbench

`timescale 1ns/1ps

module dfe_engine_tb;
  import dfe_model_pkg::*;

  localparam real RESET_NS = 200.0;
  localparam real WATCHDOG_NS = 60000.0;
  // mem_ latency of the design specification, section Engine ports, plus the two port registers
  localparam int MEM_LIMIT = 40 + 2;
  localparam int CMD_CREDITS = 1;
  localparam int SMP_CREDITS = 8;
  localparam int SYM_CREDITS = 8;
  localparam int SLOT = 5;
  localparam int KEPT_SLOT = 12;
  localparam int CHANNEL = 9;

  // ports
  logic        clk_core;
  logic        rst_core_n = 1'b1;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        cmd_valid;
  logic [31:0] cmd_data;
  logic        cmd_credit;
  logic        smp_valid;
  logic        smp_next;
  logic [19:0] smp_data;
  logic        smp_credit;
  logic        sym_valid;
  logic [31:0] sym_data;
  logic        sym_credit;
  logic        seed_valid;
  logic [31:0] seed_data;
  logic        seed_credit;
  logic        mem_valid;
  logic        mem_write;
  logic [8:0]  mem_addr;
  logic [31:0] mem_wdata;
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

  // One burst and its expected soft symbols
  class burst_t;
    int length;
    int modulation;
    int mu_f;
    int mu_b;
    int kg;
    int kp;
    int ki;
    int first_sample;
    bit checked;
    int delivered;
    int z_i[$];
    int z_q[$];

    function new();
      length = 0;
      modulation = 0;
      mu_f = 0;
      mu_b = 0;
      kg = 0;
      kp = 0;
      ki = 0;
      first_sample = 0;
      checked = 1'b0;
      delivered = 0;
    endfunction
  endclass

  // Flags and counters shared between the bench processes
  class bench_state;
    int errors;
    bit finished;
    bit in_reset;
    int cmd_credits;
    int smp_credits;
    int requests;
    int dones;
    logic [31:0] last_rdata;
    int symbols;
    bit stray_ok;

    function new();
      errors = 0;
      finished = 1'b0;
      in_reset = 1'b1;
      cmd_credits = CMD_CREDITS;
      smp_credits = SMP_CREDITS;
      requests = 0;
      dones = 0;
      last_rdata = '0;
      symbols = 0;
      stray_ok = 1'b0;
    endfunction
  endclass

  bench_state run = new();
  real core_period = 7.30;
  logic [31:0] cmd_queue[$];
  logic [20:0] smp_queue[$];
  burst_t open_bursts[$];
  dfe_engine_model model = new();
  logic [1023:0] slot_image;
  logic [31:0] kept_low;
  logic [31:0] kept_high;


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

    // Sample s of the bench's stream: a 16-QAM symbol at T/2 with an echo and noise
    function int sample_part(input int s, input int part);
      logic [31:0] level;
      logic [31:0] echo;
      logic [31:0] noise;
      level = mix(s >> 1, part, 3);
      echo = mix((s >> 1) - 1, part, 3);
      noise = mix(s, part, 5);
      return 64 * (2 * int'(level[1:0]) - 3) + 12 * (2 * int'(echo[1:0]) - 3) + int'(noise[3:0]) - 8;
    endfunction

    // Drop every queued transfer and restart the credit counts, as a core reset does
    function void forget_traffic();
      cmd_queue.delete();
      smp_queue.delete();
      open_bursts.delete();
      run.cmd_credits = CMD_CREDITS;
      run.smp_credits = SMP_CREDITS;
    endfunction

    // Release rst_core_n halfway between two clk_core edges
    task release_reset();
      @(negedge clk_core);
      rst_core_n = 1'b1;
      run.in_reset = 1'b0;
    endtask

    // Hold the reset for its minimum length, asserted at the falling edge of clk_core
    task hold_reset();
      @(negedge clk_core);
      rst_core_n = 1'b0;
      run.in_reset = 1'b1;
      forget_traffic();
      #(RESET_NS);
    endtask

    // One mem_ request, with its fields held until mem_done; returns the read data
    task mem_access(input bit write, input int word, input bit half, input logic [31:0] data,
                    output logic [31:0] result);
      int seen;
      int waited;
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
      while (run.dones == seen && waited <= MEM_LIMIT) begin
        @(negedge clk_core);
        waited++;
      end
      check(run.dones == seen + 1, $sformatf("mem_ request for word %0d half %0d: %0d mem_done in %0d cycles",
                                             word, half, run.dones - seen, waited));
      result = run.last_rdata;
    endtask

    task write_slot(input int slot, input logic [1023:0] image);
      logic [31:0] unused;
      for (int w = 0; w < 16; w++)
        for (int half = 0; half < 2; half++)
          mem_access(1'b1, 16 * slot + w, half[0], image[64 * w + 32 * half +: 32], unused);
    endtask

    // Queue a burst as one slice with its samples, and compute its symbols
    task send_burst(input int length, input int first_sample, output burst_t b);
      dfe_burst_params params;
      dfe_burst_model result;
      int x_i[$];
      int x_q[$];
      int seed_i[TAPS];
      int seed_q[TAPS];
      logic [31:0] command;
      b = new();
      b.length = length;
      b.modulation = 1;
      b.mu_f = 5;
      b.mu_b = 1;
      b.kg = 1;
      b.kp = 1;
      b.ki = 1;
      b.first_sample = first_sample;
      params = new();
      params.length = length;
      params.modulation = b.modulation;
      params.mu_f = b.mu_f;
      params.mu_b = b.mu_b;
      params.kg = b.kg;
      params.kp = b.kp;
      params.ki = b.ki;
      foreach (seed_i[k]) begin
        seed_i[k] = 0;
        seed_q[k] = 0;
      end
      for (int i = 0; i < 2 * length + 22; i++) begin
        x_i.push_back(sample_part(first_sample + i, 0));
        x_q.push_back(sample_part(first_sample + i, 1));
      end
      b.checked = model.run_burst(SLOT, 1'b0, seed_i, seed_q, params, x_i, x_q, 1'b1, result);
      check(b.checked, $sformatf("burst of %0d symbols on slot %0d, which the model does not know", length, SLOT));
      b.z_i = result.z_i;
      b.z_q = result.z_q;
      command = '0;
      command[3:0] = 4'(CHANNEL);
      command[7:4] = 4'(SLOT);
      command[9:8] = 2'(b.modulation);
      command[12:10] = 3'(b.mu_f);
      command[14:13] = 2'(b.mu_b);
      command[16:15] = 2'(b.kg);
      command[18:17] = 2'(b.kp);
      command[20:19] = 2'(b.ki);
      command[26:21] = 6'(length);
      command[27] = 1'b1;
      command[28] = 1'b1;
      open_bursts.push_back(b);
      cmd_queue.push_back(command);
      foreach (x_i[i])
        smp_queue.push_back({(i == 0), 10'(x_i[i]), 10'(x_q[i])});
    endtask

    // Check one soft symbol against the model
    function void take_symbol(input logic [31:0] data);
      burst_t b;
      int n;
      run.symbols++;
      if ($isunknown(data)) begin
        fail($sformatf("sym_data unknown: %h", data));
        return;
      end
      if (open_bursts.size() == 0) begin
        fail($sformatf("soft symbol %h with no burst open", data));
        return;
      end
      b = open_bursts[0];
      n = b.delivered;
      check(data[29:26] == 4'(CHANNEL), $sformatf("symbol %0d: channel %0d", n, data[29:26]));
      check(data[30] == (n == 0), $sformatf("symbol %0d of %0d: first marker %0b", n, b.length, data[30]));
      check(data[31] == (n == b.length - 1), $sformatf("symbol %0d of %0d: last marker %0b", n, b.length, data[31]));
      if (b.checked)
        check(int'($signed(data[25:13])) == b.z_i[n] && int'($signed(data[12:0])) == b.z_q[n],
              $sformatf("symbol %0d of %0d: expected z (%0d,%0d) got (%0d,%0d)", n, b.length, b.z_i[n], b.z_q[n],
                        int'($signed(data[25:13])), int'($signed(data[12:0]))));
      b.delivered++;
      if (b.delivered == b.length)
        void'(open_bursts.pop_front());
    endfunction

    // Wait until every queued burst has given all its symbols
    task wait_bursts(input real limit_ns, input string what);
      real start_time;
      start_time = $realtime;
      while (open_bursts.size() > 0 && $realtime - start_time < limit_ns)
        @(negedge clk_core);
      if (open_bursts.size() > 0)
        fail($sformatf("%s: %0d of %0d symbols after %0.0f ns", what, open_bursts[0].delivered,
                       open_bursts[0].length, limit_ns));
    endtask

    // Test: the ports around each reset and in test mode
    task test_ports();
      dfe_context written;
      logic [31:0] data;
      burst_t b;
      int seen;
      progress("power-up reset");

      // A request at the second clk_core edge after the release meets the engine still in reset, since its
      // own two-stage synchronizer releases it only after that edge, so it must never be served.
      #(RESET_NS);
      release_reset();
      @(negedge clk_core);
      seen = run.dones;
      mem_valid = 1'b1;
      mem_write = 1'b0;
      mem_addr = {8'(16 * SLOT), 1'b0};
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
      slot_image = written.pack();
      write_slot(SLOT, slot_image);
      model.write_slot(SLOT, slot_image);
      mem_access(1'b0, 16 * SLOT, 1'b0, 32'd0, data);
      check(data === slot_image[31:0], $sformatf("context word 0 reads %h, written %h", data, slot_image[31:0]));
      mem_access(1'b0, 16 * SLOT + 13, 1'b1, 32'd0, data);
      check(data === slot_image[64 * 13 + 32 +: 32],
            $sformatf("context word 13 half 1 reads %h, written %h", data, slot_image[64 * 13 + 32 +: 32]));

      // two halves of a slot that no burst uses, for reads after the resets
      kept_low = mix(KEPT_SLOT, 1, 11);
      kept_high = mix(KEPT_SLOT, 2, 11);
      mem_access(1'b1, 16 * KEPT_SLOT, 1'b0, kept_low, data);
      mem_access(1'b1, 16 * KEPT_SLOT + 13, 1'b1, kept_high, data);

      // A slice of one symbol takes only the 24 samples of its window, so its symbol must leave with no
      // further sample offered.
      progress("burst of one symbol");
      send_burst(1, 100, b);
      wait_bursts(3000.0, "burst of one symbol");

      progress("burst of twelve symbols");
      send_burst(12, 300, b);
      wait_bursts(5000.0, "burst of twelve symbols");

      // Assert the reset while smp_credit is high. Every output must take its reset value at once, because
      // the reset is asserted asynchronously.
      progress("rst_core_n asserted in a burst");
      send_burst(12, 500, b);
      while (smp_credit !== 1'b1)
        @(negedge clk_core);
      rst_core_n = 1'b0;
      run.in_reset = 1'b1;
      #(0.1);
      check(smp_credit === 1'b0, "smp_credit still high after rst_core_n fell");
      check(cmd_credit === 1'b0, "cmd_credit still high after rst_core_n fell");
      check(seed_credit === 1'b0, "seed_credit still high after rst_core_n fell");
      check(sym_valid === 1'b0, "sym_valid still high after rst_core_n fell");
      check(mem_done === 1'b0, "mem_done still high after rst_core_n fell");
      check(idle === 1'b0, "idle still high after rst_core_n fell");
      forget_traffic();
      model.forget(SLOT);
      #(RESET_NS);

      // an access in the first cycle after the reset ends, at the third edge after the release
      release_reset();
      @(negedge clk_core);
      mem_access(1'b0, 16 * KEPT_SLOT, 1'b0, 32'd0, data);
      check(data === kept_low, $sformatf("slot %0d word 0 reads %h after the reset, written %h", KEPT_SLOT, data,
                                         kept_low));

      // In test mode the reset bypasses the synchronizer, so the engine takes a request at the first clk_core
      // edge after the release. The SRAM keeps its contents through the reset.
      progress("test mode");
      test_mode = 1'b1;
      hold_reset();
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

    function void finish_run();
      run.finished = 1'b1;
      $display("%0d soft symbols, %0d mem_ requests, %0d mem_done", run.symbols, run.requests, run.dones);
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


  // Drive commands and samples against their credits, and return symbol credits; every input changes at
  // the falling edge of clk_core
  initial begin
    cmd_valid = 1'b0;
    cmd_data = '0;
    smp_valid = 1'b0;
    smp_next = 1'b0;
    smp_data = '0;
    sym_credit = 1'b0;
    forever begin
      @(negedge clk_core);
      if (run.in_reset) begin
        cmd_valid = 1'b0;
        smp_valid = 1'b0;
        sym_credit = 1'b0;
        continue;
      end
      if (cmd_credit === 1'b1)
        run.cmd_credits++;
      if (smp_credit === 1'b1)
        run.smp_credits++;
      cmd_valid = 1'b0;
      if (cmd_queue.size() > 0 && run.cmd_credits > 0) begin
        cmd_valid = 1'b1;
        cmd_data = cmd_queue.pop_front();
        run.cmd_credits--;
      end
      smp_valid = 1'b0;
      if (smp_queue.size() > 0 && run.smp_credits > 0) begin
        logic [20:0] entry;
        entry = smp_queue.pop_front();
        smp_valid = 1'b1;
        smp_next = entry[20];
        smp_data = entry[19:0];
        run.smp_credits--;
      end
      sym_credit = 1'b0;
      if (sym_valid === 1'b1) begin
        proc.take_symbol(sym_data);
        sym_credit = 1'b1;
      end
    end
  end


  // Count mem_done pulses and judge the outputs half a cycle after each clk_core edge
  initial begin
    forever begin
      @(negedge clk_core);
      if (run.in_reset) begin
        proc.check(sym_valid === 1'b0 && smp_credit === 1'b0 && cmd_credit === 1'b0 && seed_credit === 1'b0
                   && mem_done === 1'b0, "an output is high during rst_core_n");
        continue;
      end
      proc.check(!$isunknown({sym_valid, smp_credit, cmd_credit, seed_credit, mem_done, idle}),
                 "a control output is unknown");
      if (mem_done === 1'b1) begin
        run.dones++;
        run.last_rdata = mem_rdata;
        proc.check(run.dones <= run.requests, "mem_done without a request");
      end
    end
  end


  // watchdog
  initial begin
    #(WATCHDOG_NS);
    if (!run.finished) begin
      proc.fail("watchdog expired");
      proc.finish_run();
    end
  end


  // main; the reset falls after a zero delay, so that every asynchronous clear sees the edge
  initial begin
    string test_name;
    #0;
    rst_core_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    seed_valid = 1'b0;
    seed_data = '0;
    mem_valid = 1'b0;
    mem_write = 1'b0;
    mem_addr = '0;
    mem_wdata = '0;
    test_name = "ports";
    void'($value$plusargs("test=%s", test_name));
    $display("test %s, clk_core period %0.4f ns", test_name, core_period);
    case (test_name)
      "ports": proc.test_ports();
      default: proc.fail($sformatf("unknown test %s", test_name));
    endcase
    proc.finish_run();
  end

endmodule
