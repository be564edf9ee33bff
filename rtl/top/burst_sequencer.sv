// Burst sequencer

module burst_sequencer
  import dfe_pkg::*;
(
  input  logic                               clk_core,
  input  logic                               rst_n,
  input  logic                               rst_core_async_n,
  input  logic                               rst_fe_async_n,
  input  logic                               test_mode,
  output logic [NUM_BUFFERS-1:0]             core_run,

  // descriptors
  input  logic                               dsc_valid,
  input  logic [63:0]                        dsc_data,
  output logic                               dsc_ready,

  // burst buffer read ports
  output logic [NUM_BUFFERS-1:0]             buf_read_valid,
  output logic [NUM_BUFFERS-1:0][7:0]        buf_read_addr,
  input  logic [NUM_BUFFERS-1:0][31:0]       buf_read_data,
  input  logic [NUM_CHANNELS-1:0][7:0]       write_ptr,
  output logic [NUM_CHANNELS-1:0][7:0]       release_ptr,

  // engines
  output logic [NUM_ENGINES-1:0]             cmd_valid,
  output logic [NUM_ENGINES-1:0][31:0]       cmd_data,
  input  logic [NUM_ENGINES-1:0]             cmd_credit,
  output logic [NUM_ENGINES-1:0]             smp_valid,
  output logic [NUM_ENGINES-1:0]             smp_next,
  output logic [NUM_ENGINES-1:0][19:0]       smp_data,
  input  logic [NUM_ENGINES-1:0]             smp_credit,
  input  logic [NUM_ENGINES-1:0]             engine_enable,
  output logic [NUM_ENGINES-1:0]             engine_quiet,

  // ingress estimator
  input  logic                               idle_take,
  input  logic [3:0]                         idle_take_channel,
  output logic                               idle_valid,
  output logic                               idle_gap,
  output logic [19:0]                        idle_data,
  input  logic [NUM_ENGINES-1:0]             seed_free,
  input  logic [NUM_ENGINES-1:0]             seed_ready,
  output logic                               seed_req,
  output logic [1:0]                         seed_req_engine,
  output logic [3:0]                         seed_req_channel,
  output logic                               seed_go,
  output logic [1:0]                         seed_go_engine,
  output logic                               seed_drop,
  output logic [1:0]                         seed_drop_engine,

  // register bank
  output logic                               ev_accepted,
  output logic                               ev_rej_malformed,
  output logic                               ev_rej_short,
  output logic                               ev_rej_busy,
  output logic                               ev_rej_late,
  output logic                               ev_rej_overlap,
  output logic                               ev_rej_full,
  output logic [4:0]                         ev_aborted,
  output logic                               ev_drop_valid,
  output logic [3:0]                         ev_drop_channel,
  output logic [15:0]                        ev_drop_count,
  output logic [NUM_CHANNELS-1:0][15:0]      position,
  output logic [NUM_CHANNELS-1:0]            position_known,
  input  logic                               buf_req,
  input  logic [2:0]                         buf_sel,
  input  logic [7:0]                         buf_addr,
  output logic                               buf_done,
  output logic [31:0]                        buf_rdata
);

  // sizes at the engine's default lane count
  localparam int S_MIN = smin_of(LANES_DEFAULT);
  localparam int KEEP = keep_of(LANES_DEFAULT);
  localparam int WINDOW_EXTRA = NUM_TAPS_FF - 2;
  localparam int S_LONG = S_MAX + S_MIN - 1;
  localparam int S_TAIL = 4 * S_MIN;

  typedef struct packed {
    logic [3:0]  context_id;
    logic [1:0]  modulation;
    logic [11:0] length;
    logic [15:0] start;
    logic        seed;
    logic [10:0] steps;
    logic        unknown;
  } burst_t;

  typedef struct packed {
    logic       valid;
    logic       zero;
    logic       next;
    logic [1:0] member;
    logic [7:0] ptr;
    logic [7:0] end_ptr;
  } stream_entry_t;

  typedef struct packed {
    logic       valid;
    logic       zero;
    logic       next;
    logic [1:0] member;
    logic [7:0] ptr;
  } stream_tag_t;

  typedef struct packed {
    logic        valid;
    logic [1:0]  member;
  } stream_marker_t;

  typedef enum logic [1:0] {
    READ_NONE,
    READ_IDLE,
    READ_REGISTER
  } read_kind_t;

  typedef struct packed {
    read_kind_t kind;
    logic       sub;
  } port_tag_t;

  function automatic logic [2:0] pick_after(input logic [3:0] request, input logic [1:0] last);
    logic [2:0] result;
    result = 3'b000;
    for (int step = 4; step >= 1; step--) begin
      logic [1:0] index;
      index = last + 2'(step);
      if (request[index]) begin
        result = {1'b1, index};
      end
    end
    return result;
  endfunction

  //--------------------------------------------------------------------------
  // Reset crossing
  //--------------------------------------------------------------------------

  logic core_alive;
  logic core_alive_delay1;
  logic core_alive_delay2;
  logic fe_alive;
  logic run;
  logic [NUM_ENGINES-1:0] run_copy;
  logic run_before;
  logic flush;

  // Synchronize both resets into clk_core. The own reset is delayed by three
  // more stages so that the front end always sees this side's reset before
  // the release pointers are cleared.
  sync_bit u_core_alive_sync (
    .clk(clk_core),
    .rst_n(1'b1),
    .d(rst_core_async_n),
    .q(core_alive)
  );

  sync_bit u_fe_alive_sync (
    .clk(clk_core),
    .rst_n(1'b1),
    .d(rst_fe_async_n),
    .q(fe_alive)
  );

  // Keep copies of the run flop for the buffers and for each engine's
  // channels, because it reaches nearly every register of the unit
  always_ff @(posedge clk_core) begin
    core_alive_delay1 <= core_alive;
    core_alive_delay2 <= core_alive_delay1;
    run <= core_alive_delay2 && fe_alive;
    run_copy <= {NUM_ENGINES{core_alive_delay2 && fe_alive}};
    core_run <= {NUM_BUFFERS{core_alive_delay2 && fe_alive}};
  end

  // Flush the accepted bursts once, when the buffers stop
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      run_before <= 1'b0;
    end else begin
      run_before <= run;
    end
  end

  assign flush = run_before && !run;

  //--------------------------------------------------------------------------
  // State
  //--------------------------------------------------------------------------

  // per channel
  burst_t [NUM_CHANNELS-1:0][1:0]  slot;
  logic   [NUM_CHANNELS-1:0]       head_sel;
  logic   [NUM_CHANNELS-1:0][1:0]  slot_valid;
  logic   [NUM_CHANNELS-1:0]       head_seed;
  logic   [NUM_CHANNELS-1:0]       head_unknown;
  logic   [NUM_CHANNELS-1:0]       head_free;
  logic   [NUM_CHANNELS-1:0][1:0]  queue_valid;
  logic   [NUM_CHANNELS-1:0]       head_open;
  logic   [NUM_CHANNELS-1:0]       head_commanded;
  logic   [NUM_CHANNELS-1:0][11:0] head_remaining;
  logic   [NUM_CHANNELS-1:0][7:0]  commit_ptr;
  logic   [NUM_CHANNELS-1:0][7:0]  frontier;
  logic   [NUM_CHANNELS-1:0][15:0] pos;
  logic   [NUM_CHANNELS-1:0]       known;
  logic   [NUM_CHANNELS-1:0]       inflight;
  logic   [NUM_CHANNELS-1:0]       settle;
  logic   [NUM_CHANNELS-1:0][15:0] last_end;
  logic   [NUM_CHANNELS-1:0]       last_end_valid;
  logic   [NUM_CHANNELS-1:0]       drop_pending;
  logic   [NUM_CHANNELS-1:0][15:0] drop_base;
  logic   [NUM_CHANNELS-1:0][1:0]  start_dropped;
  logic   [NUM_CHANNELS-1:0]       end_dropped;
  logic   [NUM_CHANNELS-1:0]       push_slot;
  logic   [NUM_CHANNELS-1:0]       before_start;
  logic   [NUM_CHANNELS-1:0]       at_start;
  logic   [NUM_CHANNELS-1:0]       past_start;
  logic   [NUM_CHANNELS-1:0]       lag_over;
  logic   [NUM_CHANNELS-1:0]       has_words;
  logic   [NUM_CHANNELS-1:0]       end_passed;
  logic   [NUM_CHANNELS-1:0]       plan_ready;
  logic   [NUM_CHANNELS-1:0][5:0]  plan_count;
  logic   [NUM_CHANNELS-1:0]       plan_last;

  // per engine
  stream_entry_t  [NUM_ENGINES-1:0][1:0] entries;
  stream_tag_t    [NUM_ENGINES-1:0][2:0] stream_tags;
  stream_marker_t [NUM_ENGINES-1:0]      stream_marker;
  logic [NUM_ENGINES-1:0][4:0]           smp_used;
  logic [NUM_ENGINES-1:0]                cmd_outstanding;
  logic [NUM_ENGINES-1:0][1:0]           last_served;
  logic [NUM_ENGINES-1:0][3:0]           owed;
  logic [3:0]                            owed_mask;
  logic                                  owed_first;
  logic [NUM_ENGINES-1:0]                cont_ok;
  logic [NUM_ENGINES-1:0][1:0]           cont_member;
  logic [NUM_ENGINES-1:0][5:0]           slice_total;
  logic [NUM_CHANNELS-1:0]               seed_wait;
  logic [NUM_ENGINES-1:0][5:0]           seed_older;
  logic [NUM_ENGINES-1:0]                owner_valid;
  logic [NUM_ENGINES-1:0][1:0]           owner_member;
  logic [NUM_ENGINES-1:0]                drop_due;

  // per port
  port_tag_t   [NUM_BUFFERS-1:0][2:0] port_tags;

  // intake
  logic        intake_valid;
  logic [63:0] intake_data;
  logic        verdict_valid;
  logic        verdict_accept;
  logic        verdict_malformed;
  logic        verdict_short;
  logic        verdict_busy;
  logic        verdict_late;
  logic        verdict_overlap;
  logic        verdict_full;
  logic        verdict_unknown;

  // register reads
  logic        reg_pending;
  logic [2:0]  reg_sel;
  logic [7:0]  reg_addr;

  // service pointer, aborts, seeds, idle forwarding
  logic [3:0]  service;
  logic [3:0]  discard_channel;
  logic [6:0]  abort_new;
  logic [6:0]  abort_pending;
  logic [1:0]  seed_rotate;
  logic        forward_last_valid;
  logic [3:0]  forward_last_channel;
  logic [NUM_CHANNELS-1:0] forward_follow;

  // per-channel events of this cycle
  logic [NUM_CHANNELS-1:0]       ev_push;
  logic [NUM_CHANNELS-1:0]       open_ready;
  logic [NUM_CHANNELS-1:0]       ev_open;
  logic [NUM_CHANNELS-1:0]       ev_discard;
  logic [NUM_CHANNELS-1:0]       ev_issue;
  logic [NUM_CHANNELS-1:0]       ev_pop;
  logic [NUM_CHANNELS-1:0]       ev_idle_return;
  logic [NUM_CHANNELS-1:0]       ev_abort;
  logic [NUM_CHANNELS-1:0]       drop_new;
  logic [NUM_CHANNELS-1:0]       idle_issue;
  logic [NUM_CHANNELS-1:0]       read_step;
  logic [NUM_CHANNELS-1:0]       marker_return;
  logic [NUM_CHANNELS-1:0]       stream_owned;

  //--------------------------------------------------------------------------
  // Stream ownership of each channel's read pointer
  //--------------------------------------------------------------------------

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      logic [1:0] member;
      member = 2'(c % 4);
      stream_owned[c] = stream_marker[c / 4].valid && (stream_marker[c / 4].member == member);
      for (int j = 0; j < 2; j++) begin
        if (entries[c / 4][j].valid && !entries[c / 4][j].zero && (entries[c / 4][j].member == member)) begin
          stream_owned[c] = 1'b1;
        end
      end
      for (int i = 0; i < 3; i++) begin
        if (stream_tags[c / 4][i].valid && !stream_tags[c / 4][i].zero && (stream_tags[c / 4][i].member == member)) begin
          stream_owned[c] = 1'b1;
        end
      end
    end
  end

  //--------------------------------------------------------------------------
  // Descriptor intake
  //--------------------------------------------------------------------------

  logic        capture;
  logic        intake_clk;
  logic [3:0]  intake_channel;
  logic [1:0]  intake_engine;
  logic [1:0]  intake_member;
  burst_t      intake_burst;
  logic        evaluate;
  logic        commit_accept;
  logic        check_malformed;
  logic        check_short;
  logic        check_busy;
  logic        check_late;
  logic        check_overlap;
  logic        check_full;

  assign capture = dsc_valid && dsc_ready;
  assign intake_channel = intake_data[DSC_CHANNEL_LSB +: 4];
  assign intake_engine = intake_channel[3:2];
  assign intake_member = intake_channel[1:0];

  always_comb begin
    intake_burst.context_id = intake_data[DSC_CONTEXT_LSB +: 4];
    intake_burst.modulation = intake_data[DSC_MODULATION_LSB +: 2];
    intake_burst.length = intake_data[DSC_LENGTH_LSB +: 12];
    intake_burst.start = intake_data[DSC_START_LSB +: 16];
    intake_burst.seed = intake_data[DSC_SEED_BIT];
    intake_burst.steps = intake_data[DSC_MU_F_LSB +: 11];
    intake_burst.unknown = verdict_unknown;
  end

  // Evaluate once the channel's position is settled, on the channel's turn,
  // when its engine's turn selection holds the channel's position and end.
  // A drop that is being reported still has to mark the end that it passed.
  assign evaluate = intake_valid && !verdict_valid && run && !inflight[intake_channel] && !settle[intake_channel]
                 && !drop_pending[intake_channel] && (intake_member == turn);

  always_comb begin
    check_malformed = (intake_burst.modulation == 2'd3)
                   || (intake_data[63:DSC_RESERVED_LSB] != '0)
                   || ({4'd0, intake_data[DSC_PREAMBLE_LSB +: 8]} > intake_burst.length);
    check_short = (intake_burst.length < 12'(S_MIN));

    check_busy = 1'b0;
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 2; j++) begin
        if ((2'(k) != intake_member)
            && slot_valid[{intake_engine, 2'(k)}][j]
            && (slot[{intake_engine, 2'(k)}][j].context_id == intake_burst.context_id)) begin
          check_busy = 1'b1;
        end
      end
    end

    check_late = (queue_valid[intake_channel] == 2'b00) && known[intake_channel]
              && ($signed(intake_burst.start - turn_pos[intake_engine]) < 16'sd0);
    check_overlap = last_end_valid[intake_channel] && !end_dropped[intake_channel]
                 && ($signed(intake_burst.start - turn_last_end[intake_engine]) < 16'sd0);
    check_full = queue_valid[intake_channel][1];
  end

  clock_gate u_intake_gate (
    .clk(clk_core),
    .enable(capture),
    .test_mode(test_mode),
    .gated_clk(intake_clk)
  );

  always_ff @(posedge intake_clk) begin
    intake_data <= dsc_data;
  end

  // Lower dsc_ready at the edge after fe_alive falls, a cycle ahead of run.
  // It is never cleared by rst_fe_n itself, because the MAC and the intake
  // both sample it while clk_core runs.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      dsc_ready <= 1'b0;
    end else begin
      dsc_ready <= run && fe_alive && !capture && (!intake_valid || verdict_valid);
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      intake_valid <= 1'b0;
      verdict_valid <= 1'b0;
      verdict_accept <= 1'b0;
      verdict_malformed <= 1'b0;
      verdict_short <= 1'b0;
      verdict_busy <= 1'b0;
      verdict_late <= 1'b0;
      verdict_overlap <= 1'b0;
      verdict_full <= 1'b0;
      verdict_unknown <= 1'b0;
    end else begin
      if (capture) begin
        intake_valid <= 1'b1;
      end else if (verdict_valid) begin
        intake_valid <= 1'b0;
      end

      // Rank the outcomes in the order of the descriptor rules
      verdict_valid <= evaluate;
      if (evaluate) begin
        verdict_malformed <= check_malformed;
        verdict_short <= !check_malformed && check_short;
        verdict_busy <= !check_malformed && !check_short && check_busy;
        verdict_late <= !check_malformed && !check_short && !check_busy && check_late;
        verdict_overlap <= !check_malformed && !check_short && !check_busy && !check_late && check_overlap;
        verdict_full <= !check_malformed && !check_short && !check_busy && !check_late && !check_overlap && check_full;
        verdict_accept <= !check_malformed && !check_short && !check_busy && !check_late && !check_overlap && !check_full;
        verdict_unknown <= !known[intake_channel];
      end
    end
  end

  assign commit_accept = verdict_valid && verdict_accept;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      ev_accepted <= 1'b0;
      ev_rej_malformed <= 1'b0;
      ev_rej_short <= 1'b0;
      ev_rej_busy <= 1'b0;
      ev_rej_overlap <= 1'b0;
      ev_rej_full <= 1'b0;
    end else begin
      ev_accepted <= commit_accept;
      ev_rej_malformed <= verdict_valid && verdict_malformed;
      ev_rej_short <= verdict_valid && verdict_short;
      ev_rej_busy <= verdict_valid && verdict_busy;
      ev_rej_overlap <= verdict_valid && verdict_overlap;
      ev_rej_full <= verdict_valid && verdict_full;
    end
  end

  //--------------------------------------------------------------------------
  // Per-channel conditions and slice plans
  //--------------------------------------------------------------------------

  // Each engine evaluates one of its four channels a cycle and registers the
  // results for use in the next cycle, unless an event has made them stale.
  // Slice plans are kept for each channel until such an event.
  logic [1:0]                  turn;
  logic [NUM_ENGINES-1:0][1:0] turn_copy;
  logic [1:0]                  issue_turn;
  logic [1:0]                  prev_turn;
  logic [NUM_ENGINES-1:0][15:0] turn_pos;
  logic [NUM_ENGINES-1:0][15:0] turn_last_end;
  logic [NUM_ENGINES-1:0]      result_valid;
  logic [NUM_ENGINES-1:0]      result_before_start;
  logic [NUM_ENGINES-1:0]      result_at_start;
  logic [NUM_ENGINES-1:0]      result_past_start;
  logic [NUM_ENGINES-1:0]      result_lag_over;
  logic [NUM_ENGINES-1:0]      result_has_words;
  logic [NUM_ENGINES-1:0]      result_end_passed;
  logic [NUM_CHANNELS-1:0]     touch_plan;
  logic [NUM_CHANNELS-1:0]     touch_flags;
  logic [NUM_ENGINES-1:0]      turn_before_start;
  logic [NUM_ENGINES-1:0]      turn_at_start;
  logic [NUM_ENGINES-1:0]      turn_past_start;
  logic [NUM_ENGINES-1:0]      turn_lag_over;
  logic [NUM_ENGINES-1:0]      turn_has_words;
  logic [NUM_ENGINES-1:0]      turn_end_passed;
  logic [NUM_ENGINES-1:0]      turn_plan_ready;
  logic [NUM_ENGINES-1:0][5:0] turn_plan_count;
  logic [NUM_ENGINES-1:0]      turn_plan_last;

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      touch_plan[c] = !run_copy[c / 4] || ev_pop[c] || ev_open[c] || ev_issue[c] || ev_abort[c];
      touch_flags[c] = !run_copy[c / 4] || ev_push[c] || ev_pop[c] || ev_open[c] || ev_idle_return[c] || ev_abort[c]
                    || idle_issue[c] || read_step[c];
    end
  end

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      logic [3:0]  c;
      logic [15:0] to_start;
      logic [7:0]  unread;
      logic [7:0]  avail;
      logic [6:0]  fit;
      logic [11:0] remaining;
      logic [11:0] tail_limit;
      logic [6:0]  slice;
      logic        take_all;
      c = {2'(e), turn_copy[e]};

      // Position against the head burst, the lag and the last burst's end
      turn_pos[e] = pos[c];
      turn_last_end[e] = last_end[c];
      to_start = slot[c][head_sel[c]].start - pos[c];
      unread = write_ptr[c] - frontier[c];
      turn_before_start[e] = known[c] && !to_start[15] && (to_start != 16'd0);
      turn_at_start[e] = known[c] && (to_start == 16'd0);
      turn_past_start[e] = known[c] && to_start[15];
      turn_lag_over[e] = (unread > 8'(IDLE_LAG));
      turn_has_words[e] = (unread != 8'd0);
      turn_end_passed[e] = known[c] && ($signed(pos[c] - last_end[c]) >= 16'sd0);

      // Plan the next slice from the samples already present
      avail = write_ptr[c] - commit_ptr[c];
      if (head_commanded[c]) begin
        fit = avail[7:1];
      end else if (avail >= 8'(WINDOW_EXTRA)) begin
        fit = 7'((avail - 8'(WINDOW_EXTRA)) >> 1);
      end else begin
        fit = 7'd0;
      end
      remaining = head_remaining[c];
      tail_limit = remaining - 12'(S_MIN);
      take_all = (remaining <= 12'(S_LONG)) && ({5'd0, fit} >= remaining);
      slice = fit;
      if (slice > 7'(S_MAX)) begin
        slice = 7'(S_MAX);
      end
      if ({5'd0, slice} > tail_limit) begin
        slice = tail_limit[6:0];
      end
      turn_plan_ready[e] = queue_valid[c][0] && head_open[c] && (take_all || (slice >= 7'(S_MIN)));
      turn_plan_count[e] = take_all ? remaining[5:0] : slice[5:0];
      turn_plan_last[e] = take_all;

    end
  end

  // The turn counter is the low half of the service counter. Each engine's
  // selection and the issuer have copies of it, because it selects wide words.
  assign turn = service[1:0];

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      turn_copy <= '0;
      issue_turn <= '0;
    end else begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        turn_copy[e] <= turn_copy[e] + 2'd1;
      end
      issue_turn <= issue_turn + 2'd1;
    end
  end
  assign prev_turn = turn - 2'd1;
  assign discard_channel = {service[3:2], prev_turn};

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= '0;
      result_before_start <= '0;
      result_at_start <= '0;
      result_past_start <= '0;
      result_lag_over <= '0;
      result_has_words <= '0;
      result_end_passed <= '0;
    end else begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        result_valid[e] <= !touch_flags[{2'(e), turn_copy[e]}];
        result_before_start[e] <= turn_before_start[e];
        result_at_start[e] <= turn_at_start[e];
        result_past_start[e] <= turn_past_start[e];
        result_lag_over[e] <= turn_lag_over[e];
        result_has_words[e] <= turn_has_words[e];
        result_end_passed[e] <= turn_end_passed[e];
      end
    end
  end

  // A start or end that a drop passed counts as passed whatever the
  // difference says, because a jump of 32,768 or more reverses its sign
  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      logic fresh;
      logic head_dropped;
      fresh = result_valid[c / 4] && (2'(c % 4) == prev_turn);
      head_dropped = start_dropped[c][head_sel[c]];
      before_start[c] = fresh && result_before_start[c / 4] && !head_dropped;
      at_start[c] = fresh && result_at_start[c / 4] && !head_dropped;
      past_start[c] = fresh && (result_past_start[c / 4] || head_dropped);
      lag_over[c] = fresh && result_lag_over[c / 4];
      has_words[c] = fresh && result_has_words[c / 4];
      end_passed[c] = fresh && (result_end_passed[c / 4] || end_dropped[c]);
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      plan_ready <= '0;
    end else begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        if (touch_plan[c]) begin
          plan_ready[c] <= 1'b0;
        end else if (2'(c % 4) == turn_copy[c / 4]) begin
          plan_ready[c] <= turn_plan_ready[c / 4];
        end
      end
    end
  end

  // Keep each channel's slice size in clock-gated flops, loaded on its turn
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_plan
    logic       plan_clk;
    logic [5:0] size;
    logic       whole;

    clock_gate u_plan_gate (
      .clk(clk_core),
      .enable(!touch_plan[c] && (2'(c % 4) == turn_copy[c / 4])),
      .test_mode(test_mode),
      .gated_clk(plan_clk)
    );

    always_ff @(posedge plan_clk or negedge rst_n) begin
      if (!rst_n) begin
        size <= '0;
        whole <= 1'b0;
      end else begin
        size <= turn_plan_count[c / 4];
        whole <= turn_plan_last[c / 4];
      end
    end

    assign plan_count[c] = size;
    assign plan_last[c] = whole;
  end

  //--------------------------------------------------------------------------
  // Slice scheduling and streams
  //--------------------------------------------------------------------------

  stream_entry_t [NUM_ENGINES-1:0][1:0] entries_stepped;
  logic [NUM_ENGINES-1:0]               stream_go;
  logic [NUM_ENGINES-1:0]               kill_valid;
  logic [NUM_ENGINES-1:0][1:0]          kill_member;
  logic [NUM_ENGINES-1:0]               fire_engine;
  logic [3:0]                           candidate;
  logic                                 chosen_owed;
  logic                                 chosen_valid;
  logic [1:0]                           chosen_member;
  logic [3:0]                           chosen;
  logic                                 chosen_first;
  logic                                 chosen_seeded;
  logic                                 chosen_cont;
  logic                                 chosen_last;
  logic [5:0]                           chosen_count;
  logic                                 merge_ok;
  logic                                 fire;
  logic [7:0]                           issue_commit_ptr;
  logic [11:0]                          issue_remaining;
  stream_entry_t                        entry_new;
  logic [31:0]                          command;
  logic                                 issued_valid;
  logic [3:0]                           issued_channel;
  logic                                 issued_last;
  logic [7:0]                           issued_commit_ptr;
  logic [11:0]                          issued_remaining;

  // Step each engine's head stream entry when a sample credit is free
  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      stream_go[e] = entries[e][0].valid && (smp_used[e] != 5'(SMP_CREDITS));
      entries_stepped[e] = entries[e];
      if (stream_go[e]) begin
        if (entries[e][0].ptr + 8'd1 == entries[e][0].end_ptr) begin
          entries_stepped[e][0] = entries[e][1];
          entries_stepped[e][1] = '0;
        end else begin
          entries_stepped[e][0].ptr = entries[e][0].ptr + 8'd1;
          entries_stepped[e][0].next = 1'b0;
        end
      end
    end
  end

  // Kill the streams of an aborted channel, or of all on a flush
  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      kill_valid[e] = stream_marker[e].valid && run_copy[e];
      kill_member[e] = stream_marker[e].member;
    end
  end

  // One issuer serves the engines in turn, the engine of the turn counter in
  // each cycle, so a command waits at most three cycles for it
  always_comb begin
    logic [1:0] e;
    logic       tail_index;
    logic       room;
    logic [5:0] cap;
    logic [5:0] cont_limit;
    logic [5:0] cont_count;
    logic [2:0] pick;
    logic       cont_fits;
    logic       whole_rest;
    logic       tail_valid;
    logic       tail_zero;
    logic [1:0] tail_member;

    e = issue_turn;
    for (int k = 0; k < 4; k++) begin
      logic [3:0] c;
      logic       needs_seed;
      logic       seed_ok;
      c = {e, 2'(k)};
      needs_seed = !head_commanded[c] && head_seed[c];
      seed_ok = !needs_seed || (owner_valid[e] && (owner_member[e] == 2'(k)) && seed_ready[e]);
      candidate[k] = run && plan_ready[c] && !settle[c] && head_open[c] && queue_valid[c][0]
                  && seed_ok && !(kill_valid[e] && (kill_member[e] == 2'(k)));
    end

    pick = pick_after(candidate & owed_mask, last_served[e]);
    chosen_owed = owed_first;
    chosen_valid = pick[2];
    chosen_member = pick[1:0];
    chosen = {e, pick[1:0]};
    chosen_first = !head_commanded[chosen];
    chosen_seeded = chosen_first && head_seed[chosen];
    chosen_last = plan_last[chosen];
    chosen_count = plan_count[chosen];

    // Extend the running slice only while it stays within S_MAX, or by
    // the whole rest of the burst within S_MAX + S_MIN - 1; otherwise
    // start a resumed slice
    cap = (slice_total[e] < 6'(S_MAX)) ? 6'(S_MAX) - slice_total[e] : 6'd0;
    whole_rest = plan_last[chosen] && (({1'b0, slice_total[e]} + {1'b0, plan_count[chosen]}) <= 7'(S_LONG));
    if (plan_last[chosen]) begin
      cont_limit = plan_count[chosen] - 6'(S_MIN);
    end else begin
      cont_limit = plan_count[chosen];
    end
    if (whole_rest) begin
      cont_count = plan_count[chosen];
    end else if (cont_limit < cap) begin
      cont_count = cont_limit;
    end else begin
      cont_count = cap;
    end
    cont_fits = whole_rest || (cont_count >= 6'(S_MIN));
    chosen_cont = !chosen_first && cont_ok[e] && (cont_member[e] == pick[1:0]) && cont_fits;
    if (chosen_cont) begin
      chosen_count = cont_count;
      chosen_last = whole_rest;
    end

    // Advance the chosen channel's commitment
    if (chosen_first) begin
      issue_commit_ptr = commit_ptr[chosen] + {1'b0, chosen_count, 1'b0} + 8'(WINDOW_EXTRA);
    end else begin
      issue_commit_ptr = commit_ptr[chosen] + {1'b0, chosen_count, 1'b0};
    end
    issue_remaining = head_remaining[chosen] - {6'd0, chosen_count};

    tail_index = entries_stepped[e][1].valid;
    tail_valid = entries_stepped[e][tail_index].valid;
    tail_zero = entries_stepped[e][tail_index].zero;
    tail_member = entries_stepped[e][tail_index].member;
    merge_ok = chosen_cont && tail_valid && !tail_zero && (tail_member == pick[1:0]);
    room = !entries_stepped[e][1].valid;
    fire = engine_enable[e] && !cmd_outstanding[e] && chosen_valid && (room || merge_ok);

    // A stream entry runs from its first word to the new commitment; a
    // resumed slice starts KEEP words back
    entry_new = '0;
    entry_new.valid = 1'b1;
    entry_new.member = chosen_member;
    entry_new.next = !chosen_cont;
    entry_new.end_ptr = issue_commit_ptr;
    if (chosen_first || chosen_cont) begin
      entry_new.ptr = commit_ptr[chosen];
    end else begin
      entry_new.ptr = commit_ptr[chosen] - 8'(KEEP);
    end

    command = '0;
    command[CMD_CHANNEL_LSB +: 4] = chosen;
    command[CMD_CONTEXT_LSB +: 4] = slot[chosen][head_sel[chosen]].context_id;
    command[CMD_MODULATION_LSB +: 2] = slot[chosen][head_sel[chosen]].modulation;
    command[CMD_MU_F_LSB +: 11] = slot[chosen][head_sel[chosen]].steps;
    command[CMD_COUNT_LSB +: 6] = chosen_count;
    command[CMD_FIRST_BIT] = chosen_first;
    command[CMD_LAST_BIT] = chosen_last;
    command[CMD_SEED_BIT] = chosen_seeded;
    command[CMD_CONT_BIT] = chosen_cont;

    for (int k = 0; k < NUM_ENGINES; k++) begin
      fire_engine[k] = fire && (e == 2'(k));
    end
  end

  // Serve a channel whose burst ended with a short slice ahead of the
  // round-robin order, without moving the order on. The mask is set up a
  // cycle ahead for the engine of the next issue turn, to keep it off the
  // issuer's path; a channel that stops being ready in that cycle only
  // delays the engine's command by one turn.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      owed_mask <= '1;
      owed_first <= 1'b0;
    end else begin
      logic [1:0] next_engine;
      logic [3:0] owed_ready;
      next_engine = issue_turn + 2'd1;
      for (int k = 0; k < 4; k++) begin
        logic [3:0] c;
        logic       needs_seed;
        logic       seed_ok;
        c = {next_engine, 2'(k)};
        needs_seed = !head_commanded[c] && head_seed[c];
        seed_ok = !needs_seed || (owner_valid[next_engine] && (owner_member[next_engine] == 2'(k)) && seed_ready[next_engine]);
        owed_ready[k] = owed[next_engine][k] && plan_ready[c] && !settle[c] && head_open[c] && queue_valid[c][0] && seed_ok;
      end
      owed_first <= |owed_ready;
      owed_mask <= (|owed_ready) ? owed_ready : 4'hF;
    end
  end

  // Build the next stream entries
  stream_entry_t [NUM_ENGINES-1:0][1:0] entries_next;

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      logic tail_index;
      tail_index = entries_stepped[e][1].valid;

      entries_next[e] = entries_stepped[e];
      if (fire_engine[e] && merge_ok) begin
        entries_next[e][tail_index].end_ptr = issue_commit_ptr;
      end else if (fire_engine[e]) begin
        if (!entries_stepped[e][0].valid) begin
          entries_next[e][0] = entry_new;
        end else begin
          entries_next[e][1] = entry_new;
        end
      end

      for (int j = 0; j < 2; j++) begin
        if (!run_copy[e] || (kill_valid[e] && (entries_next[e][j].member == kill_member[e]))) begin
          entries_next[e][j].zero = 1'b1;
        end
      end
    end
  end

  // Apply a command to its channel's state a cycle after it is sent; the
  // issuer serves another engine in that cycle
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
      issued_channel <= '0;
      issued_last <= 1'b0;
      issued_commit_ptr <= '0;
      issued_remaining <= '0;
      seed_go <= 1'b0;
      seed_go_engine <= '0;
    end else begin
      issued_valid <= fire;
      seed_go <= fire && chosen_seeded;
      if (fire) begin
        issued_channel <= chosen;
        issued_last <= chosen_last;
        issued_commit_ptr <= issue_commit_ptr;
        issued_remaining <= issue_remaining;
        seed_go_engine <= issue_turn;
      end
    end
  end

  // Hold each engine's command in clock-gated flops
  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_command
    logic        command_clk;
    logic [31:0] command_word;

    clock_gate u_command_gate (
      .clk(clk_core),
      .enable(fire_engine[e]),
      .test_mode(test_mode),
      .gated_clk(command_clk)
    );

    always_ff @(posedge command_clk or negedge rst_n) begin
      if (!rst_n) begin
        command_word <= '0;
      end else begin
        command_word <= command;
      end
    end

    assign cmd_data[e] = command_word;
  end

  // Engine-side registers
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      entries <= '0;
      stream_tags <= '0;
      smp_used <= '0;
      cmd_outstanding <= '0;
      cmd_valid <= '0;
      last_served <= '0;
      owed <= '0;
      cont_ok <= '0;
      cont_member <= '0;
      slice_total <= '0;
      engine_quiet <= '0;
    end else begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        entries[e] <= entries_next[e];

        // Tag each stream word; a kill also zeroes the words in flight
        stream_tags[e][0].valid <= stream_go[e];
        stream_tags[e][0].zero <= entries[e][0].zero || !run_copy[e]
                               || (kill_valid[e] && (entries[e][0].member == kill_member[e]));
        stream_tags[e][0].next <= entries[e][0].next;
        stream_tags[e][0].member <= entries[e][0].member;
        stream_tags[e][0].ptr <= entries[e][0].ptr;
        for (int i = 1; i < 3; i++) begin
          stream_tags[e][i] <= stream_tags[e][i - 1];
          if (!run_copy[e] || (kill_valid[e] && (stream_tags[e][i - 1].member == kill_member[e]))) begin
            stream_tags[e][i].zero <= 1'b1;
          end
        end

        smp_used[e] <= smp_used[e] + {4'd0, stream_go[e]} - {4'd0, smp_credit[e]};

        if (fire_engine[e]) begin
          cmd_outstanding[e] <= 1'b1;
        end else if (cmd_credit[e]) begin
          cmd_outstanding[e] <= 1'b0;
        end

        cmd_valid[e] <= fire_engine[e];

        if (fire_engine[e] && !chosen_owed) begin
          last_served[e] <= chosen_member;
        end

        // Owe a turn after a short last slice, until the channel's next slice
        for (int k = 0; k < 4; k++) begin
          if (!run_copy[e] || !engine_enable[e] || (kill_valid[e] && (kill_member[e] == 2'(k)))) begin
            owed[e][k] <= 1'b0;
          end else if (fire_engine[e] && (chosen_member == 2'(k))) begin
            owed[e][k] <= chosen_last && !chosen_cont && (chosen_count < 6'(S_TAIL));
          end
        end

        if (fire_engine[e] && chosen_cont) begin
          slice_total[e] <= slice_total[e] + chosen_count;
        end else if (fire_engine[e]) begin
          slice_total[e] <= chosen_count;
        end

        // Allow cont only straight after a slice of the same open burst
        if (!run_copy[e] || !engine_enable[e]) begin
          cont_ok[e] <= 1'b0;
        end else if (fire_engine[e]) begin
          cont_ok[e] <= !chosen_last;
          cont_member[e] <= chosen_member;
        end else if (kill_valid[e] && (kill_member[e] == cont_member[e])) begin
          cont_ok[e] <= 1'b0;
        end

        engine_quiet[e] <= !entries[e][0].valid && !entries[e][1].valid
                        && !stream_tags[e][0].valid && !stream_tags[e][1].valid && !stream_tags[e][2].valid
                        && !cmd_outstanding[e] && !cmd_valid[e];
      end
    end
  end

  //--------------------------------------------------------------------------
  // Seed requests
  //--------------------------------------------------------------------------

  logic [NUM_ENGINES-1:0]      seed_wanted;
  logic [NUM_ENGINES-1:0][1:0] seed_member;
  logic [2:0]                  seed_pick;
  logic [3:0]                  seed_channel;
  logic [NUM_ENGINES-1:0]      owner_gone;
  logic [2:0]                  drop_pick;

  // Pair bits (0,1) (0,2) (0,3) (1,2) (1,3) (2,3): set when the lower member waits longer
  function automatic logic [2:0] pair_of(input int low, input int high);
    return 3'((low == 0) ? high - 1 : low + high);
  endfunction

  function automatic logic older(input logic [5:0] bits, input int first, input int second);
    if (first < second) begin
      return bits[pair_of(first, second)];
    end
    return !bits[pair_of(second, first)];
  endfunction

  // Request the seed of the engine's longest-waiting open burst
  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      logic [3:0] owner;
      seed_member[e] = 2'd0;
      seed_wanted[e] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        logic oldest;
        oldest = seed_wait[{2'(e), 2'(k)}];
        for (int j = 0; j < 4; j++) begin
          if ((j != k) && seed_wait[{2'(e), 2'(j)}] && !older(seed_older[e], k, j)) begin
            oldest = 1'b0;
          end
        end
        if (oldest) begin
          seed_member[e] = 2'(k);
          seed_wanted[e] = 1'b1;
        end
      end
      seed_wanted[e] = seed_wanted[e] && run_copy[e] && seed_free[e] && !owner_valid[e] && !drop_due[e];

      // A seed whose burst has ended before its first slice is dropped
      owner = {2'(e), owner_member[e]};
      owner_gone[e] = owner_valid[e] && !head_open[owner];
    end
    seed_pick = pick_after(seed_wanted, seed_rotate);
    seed_channel = {seed_pick[1:0], seed_member[seed_pick[1:0]]};

    drop_pick = 3'b000;
    for (int e = NUM_ENGINES - 1; e >= 0; e--) begin
      if (drop_due[e]) begin
        drop_pick = {1'b1, 2'(e)};
      end
    end
  end

  // Order the seeded bursts of each engine as they open, one a cycle
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      seed_wait <= '0;
      seed_older <= '0;
    end else begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        logic picked;
        picked = seed_pick[2] && (seed_channel == 4'(c));
        if (!run_copy[c / 4] || ev_pop[c] || picked) begin
          seed_wait[c] <= 1'b0;
        end else if (ev_open[c] && head_seed[c]) begin
          seed_wait[c] <= 1'b1;
        end
      end
      for (int e = 0; e < NUM_ENGINES; e++) begin
        for (int k = 0; k < 4; k++) begin
          if (ev_open[{2'(e), 2'(k)}] && head_seed[{2'(e), 2'(k)}]) begin
            for (int j = 0; j < 4; j++) begin
              if (j < k) begin
                seed_older[e][pair_of(j, k)] <= 1'b1;
              end else if (j > k) begin
                seed_older[e][pair_of(k, j)] <= 1'b0;
              end
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      seed_req <= 1'b0;
      seed_req_engine <= '0;
      seed_req_channel <= '0;
      seed_rotate <= '0;
      seed_drop <= 1'b0;
      seed_drop_engine <= '0;
      owner_valid <= '0;
      owner_member <= '0;
      drop_due <= '0;
    end else begin
      seed_req <= seed_pick[2];
      if (seed_pick[2]) begin
        seed_req_engine <= seed_pick[1:0];
        seed_req_channel <= seed_channel;
        seed_rotate <= seed_pick[1:0];
      end
      seed_drop <= drop_pick[2];
      if (drop_pick[2]) begin
        seed_drop_engine <= drop_pick[1:0];
      end
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if ((fire_engine[e] && chosen_seeded) || owner_gone[e]) begin
          owner_valid[e] <= 1'b0;
        end else if (seed_pick[2] && (seed_pick[1:0] == 2'(e))) begin
          owner_valid[e] <= 1'b1;
          owner_member[e] <= seed_member[e];
        end
        if (owner_gone[e]) begin
          drop_due[e] <= 1'b1;
        end else if (drop_pick[2] && (drop_pick[1:0] == 2'(e))) begin
          drop_due[e] <= 1'b0;
        end
      end
    end
  end

  //--------------------------------------------------------------------------
  // Read ports
  //--------------------------------------------------------------------------

  logic [NUM_CHANNELS-1:0] idle_eligible;
  logic [NUM_BUFFERS-1:0]  port_stream;
  logic [NUM_BUFFERS-1:0]  port_register;
  logic [NUM_BUFFERS-1:0]  port_idle;
  logic [NUM_BUFFERS-1:0]  port_idle_sub;

  // Read idle samples behind the lag, or up to the head burst's start
  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      logic ahead;
      if (queue_valid[c][0]) begin
        ahead = !head_open[c] && (!known[c] || before_start[c]);
      end else begin
        ahead = lag_over[c];
      end
      idle_eligible[c] = run_copy[c / 4] && ahead && has_words[c] && !inflight[c] && !settle[c] && !stream_owned[c]
                      && !drop_pending[c]
                      && !(intake_valid && (intake_channel == 4'(c)));
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_BUFFERS; p++) begin
      port_stream[p] = stream_go[p / 2] && !entries[p / 2][0].zero && (entries[p / 2][0].member[1] == 1'(p % 2));
      port_register[p] = !port_stream[p] && reg_pending && (reg_sel == 3'(p)) && run_copy[p / 2];
      // The two channels of a port are evaluated in different turns, so at
      // most one of them is eligible
      port_idle_sub[p] = idle_eligible[2 * p + 1];
      port_idle[p] = !port_stream[p] && !port_register[p] && (idle_eligible[2 * p] || idle_eligible[2 * p + 1]);
    end

    for (int c = 0; c < NUM_CHANNELS; c++) begin
      idle_issue[c] = port_idle[c / 2] && (port_idle_sub[c / 2] == 1'(c % 2));
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      buf_read_valid <= '0;
      buf_read_addr <= '0;
      port_tags <= '0;
    end else begin
      for (int p = 0; p < NUM_BUFFERS; p++) begin
        logic [3:0] idle_channel;
        idle_channel = {3'(p), port_idle_sub[p]};
        buf_read_valid[p] <= run_copy[p / 2] && (port_stream[p] || port_register[p] || port_idle[p]);
        if (port_stream[p]) begin
          buf_read_addr[p] <= {entries[p / 2][0].member[0], entries[p / 2][0].ptr[6:0]};
        end else if (port_register[p]) begin
          buf_read_addr[p] <= reg_addr;
        end else if (port_idle[p]) begin
          buf_read_addr[p] <= {port_idle_sub[p], frontier[idle_channel][6:0]};
        end

        if (port_register[p]) begin
          port_tags[p][0] <= '{kind: READ_REGISTER, sub: 1'b0};
        end else if (port_idle[p] && run_copy[p / 2]) begin
          port_tags[p][0] <= '{kind: READ_IDLE, sub: port_idle_sub[p]};
        end else begin
          port_tags[p][0] <= '{kind: READ_NONE, sub: 1'b0};
        end

        // Drop idle reads in flight on a flush; register reads always finish
        for (int i = 1; i < 3; i++) begin
          port_tags[p][i] <= port_tags[p][i - 1];
          if (!run_copy[p / 2] && (port_tags[p][i - 1].kind == READ_IDLE)) begin
            port_tags[p][i].kind <= READ_NONE;
          end
        end

      end
    end
  end

  // Register reads of buffer words
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      reg_pending <= 1'b0;
      reg_sel <= '0;
      reg_addr <= '0;
    end else if (buf_req) begin
      reg_pending <= 1'b1;
      reg_sel <= buf_sel;
      reg_addr <= buf_addr;
    end else if (!run || (port_register != '0)) begin
      reg_pending <= 1'b0;
    end
  end

  //--------------------------------------------------------------------------
  // Read returns
  //--------------------------------------------------------------------------

  logic        forward_hit;
  logic [19:0] forward_data;
  logic        forward_gap;
  logic        register_hit;
  logic [31:0] register_data;
  logic [NUM_ENGINES-1:0]       return_killed;
  logic [NUM_ENGINES-1:0][31:0] return_word;

  // Stream words at their return; a kill also covers the words after a marker
  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      logic [1:0] member;
      member = stream_tags[e][2].member;
      return_word[e] = buf_read_data[2 * e + int'(member[1])];
      return_killed[e] = stream_tags[e][2].zero || !run_copy[e]
                      || (stream_marker[e].valid && (stream_marker[e].member == member));
    end
  end

  always_comb begin
    forward_hit = 1'b0;
    forward_data = '0;
    register_hit = 1'b0;
    register_data = '0;
    for (int p = 0; p < NUM_BUFFERS; p++) begin
      logic [3:0] channel;
      channel = {3'(p), port_tags[p][2].sub};
      if ((port_tags[p][2].kind == READ_IDLE) && !buf_read_data[p][31] && idle_take && run
          && (channel == idle_take_channel)) begin
        forward_hit = 1'b1;
        forward_data = buf_read_data[p][19:0];
      end
      if (port_tags[p][2].kind == READ_REGISTER) begin
        register_hit = 1'b1;
        register_data = buf_read_data[p];
      end
    end
    forward_gap = !(forward_last_valid && (forward_last_channel == idle_take_channel)
                    && forward_follow[idle_take_channel]);
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      idle_valid <= 1'b0;
      idle_gap <= 1'b0;
      idle_data <= '0;
      forward_last_valid <= 1'b0;
      forward_last_channel <= '0;
      buf_done <= 1'b0;
      buf_rdata <= '0;
      stream_marker <= '0;
      smp_valid <= '0;
      smp_next <= '0;
      smp_data <= '0;
    end else begin
      // Forward idle samples of the estimator's channel
      idle_valid <= forward_hit;
      if (forward_hit) begin
        idle_gap <= forward_gap;
        idle_data <= forward_data;
        forward_last_valid <= 1'b1;
        forward_last_channel <= idle_take_channel;
      end else if (!run) begin
        forward_last_valid <= 1'b0;
      end

      // Answer register reads, at once while the buffers are flushed
      buf_done <= register_hit || (reg_pending && !run && !buf_req);
      if (register_hit) begin
        buf_rdata <= register_data;
      end else begin
        buf_rdata <= '0;
      end

      // Hand stream words to the engines; zero a killed word or a marker
      for (int e = 0; e < NUM_ENGINES; e++) begin
        smp_valid[e] <= stream_tags[e][2].valid;
        smp_next[e] <= stream_tags[e][2].valid && stream_tags[e][2].next;
        smp_data[e] <= (return_killed[e] || return_word[e][31]) ? 20'd0 : return_word[e][19:0];
        stream_marker[e].valid <= stream_tags[e][2].valid && !return_killed[e] && return_word[e][31];
        stream_marker[e].member <= stream_tags[e][2].member;
      end
    end
  end

  // Advance a channel's read point and position when a word returns, once
  // per port: an idle word, or a stream word read for the first time. A
  // stream marker stops there, and the idle reads then take it.
  logic [NUM_BUFFERS-1:0]       port_advance;
  logic [NUM_BUFFERS-1:0]       port_sub;
  logic [NUM_BUFFERS-1:0]       port_idle_return;
  logic [NUM_BUFFERS-1:0][7:0]  port_frontier_next;
  logic [NUM_BUFFERS-1:0][15:0] port_pos_next;

  always_comb begin
    for (int p = 0; p < NUM_BUFFERS; p++) begin
      logic       stream_new;
      logic [1:0] member;
      logic [3:0] c;
      member = stream_tags[p / 2][2].member;
      port_idle_return[p] = run_copy[p / 2] && (port_tags[p][2].kind == READ_IDLE);
      port_sub[p] = port_idle_return[p] ? port_tags[p][2].sub : member[0];
      c = {3'(p), port_sub[p]};
      stream_new = stream_tags[p / 2][2].valid && (member[1] == 1'(p % 2)) && !return_killed[p / 2]
                && !buf_read_data[p][31] && (stream_tags[p / 2][2].ptr == frontier[c]);
      port_advance[p] = port_idle_return[p] || stream_new;
      port_frontier_next[p] = frontier[c] + 8'd1;
      if (port_idle_return[p] && buf_read_data[p][31]) begin
        port_pos_next[p] = buf_read_data[p][15:0];
      end else begin
        port_pos_next[p] = pos[c] + 16'd1;
      end
    end
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      read_step[c] = port_advance[c / 2] && (port_sub[c / 2] == 1'(c % 2));
      marker_return[c] = port_idle_return[c / 2] && (port_sub[c / 2] == 1'(c % 2)) && buf_read_data[c / 2][31];
    end
  end

  // A channel's next idle word follows its last forwarded one while no other
  // word of the channel has been taken since
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      forward_follow <= '0;
    end else begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        if (!run_copy[c / 4]) begin
          forward_follow[c] <= 1'b0;
        end else if (read_step[c]) begin
          forward_follow[c] <= forward_hit && (idle_take_channel == 4'(c));
        end
      end
    end
  end

  //--------------------------------------------------------------------------
  // Per-channel events
  //--------------------------------------------------------------------------

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      open_ready[c] = run_copy[c / 4] && queue_valid[c][0] && !head_open[c] && at_start[c]
                   && !settle[c] && !inflight[c] && !stream_owned[c] && !drop_pending[c];
    end
  end

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      logic [1:0] member;
      member = 2'(c % 4);

      ev_push[c] = commit_accept && (intake_channel == 4'(c));
      // One channel of an engine opens in a cycle, the one of its turn, and
      // one channel of all is discarded, so that a late event is single
      ev_open[c] = open_ready[c];
      ev_discard[c] = run_copy[c / 4] && (discard_channel == 4'(c)) && !verdict_valid && queue_valid[c][0] && !head_open[c]
                   && past_start[c] && !settle[c] && !inflight[c] && !stream_owned[c];
      ev_issue[c] = issued_valid && (issued_channel == 4'(c));
      ev_abort[c] = kill_valid[c / 4] && (kill_member[c / 4] == member);
      ev_idle_return[c] = port_idle_return[c / 2] && (port_sub[c / 2] == 1'(c % 2));
      ev_pop[c] = (ev_issue[c] && issued_last) || (ev_abort[c] && head_open[c]) || ev_discard[c];

      // Note the expected position of a marker; the marker's own position
      // then stands in pos until the drop is reported
      drop_new[c] = marker_return[c] && known[c];
    end
  end

  //--------------------------------------------------------------------------
  // Per-channel state
  //--------------------------------------------------------------------------

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
      head_open <= '0;
      head_commanded <= '0;
      known <= '0;
      inflight <= '0;
      settle <= '0;
      last_end_valid <= '0;
    end else begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin

        if (flush) begin
          queue_valid[c] <= 2'b00;
          head_open[c] <= 1'b0;
          head_commanded[c] <= 1'b0;
          last_end_valid[c] <= 1'b0;
        end
        if (!run_copy[c / 4]) begin
          known[c] <= 1'b0;
          inflight[c] <= 1'b0;
          settle[c] <= 1'b1;
        end
        if (run_copy[c / 4]) begin
          settle[c] <= ev_push[c] || ev_pop[c] || ev_open[c] || ev_issue[c] || ev_idle_return[c] || ev_abort[c];

          // Queue of accepted bursts; the entries are stored below
          if (ev_pop[c]) begin
            queue_valid[c][0] <= queue_valid[c][1];
            queue_valid[c][1] <= 1'b0;
          end
          if (ev_push[c] && head_free[c]) begin
            queue_valid[c][0] <= 1'b1;
          end else if (ev_push[c]) begin
            queue_valid[c][1] <= 1'b1;
          end
          if (ev_push[c]) begin
            last_end_valid[c] <= 1'b1;
          end else if (end_passed[c] && (queue_valid[c] == 2'b00) && !stream_owned[c]) begin
            last_end_valid[c] <= 1'b0;
          end

          // Head burst
          if (ev_pop[c]) begin
            head_open[c] <= 1'b0;
            head_commanded[c] <= 1'b0;
          end else if (ev_open[c]) begin
            head_open[c] <= 1'b1;
            head_commanded[c] <= 1'b0;
          end else if (ev_issue[c]) begin
            head_commanded[c] <= 1'b1;
          end

          if (marker_return[c]) begin
            known[c] <= 1'b1;
          end

          if (idle_issue[c]) begin
            inflight[c] <= 1'b1;
          end else if (ev_idle_return[c]) begin
            inflight[c] <= 1'b0;
          end
        end
      end
    end
  end

  // Keep the wide per-channel words in clock-gated flops, loaded only when
  // they change
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_word
    logic        head_clk;
    logic        read_clk;
    logic        position_clk;
    logic        head_load;
    logic [11:0] remaining;
    logic [7:0]  commit;
    logic [7:0]  read_ptr;
    logic [15:0] position_value;

    assign head_load = run_copy[c / 4] && !ev_pop[c] && (ev_open[c] || ev_issue[c]);

    clock_gate u_head_gate (
      .clk(clk_core),
      .enable(!run_copy[c / 4] || head_load),
      .test_mode(test_mode),
      .gated_clk(head_clk)
    );

    always_ff @(posedge head_clk or negedge rst_n) begin
      if (!rst_n) begin
        remaining <= '0;
        commit <= '0;
      end else if (!run_copy[c / 4]) begin
        commit <= '0;
      end else if (ev_open[c]) begin
        remaining <= slot[c][head_sel[c]].length;
        commit <= frontier[c];
      end else begin
        remaining <= issued_remaining;
        commit <= issued_commit_ptr;
      end
    end

    // Read pointer and sample position, from the port's return
    clock_gate u_read_gate (
      .clk(clk_core),
      .enable(!run_copy[c / 4] || read_step[c]),
      .test_mode(test_mode),
      .gated_clk(read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_ptr <= '0;
      end else if (!run_copy[c / 4]) begin
        read_ptr <= '0;
      end else begin
        read_ptr <= port_frontier_next[c / 2];
      end
    end

    // The gate opens in reset too, so that a reset held from power-up clears the position
    clock_gate u_position_gate (
      .clk(clk_core),
      .enable(read_step[c] || !rst_n),
      .test_mode(test_mode),
      .gated_clk(position_clk)
    );

    always_ff @(posedge position_clk or negedge rst_n) begin
      if (!rst_n) begin
        position_value <= '0;
      end else begin
        position_value <= port_pos_next[c / 2];
      end
    end

    assign head_remaining[c] = remaining;
    assign commit_ptr[c] = commit;
    assign frontier[c] = read_ptr;
    assign pos[c] = position_value;
  end

  // Release words one a cycle, so that the buffers' Gray copies change one
  // bit at a time, keeping the resume window of an open burst
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_release
    logic [7:0] lag;
    logic       step;
    logic       release_clk;

    assign lag = frontier[c] - release_ptr[c];
    assign step = (head_open[c] || stream_owned[c]) ? (lag > 8'(KEEP)) : (lag != 8'd0);

    clock_gate u_release_gate (
      .clk(clk_core),
      .enable(!run_copy[c / 4] || step),
      .test_mode(test_mode),
      .gated_clk(release_clk)
    );

    logic [7:0] released;

    always_ff @(posedge release_clk or negedge rst_n) begin
      if (!rst_n) begin
        released <= '0;
      end else if (!run_copy[c / 4]) begin
        released <= '0;
      end else begin
        released <= released + 8'd1;
      end
    end

    assign release_ptr[c] = released;
  end

  // Store the bursts, their ends and the drop bases in clock-gated flops,
  // because most of them hold their value in most cycles. The two burst
  // slots of a channel are only ever written from the intake, and head_sel
  // names the one that holds the head burst.
  logic [15:0] push_end;

  assign push_end = intake_burst.start + {3'd0, intake_burst.length, 1'b0} + 16'(WINDOW_EXTRA);

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_store
    logic        head_next;
    logic        target;
    logic [1:0]  slot_clk;
    logic        end_clk;
    logic        base_clk;
    logic [15:0] end_value;
    logic [15:0] base_value;

    assign head_next = ev_pop[c] ? !head_sel[c] : head_sel[c];
    assign head_free[c] = ev_pop[c] ? !queue_valid[c][1] : !queue_valid[c][0];
    assign target = head_free[c] ? head_next : !head_next;
    assign push_slot[c] = target;

    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        head_sel[c] <= 1'b0;
      end else if (run_copy[c / 4]) begin
        head_sel[c] <= head_next;
      end
    end

    for (genvar j = 0; j < 2; j++) begin : g_slot
      burst_t stored;

      clock_gate u_slot_gate (
        .clk(clk_core),
        .enable(run_copy[c / 4] && ev_push[c] && (target == 1'(j))),
        .test_mode(test_mode),
        .gated_clk(slot_clk[j])
      );

      always_ff @(posedge slot_clk[j]) begin
        stored <= intake_burst;
      end

      assign slot[c][j] = stored;
      assign slot_valid[c][j] = (head_sel[c] == 1'(j)) ? queue_valid[c][0] : queue_valid[c][1];
    end

    assign head_seed[c] = slot[c][head_sel[c]].seed;
    assign head_unknown[c] = slot[c][head_sel[c]].unknown;

    clock_gate u_end_gate (
      .clk(clk_core),
      .enable(run_copy[c / 4] && ev_push[c]),
      .test_mode(test_mode),
      .gated_clk(end_clk)
    );

    clock_gate u_base_gate (
      .clk(clk_core),
      .enable(drop_new[c]),
      .test_mode(test_mode),
      .gated_clk(base_clk)
    );

    always_ff @(posedge end_clk) begin
      end_value <= push_end;
    end

    always_ff @(posedge base_clk) begin
      base_value <= pos[c];
    end

    assign last_end[c] = end_value;
    assign drop_base[c] = base_value;
  end

  assign position = pos;
  assign position_known = known;

  //--------------------------------------------------------------------------
  // Drop reports, discards and abort counts
  //--------------------------------------------------------------------------

  // A drop runs from drop_base up to the marker's position. Its length, and
  // the offsets of the channel's starts and last end from drop_base, are
  // taken on the channel's service turn and compared a cycle later, when the
  // passed ones are marked and the drop stops being pending.
  logic [1:0][15:0] drop_start_offset;
  logic [15:0]      drop_end_offset;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      service <= '0;
      drop_pending <= '0;
      ev_drop_valid <= 1'b0;
      ev_drop_channel <= '0;
      ev_drop_count <= '0;
      drop_start_offset <= '0;
      drop_end_offset <= '0;
      start_dropped <= '0;
      end_dropped <= '0;
      ev_rej_late <= 1'b0;
    end else begin
      service <= service + 4'd1;
      ev_drop_valid <= drop_pending[service];
      ev_drop_channel <= service;
      ev_drop_count <= pos[service] - drop_base[service];
      for (int j = 0; j < 2; j++) begin
        drop_start_offset[j] <= slot[service][j].start - drop_base[service];
      end
      drop_end_offset <= last_end[service] - drop_base[service];
      ev_rej_late <= (verdict_valid && verdict_late)
                  || (ev_discard[discard_channel] && head_unknown[discard_channel]);
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        logic reported;
        reported = ev_drop_valid && (ev_drop_channel == 4'(c));

        if (!run_copy[c / 4]) begin
          drop_pending[c] <= 1'b0;
        end else if (drop_new[c]) begin
          drop_pending[c] <= 1'b1;
        end else if (reported) begin
          drop_pending[c] <= 1'b0;
        end

        // Mark the starts and the end that the drop passed
        for (int j = 0; j < 2; j++) begin
          if (ev_push[c] && (push_slot[c] == 1'(j))) begin
            start_dropped[c][j] <= 1'b0;
          end else if (reported && (drop_start_offset[j] < ev_drop_count)) begin
            start_dropped[c][j] <= 1'b1;
          end
        end
        if (ev_push[c]) begin
          end_dropped[c] <= 1'b0;
        end else if (reported && (drop_end_offset <= ev_drop_count)) begin
          end_dropped[c] <= 1'b1;
        end
      end
    end
  end

  // Register each channel's ended bursts, then sum them a cycle later
  logic [NUM_CHANNELS-1:0][1:0] abort_count;
  logic                         abort_intake;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      abort_count <= '0;
      abort_intake <= 1'b0;
    end else begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        if (flush) begin
          abort_count[c] <= {1'b0, queue_valid[c][0]} + {1'b0, queue_valid[c][1]}
                          + {1'b0, stream_owned[c] && !head_open[c]};
        end else if (run_copy[c / 4]) begin
          abort_count[c] <= {1'b0, ev_abort[c]} + {1'b0, ev_discard[c] && !head_unknown[c]};
        end else begin
          abort_count[c] <= 2'd0;
        end
      end
      abort_intake <= commit_accept && flush;
    end
  end

  always_comb begin
    abort_new = {6'd0, abort_intake};
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      abort_new = abort_new + {5'd0, abort_count[c]};
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      abort_pending <= '0;
      ev_aborted <= '0;
    end else begin
      logic [6:0] total;
      total = abort_pending + abort_new;
      if (total > 7'd31) begin
        ev_aborted <= 5'd31;
        abort_pending <= total - 7'd31;
      end else begin
        ev_aborted <= total[4:0];
        abort_pending <= '0;
      end
    end
  end

endmodule
