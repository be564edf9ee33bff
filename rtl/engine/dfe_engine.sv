// Equalizer engine partition

module dfe_engine #(
  parameter int LANES = dfe_pkg::LANES_DEFAULT
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,

  input  logic        cmd_valid,
  input  logic [31:0] cmd_data,
  output logic        cmd_credit,

  input  logic        smp_valid,
  input  logic        smp_next,
  input  logic [19:0] smp_data,
  output logic        smp_credit,

  output logic        sym_valid,
  output logic [31:0] sym_data,
  input  logic        sym_credit,

  input  logic        seed_valid,
  input  logic [31:0] seed_data,
  output logic        seed_credit,

  input  logic        mem_valid,
  input  logic        mem_write,
  input  logic [8:0]  mem_addr,
  input  logic [31:0] mem_wdata,
  output logic        mem_done,
  output logic [31:0] mem_rdata,

  output logic        idle
);

  // The assertions' disable iff reads the reset as data.
  /* verilator lint_off SYNCASYNCNET */
  logic rst_n;
  /* verilator lint_on SYNCASYNCNET */

  // pin registers
  logic        cmd_valid_q;
  logic [31:0] cmd_data_q;
  logic        smp_valid_q;
  logic        smp_next_q;
  logic [19:0] smp_data_q;
  logic        sym_credit_q;
  logic        seed_valid_q;
  logic [31:0] seed_data_q;
  logic        mem_valid_q;
  logic        mem_write_q;
  logic [8:0]  mem_addr_q;
  logic [31:0] mem_wdata_q;

  // unit connections
  logic                   cmd_take;
  logic [4:0]             fifo_count;
  logic [1:0]             head_next;
  logic                   smp_credit_pulse;
  logic                   win_advance;
  logic                   win_replace;
  logic                   win_flush;
  logic                   prefetch_pop;
  logic                   prefetch_direct;
  logic                   win_flip;
  logic [2:0]             seed_count;
  logic [1:0]             seed_pop;
  logic                   seed_credit_pulse;
  logic [2:0]             lane_group;
  logic                   lane_update;
  logic [1:0]             lane_index;
  logic                   upd_active;
  logic [2:0]             upd_group;
  logic                   acc_start;
  logic                   late_update;
  logic [1:0]             late_index;
  logic [1:0]             partial_phase;
  logic                   partial_first;
  logic                   shift;
  logic                   z_load;
  logic                   e_load;
  logic                   sym_first;
  logic                   sym_last;
  logic                   error_turn;
  logic [1:0]             pend_index;
  logic [3:0]             channel;
  logic [1:0]             modulation;
  logic [2:0]             mu_f;
  logic [1:0]             mu_b;
  logic [1:0]             kg;
  logic [1:0]             kp;
  logic [1:0]             ki;
  logic                   bank_swap;
  logic                   bank_copy;
  logic                   bank_clear;
  logic                   new_first;
  logic                   new_seeded;
  logic [1:0]             symbol_count;
  logic                   shadow_shift;
  logic [1:0]             shadow_source;
  logic [63:0]            drain_data;
  logic                   eng_req;
  logic                   eng_write;
  logic [7:0]             eng_addr;
  logic                   eng_rvalid;
  logic [63:0]            eng_rdata;
  logic                   mem_waiting;
  logic                   slot_write;
  logic [3:0]             slot_context;
  logic                   mem_done_now;
  logic [31:0]            mem_rdata_now;
  logic                   engine_idle;
  logic [LANES-1:0][19:0] lane_sample;
  logic [LANES-1:0][19:0] lane_update_sample;
  logic [LANES-1:0][27:0] lane_tap;
  logic [7:0][23:0]       fb_taps;
  logic [10:0][7:0]       history;
  logic [10:0][7:0]       history_load;
  logic                   late_valid;
  logic [1:0]             late_signs;
  logic [3:0]             pend_signs;
  logic [1:0]             error_negative;
  logic signed [13:0]     e_i;
  logic signed [13:0]     e_q;
  logic [15:0]            gain;
  logic [15:0]            phase;
  logic [15:0]            integrator;
  logic [15:0]            gain_load;
  logic [15:0]            phase_load;
  logic [15:0]            integrator_load;
  logic signed [11:0]     y_i;
  logic signed [11:0]     y_q;
  logic signed [13:0]     r_i;
  logic signed [13:0]     r_q;
  logic                   sym_out_valid;
  logic [31:0]            sym_out_data;
  logic                   sym_clk;
  logic                   mem_clk;

  // Scan chains are stitched after placement; scan_en and scan_in are connected there.
  assign scan_out = 8'd0;

  sync_reset u_reset (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_n)
  );

  // capture inputs at the pins
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid_q <= 1'b0;
      smp_valid_q <= 1'b0;
      sym_credit_q <= 1'b0;
      seed_valid_q <= 1'b0;
      mem_valid_q <= 1'b0;
    end else begin
      cmd_valid_q <= cmd_valid;
      smp_valid_q <= smp_valid;
      sym_credit_q <= sym_credit;
      seed_valid_q <= seed_valid;
      mem_valid_q <= mem_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    cmd_data_q <= cmd_data;
    smp_next_q <= smp_next;
    smp_data_q <= smp_data;
    seed_data_q <= seed_data;
    mem_write_q <= mem_write;
    mem_addr_q <= mem_addr;
    mem_wdata_q <= mem_wdata;
  end

  // drive outputs from flops
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      cmd_credit <= 1'b0;
      smp_credit <= 1'b0;
      seed_credit <= 1'b0;
      sym_valid <= 1'b0;
      mem_done <= 1'b0;
      idle <= 1'b0;
    end else begin
      cmd_credit <= cmd_take;
      smp_credit <= smp_credit_pulse;
      seed_credit <= seed_credit_pulse;
      sym_valid <= sym_out_valid;
      mem_done <= mem_done_now;
      idle <= engine_idle;
    end
  end

  clock_gate u_sym_gate (
    .clk(clk_core),
    .enable(sym_out_valid),
    .test_mode(test_mode),
    .gated_clk(sym_clk)
  );

  always_ff @(posedge sym_clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_data <= 32'd0;
    end else begin
      sym_data <= sym_out_data;
    end
  end

  clock_gate u_mem_gate (
    .clk(clk_core),
    .enable(mem_done_now),
    .test_mode(test_mode),
    .gated_clk(mem_clk)
  );

  always_ff @(posedge mem_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_rdata <= 32'd0;
    end else begin
      mem_rdata <= mem_rdata_now;
    end
  end

  engine_ctrl #(
    .LANES(LANES)
  ) u_ctrl (
    .clk(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .cmd_in_valid(cmd_valid_q),
    .cmd_in_data(cmd_data_q),
    .cmd_take(cmd_take),
    .sym_credit_in(sym_credit_q),
    .smp_arriving(smp_valid_q),
    .smp_arriving_next(smp_next_q),
    .fifo_count(fifo_count),
    .head_next(head_next),
    .win_advance(win_advance),
    .win_replace(win_replace),
    .win_flush(win_flush),
    .prefetch_pop(prefetch_pop),
    .prefetch_direct(prefetch_direct),
    .win_flip(win_flip),
    .seed_count(seed_count),
    .seed_pop(seed_pop),
    .lane_group(lane_group),
    .lane_update(lane_update),
    .lane_index(lane_index),
    .upd_active(upd_active),
    .upd_group(upd_group),
    .acc_start(acc_start),
    .late_update(late_update),
    .late_index(late_index),
    .partial_phase(partial_phase),
    .partial_first(partial_first),
    .shift(shift),
    .z_load(z_load),
    .e_load(e_load),
    .sym_first(sym_first),
    .sym_last(sym_last),
    .error_turn(error_turn),
    .pend_index(pend_index),
    .channel(channel),
    .modulation(modulation),
    .mu_f(mu_f),
    .mu_b(mu_b),
    .kg(kg),
    .kp(kp),
    .ki(ki),
    .bank_swap(bank_swap),
    .bank_copy(bank_copy),
    .bank_clear(bank_clear),
    .new_first(new_first),
    .new_seeded(new_seeded),
    .symbol_count(symbol_count),
    .shadow_shift(shadow_shift),
    .shadow_source(shadow_source),
    .eng_req(eng_req),
    .eng_write(eng_write),
    .eng_addr(eng_addr),
    .eng_rvalid(eng_rvalid),
    .mem_waiting(mem_waiting),
    .slot_write(slot_write),
    .slot_context(slot_context),
    .idle(engine_idle)
  );

  sample_window #(
    .LANES(LANES)
  ) u_window (
    .clk(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .smp_in_valid(smp_valid_q),
    .smp_in_next(smp_next_q),
    .smp_in_data(smp_data_q),
    .fifo_count(fifo_count),
    .head_next(head_next),
    .credit_pulse(smp_credit_pulse),
    .win_advance(win_advance),
    .win_replace(win_replace),
    .win_flush(win_flush),
    .prefetch_pop(prefetch_pop),
    .prefetch_direct(prefetch_direct),
    .win_flip(win_flip),
    .lane_group(lane_group),
    .lane_sample(lane_sample),
    .lane_update_sample(lane_update_sample)
  );

  tap_store #(
    .LANES(LANES)
  ) u_taps (
    .clk(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .lane_group(lane_group),
    .lane_update(lane_update),
    .lane_index(lane_index),
    .lane_update_sample(lane_update_sample),
    .mu_f(mu_f),
    .upd_active(upd_active),
    .upd_group(upd_group),
    .lane_tap(lane_tap),
    .late_update(late_update),
    .mu_b(mu_b),
    .history(history),
    .fb_taps(fb_taps),
    .late_index(late_index),
    .late_valid(late_valid),
    .late_signs(late_signs),
    .error_turn(error_turn),
    .pend_index(pend_index),
    .pend_signs(pend_signs),
    .bank_swap(bank_swap),
    .bank_copy(bank_copy),
    .bank_clear(bank_clear),
    .new_first(new_first),
    .new_seeded(new_seeded),
    .symbol_count(symbol_count),
    .gain(gain),
    .phase(phase),
    .integrator(integrator),
    .history_now(history),
    .gain_load(gain_load),
    .phase_load(phase_load),
    .integrator_load(integrator_load),
    .history_load(history_load),
    .shadow_shift(shadow_shift),
    .shadow_source(shadow_source),
    .sram_data(eng_rdata),
    .seed_pop(seed_pop),
    .drain_data(drain_data),
    .seed_in_valid(seed_valid_q),
    .seed_in_data(seed_data_q),
    .seed_count(seed_count),
    .seed_credit_pulse(seed_credit_pulse)
  );

  ffe_lanes #(
    .LANES(LANES)
  ) u_lanes (
    .clk(clk_core),
    .lane_tap(lane_tap),
    .lane_sample(lane_sample),
    .acc_start(acc_start),
    .y_i(y_i),
    .y_q(y_q)
  );

  gain_phase u_gain_phase (
    .clk(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .y_i(y_i),
    .y_q(y_q),
    .late_update(late_update),
    .late_valid(late_valid),
    .late_signs(late_signs),
    .decision_negative({history[dfe_pkg::d_of(LANES) - 1][7], history[dfe_pkg::d_of(LANES) - 1][3]}),
    .kg(kg),
    .kp(kp),
    .ki(ki),
    .bank_swap(bank_swap),
    .gain_load(gain_load),
    .phase_load(phase_load),
    .integrator_load(integrator_load),
    .gain(gain),
    .phase(phase),
    .integrator(integrator),
    .cs_hold_load(z_load),
    .error_turn(error_turn),
    .e_i(e_i),
    .e_q(e_q),
    .r_i(r_i),
    .r_q(r_q),
    .error_negative(error_negative)
  );

  // update signs {tQ, tI, sQ, sI} of the symbol in the error's turn
  assign pend_signs = {error_negative, e_q < 14'sd0, e_i < 14'sd0};

  dfe_loop u_loop (
    .clk(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .r_i(r_i),
    .r_q(r_q),
    .fb_taps(fb_taps),
    .modulation(modulation),
    .partial_phase(partial_phase),
    .partial_first(partial_first),
    .shift(shift),
    .z_load(z_load),
    .e_load(e_load),
    .sym_first(sym_first),
    .sym_last(sym_last),
    .channel(channel),
    .bank_swap(bank_swap),
    .bank_clear(bank_clear),
    .history_load(history_load),
    .history(history),
    .e_i(e_i),
    .e_q(e_q),
    .sym_valid(sym_out_valid),
    .sym_data(sym_out_data)
  );

  context_mem u_context (
    .clk(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .eng_req(eng_req),
    .eng_write(eng_write),
    .eng_addr(eng_addr),
    .eng_wdata(drain_data),
    .eng_rvalid(eng_rvalid),
    .eng_rdata(eng_rdata),
    .mem_valid(mem_valid_q),
    .mem_write(mem_write_q),
    .mem_addr(mem_addr_q),
    .mem_wdata(mem_wdata_q),
    .mem_waiting(mem_waiting),
    .mem_done(mem_done_now),
    .mem_rdata(mem_rdata_now),
    .slot_write(slot_write),
    .slot_context(slot_context)
  );

endmodule
