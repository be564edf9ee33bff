// Register bank unit testbench

`timescale 1ns / 1ps

module tb_reg_bank;

  localparam int ENGINES = 4;
  localparam int CHANNELS = 16;

  // clocks: core 7.3 ns, register 20 ns with a drifting phase
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  always #3.65 clk_core = ~clk_core;
  always #10.013 clk_reg = ~clk_reg;

  logic rst_reg_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_core_meta = 1'b0;
  logic rst_core_sync_n = 1'b0;

  // synchronize the core reset release as the top does
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rst_core_meta <= 1'b0;
      rst_core_sync_n <= 1'b0;
    end else begin
      rst_core_meta <= 1'b1;
      rst_core_sync_n <= rst_core_meta;
    end
  end

  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [9:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic reg_ack;

  logic [ENGINES-1:0] engine_enable;
  logic adapt_enable;
  logic [2:0] mu_e;
  logic [3:0] mem_sel;
  logic [ENGINES-1:0] engine_idle = '1;
  logic estimator_busy = 1'b0;

  logic ev_accepted = 1'bx;
  logic ev_rej_malformed = 1'bx;
  logic ev_rej_short = 1'bx;
  logic ev_rej_busy = 1'bx;
  logic ev_rej_late = 1'bx;
  logic ev_rej_overlap = 1'bx;
  logic ev_rej_full = 1'bx;
  logic [4:0] ev_aborted = 'x;
  logic ev_drop_valid = 1'bx;
  logic [3:0] ev_drop_channel = 'x;
  logic [15:0] ev_drop_count = 'x;
  logic [CHANNELS-1:0][15:0] position;
  logic [CHANNELS-1:0] position_known;

  logic buf_req;
  logic [2:0] buf_sel;
  logic [7:0] buf_addr;
  logic buf_done = 1'b0;
  logic [31:0] buf_rdata = '0;

  logic est_mem_valid;
  logic est_mem_write;
  logic [8:0] est_mem_addr;
  logic [31:0] est_mem_wdata;
  logic est_mem_done = 1'b0;
  logic est_mem_refused = 1'b0;
  logic [31:0] est_mem_rdata = '0;

  logic [ENGINES-1:0] eng_mem_valid;
  logic [ENGINES-1:0] eng_mem_write;
  logic [ENGINES-1:0][8:0] eng_mem_addr;
  logic [ENGINES-1:0][31:0] eng_mem_wdata;
  logic [ENGINES-1:0] eng_mem_done = '0;
  logic [ENGINES-1:0][31:0] eng_mem_rdata = '0;

  reg_bank dut (.*, .test_mode(1'b0));

  int errors = 0;
  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // fixed positions with a known pattern
  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      position[c] = 16'(16'h1234 + 16'h0101 * c);
      position_known[c] = c[0];
    end
  end

  // target models: burst buffers (read only), estimator memory, engine context memories
  logic [31:0] estimator_memory [512];
  logic [31:0] engine_memory [ENGINES][512];
  int buffer_reads = 0;
  int estimator_writes = 0;
  int engine_writes [ENGINES];
  int estimator_latency = 6;

  initial begin
    for (int a = 0; a < 512; a++) begin
      estimator_memory[a] = 32'(a * 3);
      for (int e = 0; e < ENGINES; e++) begin
        engine_memory[e][a] = 32'(a * 7 + e);
      end
    end
  end

  function automatic logic [31:0] buffer_word(input logic [2:0] select, input logic [7:0] address);
    return {8'hB0, 5'd0, select, address, 8'h5A};
  endfunction

  always @(posedge clk_core) begin
    if (buf_req) begin
      logic [2:0] select;
      logic [7:0] address;
      select = buf_sel;
      address = buf_addr;
      buffer_reads++;
      fork
        begin
          repeat ($urandom_range(3, 2)) @(posedge clk_core);
          buf_rdata <= buffer_word(select, address);
          buf_done <= 1'b1;
          @(posedge clk_core);
          buf_done <= 1'b0;
          buf_rdata <= 'x;
        end
      join_none
    end
  end

  always @(posedge clk_core) begin
    if (est_mem_valid) begin
      logic write;
      logic [8:0] address;
      logic [31:0] data;
      logic refuse;
      write = est_mem_write;
      address = est_mem_addr;
      data = est_mem_wdata;
      refuse = write && adapt_enable;
      fork
        begin
          repeat ($urandom_range(estimator_latency, 1)) @(posedge clk_core);
          if (write && !refuse) begin
            estimator_memory[address] = data;
            estimator_writes++;
          end
          est_mem_rdata <= write ? 'x : estimator_memory[address];
          est_mem_refused <= refuse;
          est_mem_done <= 1'b1;
          @(posedge clk_core);
          est_mem_done <= 1'b0;
          est_mem_refused <= 1'b0;
        end
      join_none
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    int busy = 0;
    always @(posedge clk_core) begin
      if (eng_mem_valid[e]) begin
        logic write;
        logic [8:0] address;
        logic [31:0] data;
        if (busy != 0) begin
          fail($sformatf("engine %0d got a second mem_ request", e));
        end
        busy = 1;
        write = eng_mem_write[e];
        address = eng_mem_addr[e];
        data = eng_mem_wdata[e];
        fork
          begin
            repeat ($urandom_range(40, 1)) @(posedge clk_core);
            if (write) begin
              engine_memory[e][address] = data;
              engine_writes[e]++;
            end
            eng_mem_rdata[e] <= write ? 'x : engine_memory[e][address];
            eng_mem_done[e] <= 1'b1;
            busy = 0;
            @(posedge clk_core);
            eng_mem_done[e] <= 1'b0;
          end
        join_none
      end
    end
  end

  // reg_ack must stay low during the register reset, and must not rise at an edge where the core
  // reset, raw or synchronized, is asserted. Judge from the second edge: a reset held from time 0
  // has no falling edge, so it acts only at the first one.
  logic ack_before = 1'b0;
  logic core_out_before = 1'b0;
  bit first_edge_passed = 1'b0;
  int acks_near_core_reset = 0;
  always @(posedge clk_reg) begin
    if (first_edge_passed && !rst_reg_n && reg_ack) begin
      fail("reg_ack high during the register reset");
    end
    if (first_edge_passed && reg_ack && !ack_before && !core_out_before) begin
      fail("reg_ack rose during the core reset");
    end
    ack_before = reg_ack;
    core_out_before = rst_core_n && rst_core_sync_n;
    first_edge_passed = 1'b1;
  end

  // core_ready is the core reset as the port logic reads it as data, so it must change only at a clk_reg
  // edge, or while the register reset clears the port. Zero-delay simulation never lets two flops take
  // one change on different sides of an edge, so this check stands for that hazard.
  realtime reg_edge_time = -1.0;
  int core_ready_changes = 0;
  int core_ready_off_edge = 0;
  always @(posedge clk_reg) begin
    reg_edge_time = $realtime;
  end

  always @(dut.core_ready) begin
    if (first_edge_passed) begin
      core_ready_changes++;
      if ($realtime != reg_edge_time && rst_reg_n) begin
        core_ready_off_edge++;
        if (core_ready_off_edge <= 5) begin
          fail($sformatf("core_ready went %b %0.3f ns after a clk_reg edge, not at one", dut.core_ready,
                         $realtime - reg_edge_time));
        end else begin
          errors++;
        end
      end
    end
  end

  // clk_reg edges since the last core reset fall, and the count at which reg_ack last rose
  realtime core_fall_time = -1.0;
  int edges_after_fall = 0;
  int ack_rise_edges = -1;
  realtime ack_rise_time = -1.0;
  always @(posedge clk_reg) begin
    edges_after_fall++;
  end

  always @(posedge reg_ack) begin
    ack_rise_time = $realtime;
    ack_rise_edges = edges_after_fall;
  end

  // count abandoned accesses, to see that the register reset trials reach them
  int abandoned_count = 0;
  always @(posedge clk_core) begin
    if (dut.abandoned && !$past(dut.abandoned)) begin
      abandoned_count++;
    end
  end

  // register port master
  bit master_reset = 1'b0;
  bit ack_seen = 1'b0;

  task automatic access(input logic write, input logic [9:0] address, input logic [31:0] data,
                        output logic [31:0] rdata);
    int waited;
    ack_seen = 1'b0;
    @(posedge clk_reg);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (!reg_ack && waited < 2000);
    ack_seen = 1'b1;
    if (!reg_ack) begin
      fail($sformatf("no acknowledge for address %03h", address));
    end
    rdata = reg_rdata;
    reg_req <= 1'b0;
    reg_write <= 1'bx;
    reg_addr <= 'x;
    reg_wdata <= 'x;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack && waited < 2000);
    if (reg_ack) begin
      fail("reg_ack stuck high");
    end
  endtask

  task automatic write_register(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic check_read(input logic [9:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    access(1'b0, address, 32'h0, value);
    if (value !== expected) begin
      fail($sformatf("%s: read %03h gave %08h, expected %08h", what, address, value, expected));
    end
  endtask

  // event model for the counters
  int model_event [8];
  int model_drop [CHANNELS];
  bit model_drop_flag [CHANNELS];
  bit staged_drop = 1'b0;
  int staged_channel = 0;
  int staged_count = 0;
  bit events_running = 1'b0;
  int event_scale = 1;
  int clears_seen = 0;

  function automatic int saturate(input int value);
    return (value > 65535) ? 65535 : value;
  endfunction

  // The events are driven at random while the first core reset is held, up to two cycles before
  // its release, since the sequencer's pins are undefined until its own reset has acted.
  bit shaking = 1'b1;

  always @(posedge clk_core) begin
    ev_accepted <= 1'b0;
    ev_rej_malformed <= 1'b0;
    ev_rej_short <= 1'b0;
    ev_rej_busy <= 1'b0;
    ev_rej_late <= 1'b0;
    ev_rej_overlap <= 1'b0;
    ev_rej_full <= 1'b0;
    ev_aborted <= '0;
    ev_drop_valid <= 1'b0;
    if (shaking) begin
      {ev_accepted, ev_rej_malformed, ev_rej_short, ev_rej_busy, ev_rej_late, ev_rej_overlap,
       ev_rej_full, ev_drop_valid} <= 8'($urandom);
      ev_aborted <= 5'($urandom);
      ev_drop_channel <= 4'($urandom);
      ev_drop_count <= 16'($urandom);
    end else if (events_running) begin
      logic [7:0] pulses;
      logic [4:0] aborted;
      logic drop;
      logic [3:0] channel;
      logic [15:0] count;
      pulses = 8'($urandom);
      aborted = (event_scale > 1) ? 5'd31 : 5'($urandom_range(3));
      drop = ($urandom_range(3) == 0);
      channel = 4'($urandom);
      count = (event_scale > 1) ? 16'($urandom_range(65535, 30000)) : 16'($urandom_range(5));
      ev_rej_malformed <= pulses[0];
      ev_rej_short <= pulses[1];
      ev_rej_busy <= pulses[2];
      ev_rej_late <= pulses[3];
      ev_rej_overlap <= pulses[4];
      ev_rej_full <= pulses[5];
      ev_aborted <= aborted;
      ev_accepted <= pulses[7];
      ev_drop_valid <= drop;
      ev_drop_channel <= channel;
      ev_drop_count <= count;
    end
  end

  // follow the counters in mid-cycle, clearing writes included, as the next clock edge will
  always @(negedge clk_core) begin
    if (rst_core_sync_n) begin
      int amount [8];
      amount[0] = ev_rej_malformed;
      amount[1] = ev_rej_short;
      amount[2] = ev_rej_busy;
      amount[3] = ev_rej_late;
      amount[4] = ev_rej_overlap;
      amount[5] = ev_rej_full;
      amount[6] = ev_aborted;
      amount[7] = ev_accepted;
      // a clear takes effect in the cycle the counter's file serves it, and a drop is added a
      // cycle after it is reported
      for (int i = 0; i < 8; i++) begin
        if (dut.event_clear && dut.command_addr == 10'h020 + 10'(i)) begin
          model_event[i] = 0;
          clears_seen++;
        end
        model_event[i] = saturate(model_event[i] + amount[i]);
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (dut.drop_clear && dut.command_addr == 10'h010 + 10'(c)) begin
          model_drop[c] = 0;
          model_drop_flag[c] = 1'b0;
          clears_seen++;
        end
      end
      if (staged_drop) begin
        model_drop[staged_channel] = saturate(model_drop[staged_channel] + staged_count);
        model_drop_flag[staged_channel] = 1'b1;
      end
      staged_drop = ev_drop_valid && ev_drop_count != 0;
      staged_channel = int'(ev_drop_channel);
      staged_count = int'(ev_drop_count);
    end else begin
      staged_drop = 1'b0;
    end
  end

  task automatic clear_models();
    for (int i = 0; i < 8; i++) begin
      model_event[i] = 0;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      model_drop[c] = 0;
      model_drop_flag[c] = 1'b0;
    end
  endtask

  task automatic check_counters(input string what);
    for (int i = 0; i < 8; i++) begin
      check_read(10'h020 + 10'(i), 32'(model_event[i]), what);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      check_read(10'h010 + 10'(c), {model_drop_flag[c], 15'd0, 16'(model_drop[c])}, what);
    end
  endtask

  task automatic release_core();
    @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  // reset the register side for cycles of clk_reg, starting after a delay in ns
  task automatic pulse_reg_reset(input int delay, input int cycles);
    #(delay);
    rst_reg_n = 1'b0;
    master_reset = 1'b1;
    reg_req <= 1'b0;
    repeat (cycles) @(posedge clk_reg);
    #(3);
    rst_reg_n = 1'b1;
    master_reset = 1'b0;
  endtask

  logic [31:0] value;
  int check_count = 0;
  int written_count = 0;

  initial begin
    clear_models();
    for (int e = 0; e < ENGINES; e++) begin
      engine_writes[e] = 0;
    end
    repeat (12) @(posedge clk_reg);
    shaking = 1'b0;
    repeat (2) @(posedge clk_core);
    rst_reg_n = 1'b1;
    release_core();
    repeat (4) @(posedge clk_reg);

    // a random start leaves nothing in a counter once the core reset has acted
    $display("reg_bank: counters after reset");
    check_counters("counters after reset");
    check_read(10'h002, 32'h0000_001F, "STATUS after reset");

    $display("reg_bank: register map");
    check_read(10'h000, 32'h5DFE_0100, "ID");
    check_read(10'h001, 32'h0, "CTRL after reset");
    write_register(10'h001, 32'hFFFF_FFFF);
    check_read(10'h001, 32'h0000_00FF, "CTRL");
    if (engine_enable !== 4'hF || adapt_enable !== 1'b1 || mu_e !== 3'd7) begin
      fail("CTRL outputs");
    end
    write_register(10'h001, 32'h0000_00A5);
    check_read(10'h001, 32'h0000_00A5, "CTRL");
    if (engine_enable !== 4'h5 || adapt_enable !== 1'b0 || mu_e !== 3'd5) begin
      fail("CTRL outputs");
    end
    write_register(10'h000, 32'h0);
    check_read(10'h000, 32'h5DFE_0100, "ID after write");
    write_register(10'h004, 32'hFFFF_FFF3);
    check_read(10'h004, 32'h3, "MEM_SEL");
    if (mem_sel !== 4'h3) begin
      fail("mem_sel output");
    end
    check_read(10'h005, 32'h0, "unused address");
    check_read(10'h1FF, 32'h0, "unused address");
    check_read(10'h003, 32'h0, "STATUS_CLR reads 0");
    for (int c = 0; c < CHANNELS; c++) begin
      check_read(10'h030 + 10'(c), {15'd0, position_known[c], position[c]}, "POSITION");
    end
    engine_idle = 4'b1010;
    estimator_busy = 1'b1;
    check_read(10'h002, 32'h0000_000A, "STATUS idle flags");
    engine_idle = 4'b1111;
    estimator_busy = 1'b0;
    check_read(10'h002, 32'h0000_001F, "STATUS idle flags");

    $display("reg_bank: counters and sticky flags");
    events_running = 1'b1;
    repeat (3000) @(posedge clk_core);
    events_running = 1'b0;
    repeat (4) @(posedge clk_core);
    check_counters("counters");
    check_read(10'h002, 32'h0000_061F, "STATUS late and drop sticky");
    write_register(10'h003, 32'h0000_0200);
    check_read(10'h002, 32'h0000_041F, "STATUS after clearing late");
    write_register(10'h003, 32'h0000_0400);
    check_read(10'h002, 32'h0000_001F, "STATUS after clearing drop");
    for (int i = 0; i < 8; i += 2) begin
      write_register(10'h020 + 10'(i), 32'h1);
    end
    for (int c = 0; c < CHANNELS; c += 3) begin
      write_register(10'h010 + 10'(c), 32'h0);
    end
    check_counters("counters after clearing");

    $display("reg_bank: saturation");
    event_scale = 100;
    events_running = 1'b1;
    repeat (2500) @(posedge clk_core);
    events_running = 1'b0;
    repeat (4) @(posedge clk_core);
    check_counters("saturated counters");
    if (model_event[6] != 65535) begin
      fail("saturation not reached in the aborted counter");
    end
    event_scale = 1;

    write_register(10'h003, 32'h0000_0700);
    $display("reg_bank: clearing writes meet events");
    clears_seen = 0;
    events_running = 1'b1;
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 8; i++) begin
        write_register(10'h020 + 10'(i), 32'h0);
      end
      for (int c = 0; c < CHANNELS; c++) begin
        write_register(10'h010 + 10'(c), 32'h0);
      end
    end
    events_running = 1'b0;
    repeat (4) @(posedge clk_core);
    if (clears_seen != 3 * 24) begin
      fail($sformatf("%0d clearing writes seen", clears_seen));
    end
    check_counters("cleared during events");
    for (int i = 0; i < 8; i++) begin
      write_register(10'h020 + 10'(i), 32'h0);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      write_register(10'h010 + 10'(c), 32'h0);
    end
    write_register(10'h003, 32'h0000_0700);
    check_counters("all cleared");

    $display("reg_bank: memory window");
    for (int k = 0; k < 8; k++) begin
      write_register(10'h004, 32'(k));
      for (int n = 0; n < 4; n++) begin
        logic [7:0] word;
        word = 8'($urandom);
        check_read({1'b1, word, 1'b0}, buffer_word(3'(k), word), "buffer window");
        check_read({1'b1, word, 1'b1}, 32'h0, "buffer window odd half");
      end
    end
    buffer_reads = 0;
    write_register(10'h004, 32'd2);
    write_register(10'h2F0, 32'hDEAD_BEEF);
    if (buffer_reads != 0) begin
      fail("a buffer write was forwarded");
    end
    check_read(10'h002, 32'h0000_001F, "buffer write sets no flag");

    write_register(10'h004, 32'd8);
    write_register(10'h001, 32'h0);
    for (int n = 0; n < 16; n++) begin
      logic [8:0] address;
      logic [31:0] data;
      address = 9'($urandom);
      data = $urandom;
      write_register({1'b1, address}, data);
      check_read({1'b1, address}, data, "estimator window");
    end
    estimator_writes = 0;
    write_register(10'h001, 32'h10);
    write_register(10'h3AA, 32'h1111_2222);
    if (estimator_writes != 0) begin
      fail("estimator write performed while adapting");
    end
    check_read(10'h002, 32'h0000_011F, "refused estimator write");
    write_register(10'h003, 32'h0000_0100);
    check_read(10'h002, 32'h0000_001F, "refused flag cleared");
    write_register(10'h001, 32'h0);

    for (int e = 0; e < ENGINES; e++) begin
      write_register(10'h004, 32'(9 + e));
      for (int n = 0; n < 4; n++) begin
        logic [8:0] address;
        logic [31:0] data;
        address = 9'($urandom);
        data = $urandom;
        write_register({1'b1, address}, data);
        check_read({1'b1, address}, data, $sformatf("engine %0d window", e));
      end
      engine_writes[e] = 0;
      write_register(10'h001, 32'(1 << e));
      write_register(10'h3C4, 32'h3333_4444);
      check_read(10'h002, 32'h0000_011F, "refused engine write while enabled");
      write_register(10'h003, 32'h0000_0100);
      write_register(10'h001, 32'h0);
      engine_idle[e] = 1'b0;
      write_register(10'h3C4, 32'h3333_4444);
      check_read(10'h002, 32'h0000_011F & ~(32'h1 << e), "refused engine write while busy");
      engine_idle[e] = 1'b1;
      write_register(10'h003, 32'h0000_0100);
      if (engine_writes[e] != 0) begin
        fail($sformatf("engine %0d write forwarded while enabled or busy", e));
      end
    end
    write_register(10'h004, 32'd13);
    check_read(10'h3C4, 32'h0, "unused window target");
    write_register(10'h3C4, 32'h5555_6666);
    check_read(10'h002, 32'h0000_001F, "unused target sets no flag");

    $display("reg_bank: register reset in mid-transfer");
    estimator_latency = 120;
    for (int trial = 0; trial < 300; trial++) begin
      logic [8:0] address;
      logic [31:0] data;
      logic [31:0] previous;
      int target;
      int delay;
      logic [2:0] mu_code;
      target = (trial % 2 == 0) ? 10 : 8;
      address = 9'($urandom);
      data = $urandom;
      delay = $urandom_range(target == 8 ? 1000 : 400, 1);
      previous = (target == 8) ? estimator_memory[address] : engine_memory[1][address];
      write_register(10'h004, 32'(target));
      fork
        begin
          access(1'b1, {1'b1, address}, data, value);
        end
      join_none
      pulse_reg_reset(delay, $urandom_range(14, 10));
      disable fork;
      // access in the first cycle after the reset ends, on another register
      mu_code = 3'($urandom);
      write_register(10'h001, {24'd0, mu_code, 5'd0});
      check_read(10'h001, {24'd0, mu_code, 5'd0}, "CTRL right after a register reset");
      access(1'b0, {1'b1, address}, 32'h0, value);
      if (value !== data && value !== previous) begin
        fail($sformatf("word %03h of target %0d torn by a register reset: %08h", address, target, value));
      end
      written_count += (value === data && data !== previous);
      check_read(10'h000, 32'h5DFE_0100, "ID after a register reset");
      check_count++;
    end
    estimator_latency = 6;
    if (dut.core_state != dut.CORE_IDLE || dut.done_level != 1'b0) begin
      fail("core side left busy");
    end

    $display("reg_bank: core reset in mid-transfer");
    for (int trial = 0; trial < 100; trial++) begin
      int delay;
      bit acknowledged;
      delay = $urandom_range(300, 1);
      write_register(10'h001, 32'h0000_00E0);
      fork
        begin
          access(1'b0, 10'h001, 32'h0, value);
        end
        begin
          #(delay);
          acknowledged = ack_seen || reg_ack;
          rst_core_n = 1'b0;
          repeat (27) @(posedge clk_core);
          release_core();
        end
      join
      // a read acknowledged before the reset has the old value, any other runs after the release
      if (value !== (acknowledged ? 32'h0000_00E0 : 32'h0)) begin
        fail($sformatf("read across a core reset gave %08h (acknowledged %0b)", value, acknowledged));
      end
      check_read(10'h001, 32'h0, "CTRL after core reset");
      check_read(10'h000, 32'h5DFE_0100, "ID after core reset");
    end

    // once at each clk_core cycle of a write, and in the first core cycle after the release
    for (int phase = 0; phase < 3; phase++) begin
      int served_before;
      int served_after;
      served_before = 0;
      served_after = 0;
      for (int cycle = 0; cycle < 36; cycle++) begin
        bit acknowledged;
        logic [31:0] data;
        data = 32'(cycle % 7 + 1);
        fork
          begin
            access(1'b1, 10'h004, data, value);
          end
          begin
            @(posedge clk_reg);
            repeat (cycle) @(posedge clk_core);
            #(0.9 + 2.1 * phase);
            acknowledged = ack_seen || reg_ack;
            rst_core_n = 1'b0;
            repeat (27) @(posedge clk_core);
            release_core();
          end
        join
        check_read(10'h004, acknowledged ? 32'h0 : data,
                   $sformatf("MEM_SEL after a write met the core reset at cycle %0d", cycle));
        served_before += acknowledged;
        served_after += !acknowledged;
      end
      $display("  phase %0d: %0d writes acknowledged before the core reset, %0d served after it", phase,
               served_before, served_after);
      if (served_before == 0 || served_after == 0) begin
        fail("the core reset sweep missed one of the two outcomes");
      end
    end

    // a write whose answer was on its way back when the core reset came
    for (int trial = 0; trial < 40; trial++) begin
      bit acknowledged;
      logic [31:0] data;
      data = 32'(trial % 9 + 3);
      fork
        begin
          access(1'b1, 10'h004, data, value);
        end
        begin
          wait (dut.done_level);
          repeat (trial % 4) @(posedge clk_core);
          #(0.4);
          acknowledged = ack_seen || reg_ack;
          rst_core_n = 1'b0;
          repeat (27) @(posedge clk_core);
          release_core();
        end
      join
      check_read(10'h004, acknowledged ? 32'h0 : 32'(data & 32'hF),
                 $sformatf("MEM_SEL after a core reset behind the answer, trial %0d", trial));
    end

    // The core reset falls 0.3 ns before or after each clk_reg edge of an access, so that the port takes
    // it at that edge or at the next one. An access acknowledged before the third edge after the fall
    // was performed before the reset, which clears it; any other is served once after the release.
    $display("reg_bank: core reset at each clk_reg edge of an access");
    $display("  zero-delay simulation: the first flop to take the fall resolves on the same side for every");
    $display("  flop, so a split between flops is not simulated, and the core_ready edge check stands for it");
    begin
      string kind_names [3] = '{"CTRL write", "CTRL read", "window read"};
      string phase_names [6] = '{"request", "issue", "wait", "answer", "acknowledge", "idle"};
      int hits [2][6];
      int served_before;
      int served_after;
      served_before = 0;
      served_after = 0;
      for (int side = 0; side < 2; side++) begin
        for (int p = 0; p < 6; p++) begin
          hits[side][p] = 0;
        end
      end
      for (int kind = 0; kind < 3; kind++) begin
        for (int edge_index = 1; edge_index <= 10; edge_index++) begin
          for (int side = 0; side < 2; side++) begin
            logic [31:0] data;
            logic [31:0] old_value;
            logic [9:0] address;
            int reads_before;
            int phase;
            bit early;
            string where;
            data = {24'd0, 3'(edge_index), 1'b1, 4'(edge_index + kind)};
            old_value = {24'd0, 3'(edge_index + 1), 1'b0, 4'(kind + 5)};
            address = (kind == 2) ? 10'h200 + 10'(2 * edge_index) : 10'h001;
            write_register(10'h004, 32'h0);
            write_register(10'h001, (kind == 1) ? old_value : 32'h0);
            phase = -1;
            reads_before = 0;
            ack_rise_time = -1.0;
            ack_rise_edges = -1;
            fork
              begin
                access(kind == 0, address, data, value);
              end
              begin
                @(posedge reg_req);
                if (side == 0) begin
                  repeat (edge_index - 1) @(posedge clk_reg);
                  #(20.026 - 0.3);
                end else begin
                  repeat (edge_index) @(posedge clk_reg);
                  #(0.3);
                end

                // name the phase from the port state that the fall meets
                case (dut.port_state)
                  dut.PORT_IDLE: phase = reg_req && !reg_ack ? 0 : 5;
                  dut.PORT_ISSUE: phase = 1;
                  dut.PORT_WAIT: phase = dut.done_seen ? 3 : 2;
                  default: phase = 4;
                endcase
                reads_before = buffer_reads;
                core_fall_time = $realtime;
                edges_after_fall = 0;
                rst_core_n = 1'b0;
                repeat (27) @(posedge clk_core);
                release_core();
              end
            join

            // performed before the reset when acknowledged before the fall or at its first two edges
            early = (ack_rise_time >= 0.0 && ack_rise_time < core_fall_time)
                  || (ack_rise_edges >= 1 && ack_rise_edges <= 2);
            where = $sformatf("%s, fall %s clk_reg edge %0d (%s)", kind_names[kind], side ? "after" : "before",
                              edge_index, phase_names[phase]);
            hits[side][phase]++;
            served_before += early;
            served_after += !early;
            case (kind)
              0: check_read(10'h001, early ? 32'h0 : data, {where, ", CTRL read back"});
              1: begin
                if (value !== (early ? old_value : 32'h0)) begin
                  fail($sformatf("%s: read gave %08h, acknowledged %s the reset", where, value,
                                 early ? "before" : "after"));
                end
              end
              default: begin
                if (value !== buffer_word(3'd0, 8'(edge_index))) begin
                  fail($sformatf("%s: window read gave %08h", where, value));
                end
                if (buffer_reads - reads_before != (early ? 0 : 1)) begin
                  fail($sformatf("%s: %0d buffer reads after the fall, acknowledged %s the reset", where,
                                 buffer_reads - reads_before, early ? "before" : "after"));
                end
              end
            endcase
          end
        end
      end
      $display("  %0d accesses acknowledged before the core reset, %0d served after it", served_before,
               served_after);
      for (int side = 0; side < 2; side++) begin
        $display("  fall %s the edge: request %0d, issue %0d, wait %0d, answer %0d, acknowledge %0d, idle %0d",
                 side ? "after " : "before", hits[side][0], hits[side][1], hits[side][2], hits[side][3],
                 hits[side][4], hits[side][5]);
        for (int p = 1; p < 5; p++) begin
          if (hits[side][p] == 0) begin
            fail($sformatf("the core reset never fell %s an edge in phase %s", side ? "after" : "before",
                           phase_names[p]));
          end
        end
      end
      if (served_before == 0 || served_after == 0) begin
        fail("the edge sweep missed one of the two outcomes");
      end
    end

    $display("reg_bank: both resets together");
    for (int trial = 0; trial < 50; trial++) begin
      int delay;
      delay = $urandom_range(300, 1);
      fork
        begin
          access(1'b1, 10'h001, 32'h0000_0011, value);
        end
      join_none
      #(delay);
      rst_core_n = 1'b0;
      pulse_reg_reset(0, 10);
      release_core();
      disable fork;
      reg_req <= 1'b0;
      check_read(10'h001, 32'h0, "CTRL after both resets");
      write_register(10'h001, 32'h0000_0022);
      check_read(10'h001, 32'h0000_0022, "CTRL after both resets");
      write_register(10'h001, 32'h0);
    end

    $display("reg_bank: %0d register reset trials, %0d abandoned accesses, %0d writes landed",
             check_count, abandoned_count, written_count);
    $display("reg_bank: core_ready changed %0d times, %0d of them between clk_reg edges", core_ready_changes,
             core_ready_off_edge);
    if (abandoned_count < 20) begin
      fail("too few accesses abandoned by a register reset");
    end
    if (errors == 0) begin
      $display("reg_bank: PASS");
    end else begin
      $display("reg_bank: FAIL with %0d errors", errors);
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #50ms;
    $display("reg_bank: FAIL, time-out");
    $finish;
  end

endmodule
