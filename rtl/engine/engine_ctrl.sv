// Slice sequencing, context traffic and symbol timing

module engine_ctrl #(
  parameter int LANES = dfe_pkg::LANES_DEFAULT
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // slice commands
  input  logic        cmd_in_valid,
  input  logic [31:0] cmd_in_data,
  output logic        cmd_take,

  // symbol credits
  input  logic        sym_credit_in,

  // sample FIFO and windows
  input  logic        smp_arriving,
  input  logic        smp_arriving_next,
  input  logic [4:0]  fifo_count,
  input  logic [1:0]  head_next,
  output logic        win_advance,
  output logic        win_replace,
  output logic        win_flush,
  output logic        prefetch_pop,
  output logic        prefetch_direct,
  output logic        win_flip,

  // seed FIFO
  input  logic [2:0]  seed_count,
  output logic [1:0]  seed_pop,

  // lane timing
  output logic [2:0]  lane_group,
  output logic        lane_update,
  output logic [1:0]  lane_index,
  output logic        upd_active,
  output logic [2:0]  upd_group,
  output logic        acc_start,

  // late updates and decision loop
  output logic        late_update,
  output logic [1:0]  late_index,
  output logic [1:0]  partial_phase,
  output logic        partial_first,
  output logic        shift,
  output logic        z_load,
  output logic        e_load,
  output logic        sym_first,
  output logic        sym_last,
  output logic        error_turn,
  output logic [1:0]  pend_index,

  // run parameters
  output logic [3:0]  channel,
  output logic [1:0]  modulation,
  output logic [2:0]  mu_f,
  output logic [1:0]  mu_b,
  output logic [1:0]  kg,
  output logic [1:0]  kp,
  output logic [1:0]  ki,

  // banks
  output logic        bank_swap,
  output logic        bank_copy,
  output logic        bank_clear,
  output logic        new_first,
  output logic        new_seeded,
  output logic [1:0]  symbol_count,
  output logic        shadow_shift,
  output logic [1:0]  shadow_source,

  // context memory
  output logic        eng_req,
  output logic        eng_write,
  output logic [7:0]  eng_addr,
  input  logic        eng_rvalid,
  input  logic        mem_waiting,
  input  logic        slot_write,
  input  logic [3:0]  slot_context,

  output logic        idle
);

  localparam int P = dfe_pkg::p_of(LANES);
  localparam int W = dfe_pkg::w_of(LANES);
  localparam int S_MIN = dfe_pkg::smin_of(LANES);

  // Token offsets from the cycle in which a symbol's first tap group is read.
  localparam int ST_ACC = 3;
  localparam int ST_LATE = P + 3;
  localparam int ST_PARTIAL = P + 4;
  localparam int ST_ROTATE = P + 6;
  localparam int ST_SHIFT = P + 6;
  localparam int ST_Z = P + 9;
  localparam int ST_E = P + 10;
  localparam int ST_ERROR = P + 11;
  localparam int STAGES = P + 13;

  localparam logic [4:0] FIRST_FILL = 5'(dfe_pkg::NUM_TAPS_FF);
  localparam logic [4:0] RESUME_FILL = 5'(W - 2);
  localparam logic [4:0] SEED_WORDS = 5'((dfe_pkg::SEED_BEATS + 1) / 2);
  localparam logic [3:0] SYM_CREDITS = 4'(dfe_pkg::SYM_CREDITS);
  localparam logic [7:0] GAP_LIMIT = 8'(P + 36);

  // queued command
  logic        queue_valid;
  logic [31:0] queue;
  logic        q_cont;
  logic        q_first;
  logic        q_seed;
  logic [3:0]  q_context;
  logic [7:0]  q_count;

  // running slice
  logic [31:0] run_cmd;
  logic [7:0]  run_left;
  logic        run_open;
  logic        run_first;
  logic        run_replace;
  logic        burst_start;
  logic [3:0]  sym_credits;
  logic [1:0]  symbol_index;

  // token pipeline
  logic [STAGES-1:0]          st_valid;
  logic [STAGES-1:0]          st_flush;
  logic [ST_PARTIAL+3:0]      st_first;
  logic [STAGES-1:0][1:0]     st_index;
  logic [ST_E:0]              st_sym_first;
  logic [ST_E:0]              st_sym_last;
  logic                       lane_first;
  logic [1:0]                 lane_index_r;

  // windows, banks and SRAM traffic
  logic [4:0]  fill_count;
  logic [4:0]  fill_target;
  logic        live_valid;
  logic [3:0]  live_context;
  logic        dirty;
  logic        shadow_loaded;
  logic        loading;
  logic        load_seed;
  logic        read_started;
  logic [3:0]  load_context;
  logic [4:0]  word_count;
  logic        writeback_pending;
  logic [3:0]  writeback_context;
  logic        op_active;
  logic        op_write;
  logic [3:0]  op_word;
  logic [3:0]  op_context;
  logic        error_late;
  logic        seed_word;
  logic        queue_clk;
  logic        run_clk;

  // decisions of this cycle
  logic lanes_free;
  logic drained;
  logic swap_clear;
  logic need_pair;
  logic samples_ok;
  logic run_needs_samples;
  logic [8:0] run_samples;
  logic merge;
  logic restart;
  logic issue_real;
  logic issue_flush;
  logic keep;
  logic ctx_ready;
  logic fill_done;
  logic flip;
  logic shadow_free;
  logic start_load;
  logic idle_copy;
  logic start_write;
  logic start_read;
  logic last_token;

  assign q_cont = queue[dfe_pkg::CMD_CONT_BIT];
  assign q_first = queue[dfe_pkg::CMD_FIRST_BIT];
  assign q_seed = queue[dfe_pkg::CMD_SEED_BIT];
  assign q_context = queue[dfe_pkg::CMD_CONTEXT_LSB +: 4];
  assign q_count = {2'd0, queue[dfe_pkg::CMD_COUNT_LSB +: 6]};

  // run parameters
  assign channel = run_cmd[dfe_pkg::CMD_CHANNEL_LSB +: 4];
  assign modulation = run_cmd[dfe_pkg::CMD_MODULATION_LSB +: 2];
  assign mu_f = run_cmd[dfe_pkg::CMD_MU_F_LSB +: 3];
  assign mu_b = run_cmd[dfe_pkg::CMD_MU_B_LSB +: 2];
  assign kg = run_cmd[dfe_pkg::CMD_KG_LSB +: 2];
  assign kp = run_cmd[dfe_pkg::CMD_KP_LSB +: 2];
  assign ki = run_cmd[dfe_pkg::CMD_KI_LSB +: 2];

  // when a token may enter the lanes
  assign lanes_free = !(|st_valid[P-2:0]);
  assign drained = !(|st_valid);

  // A flush token's last action is its history shift, so the banks may change over while it
  // passes the later stages, where its slicer, error and symbol strobes are masked.
  assign swap_clear = !(|(st_valid & ~st_flush)) && !(|st_valid[ST_SHIFT:0]);
  assign need_pair = !run_first || run_replace;
  assign samples_ok = !need_pair || (fifo_count >= 5'd2);
  assign run_needs_samples = need_pair ? (run_left != 8'd0) : (run_left > 8'd1);
  assign run_samples = !run_needs_samples ? 9'd0 : need_pair ? {run_left, 1'b0} : {run_left - 8'd1, 1'b0};

  // A cont joins an open run; after the run's flush it restarts on the live bank.
  assign merge = queue_valid && q_cont && run_open;
  assign restart = queue_valid && q_cont && !run_open;
  assign issue_real = (run_left != 8'd0) && lanes_free && (sym_credits != 4'd0) && samples_ok;
  assign issue_flush = run_open && (run_left == 8'd0) && lanes_free && !merge;
  assign last_token = run_cmd[dfe_pkg::CMD_LAST_BIT] && (run_left == 8'd1) && !merge;

  // the next slice starts when its context and window are in and the old run has drained
  assign keep = !q_seed && live_valid && (live_context == q_context);
  assign ctx_ready = keep || shadow_loaded;
  assign fill_target = q_first ? FIRST_FILL : RESUME_FILL;
  assign fill_done = (fill_count == fill_target);
  assign flip = queue_valid && !q_cont && !run_open && swap_clear && ctx_ready && fill_done;
  assign cmd_take = flip || merge || restart;

  // window moves
  assign win_advance = issue_real && !run_first;
  assign win_replace = issue_real && run_first && run_replace;
  assign win_flush = issue_flush;
  assign win_flip = flip;
  assign prefetch_pop = queue_valid && !q_cont && !fill_done && !run_needs_samples && (fifo_count != 5'd0);

  // An arriving sample goes straight to the prefetch window once the FIFO holds every sample that
  // the running slice still takes, so the new window streams in while that slice runs.
  assign prefetch_direct = smp_arriving && queue_valid && !q_cont && !fill_done && ({4'd0, fifo_count} == run_samples);

  // bank moves
  assign bank_swap = flip && !keep;
  assign bank_clear = flip && keep && q_first;
  assign new_first = q_first;
  assign new_seeded = q_seed;
  assign symbol_count = symbol_index;

  // shadow traffic
  assign shadow_free = !shadow_loaded && !loading && !writeback_pending;
  assign start_load = queue_valid && !q_cont && !keep && shadow_free;
  assign idle_copy = !queue_valid && !cmd_in_valid && !run_open && drained && dirty && shadow_free;
  assign bank_copy = idle_copy;

  // An operation waits one cycle for a pending window access, which bounds its latency.
  assign start_write = writeback_pending && !op_active && !mem_waiting;
  assign start_read = loading && !load_seed && !read_started && !op_active && !mem_waiting;

  assign eng_req = op_active;
  assign eng_write = op_write;
  assign eng_addr = {op_context, op_word};

  // The shadow shifts down one word for each SRAM word read or written and each seed word.
  // Seed beats go in pairs; the last beat goes alone and five zero words follow.
  always_comb begin
    seed_word = 1'b0;
    seed_pop = 2'd0;
    if (loading && load_seed) begin
      if (word_count < SEED_WORDS - 5'd1) begin
        seed_word = (seed_count >= 3'd2);
        seed_pop = seed_word ? 2'd2 : 2'd0;
      end else if (word_count == SEED_WORDS - 5'd1) begin
        seed_word = (seed_count != 3'd0);
        seed_pop = seed_word ? 2'd1 : 2'd0;
      end else begin
        seed_word = 1'b1;
      end
    end
  end

  assign shadow_shift = eng_rvalid || seed_word || (op_active && op_write);
  assign shadow_source = eng_rvalid ? 2'd0 : ((word_count < SEED_WORDS) ? 2'd1 : 2'd2);

  // command queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= 1'b0;
    end else if (cmd_in_valid) begin
      queue_valid <= 1'b1;
    end else if (cmd_take) begin
      queue_valid <= 1'b0;
    end
  end

  clock_gate u_queue_gate (
    .clk(clk),
    .enable(cmd_in_valid),
    .test_mode(test_mode),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue <= cmd_in_data;
  end

  // running slice
  clock_gate u_run_gate (
    .clk(clk),
    .enable(flip || restart || merge),
    .test_mode(test_mode),
    .gated_clk(run_clk)
  );

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_cmd <= 32'd0;
    end else begin
      run_cmd <= queue;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_left <= 8'd0;
      run_open <= 1'b0;
      run_first <= 1'b0;
      run_replace <= 1'b0;
      burst_start <= 1'b0;
    end else if (flip || restart) begin
      run_left <= q_count;
      run_open <= 1'b1;
      run_first <= 1'b1;
      run_replace <= restart;
      burst_start <= flip && q_first;
    end else begin
      run_left <= run_left - {7'd0, issue_real} + (merge ? q_count : 8'd0);
      if (issue_real) begin
        run_first <= 1'b0;
        run_replace <= 1'b0;
        burst_start <= 1'b0;
      end
      if (issue_flush) begin
        run_open <= 1'b0;
      end
    end
  end

  // symbol credits and the bank's symbol index
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_credits <= SYM_CREDITS;
      symbol_index <= 2'd0;
    end else begin
      sym_credits <= sym_credits - {3'd0, issue_real} + {3'd0, sym_credit_in};
      if (bank_swap || bank_clear) begin
        symbol_index <= 2'd0;
      end else if (issue_real) begin
        symbol_index <= symbol_index + 2'd1;
      end
    end
  end

  // token pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_valid <= '0;
    end else begin
      st_valid <= {st_valid[STAGES-2:0], issue_real || issue_flush};
    end
  end

  always_ff @(posedge clk) begin
    st_flush <= {st_flush[STAGES-2:0], issue_flush};
    st_first <= {st_first[ST_PARTIAL+2:0], issue_real && run_first};
    st_index <= {st_index[STAGES-2:0], symbol_index};
    st_sym_first <= {st_sym_first[ST_E-1:0], burst_start};
    st_sym_last <= {st_sym_last[ST_E-1:0], last_token};
  end

  // lane group counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_group <= 3'(P - 1);
      upd_group <= 3'(P - 1);
      lane_first <= 1'b0;
      lane_index_r <= 2'd0;
    end else begin
      if (issue_real || issue_flush) begin
        lane_group <= 3'd0;
        lane_first <= issue_real && run_first;
        lane_index_r <= symbol_index;
      end else if (lane_group != 3'(P - 1)) begin
        lane_group <= lane_group + 3'd1;
      end
      upd_group <= lane_group;
    end
  end

  // stage strobes
  assign lane_update = (|st_valid[P-1:0]) && !lane_first;
  assign lane_index = lane_index_r;
  assign upd_active = |st_valid[P:1];
  assign acc_start = st_valid[ST_ACC];
  assign late_update = st_valid[ST_LATE] && !st_first[ST_LATE];
  assign late_index = st_index[ST_LATE];
  assign shift = st_valid[ST_SHIFT] && !st_first[ST_SHIFT];
  assign z_load = st_valid[ST_Z] && !st_flush[ST_Z];
  assign e_load = st_valid[ST_E] && !st_flush[ST_E];
  assign sym_first = st_sym_first[ST_E];
  assign sym_last = st_sym_last[ST_E];

  // The older feedback taps are summed two a cycle over offsets P+4 to P+7.
  always_comb begin
    partial_phase = 2'd3;
    partial_first = st_first[ST_PARTIAL + 3];
    for (int phase = 0; phase < 3; phase++) begin
      if (st_valid[ST_PARTIAL + phase]) begin
        partial_phase = 2'(phase);
        partial_first = st_first[ST_PARTIAL + phase];
      end
    end
  end

  // The error shares the rotation's multiplier. When a rotation holds it, which needs two tokens
  // 5 cycles apart, the error waits one cycle; that same gap gives its update a cycle more.
  assign error_turn = (st_valid[ST_ERROR] && !st_flush[ST_ERROR] && !st_valid[ST_ROTATE]) || error_late;
  assign pend_index = error_late ? st_index[ST_ERROR + 1] : st_index[ST_ERROR];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_late <= 1'b0;
    end else begin
      error_late <= st_valid[ST_ERROR] && !st_flush[ST_ERROR] && st_valid[ST_ROTATE];
    end
  end

  // prefetch window fill
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count <= 5'd0;
    end else if (flip) begin
      fill_count <= 5'd0;
    end else if (prefetch_pop || prefetch_direct) begin
      fill_count <= fill_count + 5'd1;
    end
  end

  // live bank, dirty mark and shadow state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_valid <= 1'b0;
      live_context <= 4'd0;
      dirty <= 1'b0;
      shadow_loaded <= 1'b0;
      loading <= 1'b0;
      load_seed <= 1'b0;
      load_context <= 4'd0;
      read_started <= 1'b0;
      word_count <= 5'd0;
      writeback_pending <= 1'b0;
      writeback_context <= 4'd0;
    end else begin
      if (bank_swap) begin
        live_valid <= 1'b1;
        live_context <= q_context;
        shadow_loaded <= 1'b0;
        writeback_pending <= dirty;
        writeback_context <= live_context;
        dirty <= 1'b0;
      end else if (idle_copy) begin
        writeback_pending <= 1'b1;
        writeback_context <= live_context;
        dirty <= 1'b0;
      end else begin
        if (issue_real) begin
          dirty <= 1'b1;
        end
        if (slot_write && (slot_context == live_context)) begin
          live_valid <= 1'b0;
        end
        if (op_active && op_write && (op_word == 4'd15)) begin
          writeback_pending <= 1'b0;
        end
      end

      // load the shadow from the SRAM or the seed stream
      if (start_load) begin
        loading <= 1'b1;
        load_seed <= q_seed;
        load_context <= q_context;
        word_count <= 5'd0;
      end else if (start_read) begin
        read_started <= 1'b1;
      end else if (eng_rvalid || seed_word) begin
        word_count <= word_count + 5'd1;
        if (word_count == 5'd15) begin
          loading <= 1'b0;
          read_started <= 1'b0;
          shadow_loaded <= 1'b1;
        end
      end
    end
  end

  // SRAM operations of 16 words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_active <= 1'b0;
      op_write <= 1'b0;
      op_word <= 4'd0;
      op_context <= 4'd0;
    end else if (start_write || start_read) begin
      op_active <= 1'b1;
      op_write <= start_write;
      op_word <= 4'd0;
      op_context <= start_write ? writeback_context : load_context;
    end else if (op_active) begin
      op_word <= op_word + 4'd1;
      if (op_word == 4'd15) begin
        op_active <= 1'b0;
      end
    end
  end

  // engine idle
  assign idle = !queue_valid && !cmd_in_valid && !run_open && drained && !dirty && !shadow_loaded
                && !loading && !writeback_pending && !op_active;

  // ---- checks ----

`ifndef SYNTHESIS
  // Checks start once the reset has acted, because the state before it is undefined. Only
  // simulation reads the flag, so its start value comes from the declaration.
  /* verilator lint_off PROCASSINIT */
  bit reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // sender keeps to its credits
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) cmd_in_valid |-> !queue_valid)
    else $error("command queue overflow");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) sym_credit_in |-> (sym_credits < SYM_CREDITS))
    else $error("symbol credit returned beyond the initial count");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) merge |-> (run_left <= 8'd192))
    else $error("merged run too long");

  // samples follow the slice boundaries that smp_next marks
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (prefetch_pop && (fill_count == 5'd0)) |-> head_next[0])
    else $error("prefetch window does not start on a first sample");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (prefetch_pop && (fill_count != 5'd0)) |-> !head_next[0])
    else $error("slice boundary inside a prefetch window");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (win_advance || win_replace) |-> (head_next == 2'b00))
    else $error("slice boundary inside a running slice");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (prefetch_direct && (fill_count == 5'd0)) |-> smp_arriving_next)
    else $error("direct prefetch window does not start on a first sample");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (prefetch_direct && (fill_count != 5'd0)) |-> !smp_arriving_next)
    else $error("slice boundary inside a direct prefetch window");
`endif

  // Each decision d(n) loaded for a successor in the same run reaches z(n+1) within 4 cycles.
  logic [2:0] loop_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_wait <= 3'd0;
    end else if (st_valid[ST_SHIFT] && !st_first[ST_SHIFT] && !st_flush[ST_SHIFT]) begin
      loop_wait <= 3'd1;
    end else if (z_load) begin
      loop_wait <= 3'd0;
    end else if (loop_wait != 3'd0) begin
      loop_wait <= loop_wait + 3'd1;
    end
  end

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (loop_wait == 3'd4) |-> z_load)
    else $error("decision loop longer than 4 cycles");
`endif

  // Burst-to-burst gap. Between the last slicer input of the running slice and the first of
  // the next, at most P + 36 cycles pass (36 idle slicer cycles beyond the symbol period)
  // whenever all of these hold:
  //  - the next slice's command entered the queue before the running slice's first symbol
  //    entered the slicer,
  //  - the running slice (with its cont extensions) issued at least S_MIN symbols,
  //  - from the running slice's start to the next slice's first symbol, the prefetch never
  //    waited on an empty sample FIFO or an empty seed FIFO, and no symbol waited for a credit.
  logic [7:0] since_z;
  logic       entered;
  logic       queued_early;
  logic [7:0] run_symbols;
  logic       starved;
  logic       gap_pending;
  logic       gap_armed;
  logic       starve_now;

  assign starve_now = (queue_valid && !q_cont && !fill_done && !run_needs_samples && (fifo_count == 5'd0) && !prefetch_direct)
                      || (loading && load_seed && (word_count < SEED_WORDS) && !seed_word)
                      || ((run_left != 8'd0) && lanes_free && samples_ok && (sym_credits == 4'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_z <= 8'hff;
      entered <= 1'b0;
      queued_early <= 1'b0;
      run_symbols <= 8'd0;
      starved <= 1'b1;
      gap_pending <= 1'b0;
      gap_armed <= 1'b0;
    end else begin
      if (z_load) begin
        since_z <= 8'd1;
      end else if (since_z != 8'hff) begin
        since_z <= since_z + 8'd1;
      end
      if (cmd_in_valid) begin
        queued_early <= !entered;
      end
      if (flip) begin
        entered <= 1'b0;
        run_symbols <= 8'd0;
        starved <= starve_now;
        gap_pending <= 1'b1;
        gap_armed <= queued_early && (run_symbols >= 8'(S_MIN)) && !starved && !starve_now;
      end else begin
        if (z_load) begin
          entered <= 1'b1;
          gap_pending <= 1'b0;
        end
        if (issue_real && (run_symbols != 8'hff)) begin
          run_symbols <= run_symbols + 8'd1;
        end
        if (starve_now) begin
          starved <= 1'b1;
          gap_armed <= gap_armed && !gap_pending;
        end
      end
    end
  end

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (z_load && gap_pending && gap_armed) |-> (since_z <= GAP_LIMIT))
    else $error("burst-to-burst gap above 36 idle slicer cycles");
`endif

endmodule
