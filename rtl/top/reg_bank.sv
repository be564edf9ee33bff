// Register bank and register port crossing

module reg_bank
  import dfe_pkg::NUM_ENGINES, dfe_pkg::NUM_CHANNELS;
(
  input  logic                            clk_reg,
  input  logic                            rst_reg_n,
  input  logic                            clk_core,
  // The assertions' disable iff reads the reset as data.
  /* verilator lint_off SYNCASYNCNET */
  input  logic                            rst_core_sync_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                            test_mode,

  input  logic                            reg_req,
  input  logic                            reg_write,
  input  logic [9:0]                      reg_addr,
  input  logic [31:0]                     reg_wdata,
  output logic [31:0]                     reg_rdata,
  output logic                            reg_ack,

  output logic [NUM_ENGINES-1:0]          engine_enable,
  output logic                            adapt_enable,
  output logic [2:0]                      mu_e,
  output logic [3:0]                      mem_sel,

  input  logic [NUM_ENGINES-1:0]          engine_idle,
  input  logic                            estimator_busy,

  input  logic                            ev_accepted,
  input  logic                            ev_rej_malformed,
  input  logic                            ev_rej_short,
  input  logic                            ev_rej_busy,
  input  logic                            ev_rej_late,
  input  logic                            ev_rej_overlap,
  input  logic                            ev_rej_full,
  input  logic [4:0]                      ev_aborted,
  input  logic                            ev_drop_valid,
  input  logic [3:0]                      ev_drop_channel,
  input  logic [15:0]                     ev_drop_count,
  input  logic [NUM_CHANNELS-1:0][15:0]   position,
  input  logic [NUM_CHANNELS-1:0]         position_known,

  output logic                            buf_req,
  output logic [2:0]                      buf_sel,
  output logic [7:0]                      buf_addr,
  input  logic                            buf_done,
  input  logic [31:0]                     buf_rdata,

  output logic                            est_mem_valid,
  output logic                            est_mem_write,
  output logic [8:0]                      est_mem_addr,
  output logic [31:0]                     est_mem_wdata,
  input  logic                            est_mem_done,
  input  logic                            est_mem_refused,
  input  logic [31:0]                     est_mem_rdata,

  output logic [NUM_ENGINES-1:0]          eng_mem_valid,
  output logic [NUM_ENGINES-1:0]          eng_mem_write,
  output logic [NUM_ENGINES-1:0][8:0]     eng_mem_addr,
  output logic [NUM_ENGINES-1:0][31:0]    eng_mem_wdata,
  input  logic [NUM_ENGINES-1:0]          eng_mem_done,
  input  logic [NUM_ENGINES-1:0][31:0]    eng_mem_rdata
);

  localparam logic [31:0] ID_VALUE = dfe_pkg::ID_VALUE;
  localparam int EVENTS = 8;

  // The request crosses as a level (request_level) through a two-flop synchronizer, and the core
  // answers with a level (done_level) synchronized back. The command and the result are held in
  // flops that do not change while the level that qualifies them is seen high on the other side.
  //
  // Reset of clk_reg alone: the clk_reg side returns to idle with reg_ack and request_level low.
  // The core side sees the request fall; an access it has already started still completes (a
  // write is performed) but it is marked abandoned and done_level is never raised for it. A new
  // request is issued only while the synchronized done_level is low, and the core takes a new
  // command only from idle, so a late answer can never be taken for the next request.
  //
  // Reset of clk_core: the core reset reaches clk_reg as data through a two-flop synchronizer
  // (core_ready), which falls two clk_reg edges after the reset is asserted and rises two edges
  // after the core's release. The clk_reg side acknowledges only while core_ready is high. An
  // answer that arrives before core_ready falls was given before the reset, so its request is
  // acknowledged. A request still waiting for its answer when core_ready falls is withdrawn and
  // issued again after the release, so it is performed once the core is out of reset and only then
  // acknowledged, even where the core had already answered it just before the reset.

  // take the register reset into clk_reg
  logic reg_rst_n;
  logic core_ready;

  sync_reset u_reg_reset (
    .clk(clk_reg),
    .rst_n(rst_reg_n),
    .test_mode(test_mode),
    .rst_sync_n(reg_rst_n)
  );

  // Sample the core reset as data rather than take it as a reset. Its asynchronous fall would
  // otherwise reach the port state, request_level, reg_ack and the result gate at different sides
  // of a clk_reg edge.
  sync_bit u_core_ready (
    .clk(clk_reg),
    .rst_n(reg_rst_n),
    .d(rst_core_sync_n),
    .q(core_ready)
  );

  // hold the request on the clk_reg side
  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_ISSUE,
    PORT_WAIT,
    PORT_ACK
  } port_state_t;

  logic        port_ready;
  port_state_t port_state;
  logic        request_level;
  logic        done_seen;
  logic        hold_load;
  logic        hold_clock;
  logic        hold_write;
  logic [9:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        result_load;
  logic        result_clock;
  logic [31:0] core_result;

  // Load the command only from idle and never in the cycle a reset starts, because the core may
  // still be sampling the previous command then.
  assign hold_load = port_ready && port_state == PORT_IDLE && reg_req;

  clock_gate u_hold_gate (
    .clk(clk_reg),
    .enable(hold_load),
    .test_mode(test_mode),
    .gated_clk(hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_write <= reg_write;
    hold_addr <= reg_addr;
    hold_wdata <= reg_wdata;
  end

  assign result_load = port_state == PORT_WAIT && done_seen && core_ready;

  clock_gate u_result_gate (
    .clk(clk_reg),
    .enable(result_load),
    .test_mode(test_mode),
    .gated_clk(result_clock)
  );

  always_ff @(posedge result_clock) begin
    reg_rdata <= core_result;
  end

  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      port_ready <= 1'b0;
      port_state <= PORT_IDLE;
      request_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      port_ready <= 1'b1;
      case (port_state)
        PORT_IDLE: begin
          if (hold_load) begin
            port_state <= PORT_ISSUE;
          end
        end
        PORT_ISSUE: begin
          if (!done_seen && core_ready) begin
            request_level <= 1'b1;
            port_state <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (!core_ready) begin
            request_level <= 1'b0;
            port_state <= PORT_ISSUE;
          end else if (done_seen) begin
            request_level <= 1'b0;
            reg_ack <= 1'b1;
            port_state <= PORT_ACK;
          end
        end
        default: begin
          if (!reg_req && !done_seen) begin
            reg_ack <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // run the access on the clk_core side
  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_EXECUTE,
    CORE_COUNTER,
    CORE_MEMORY,
    CORE_DONE
  } core_state_t;

  logic        request_seen;
  logic        done_level;
  core_state_t core_state;
  logic        abandoned;
  logic        command_load;
  logic        command_clock;
  logic        command_write;
  logic [9:0]  command_addr;
  logic [31:0] command_wdata;

  sync_bit u_request_sync (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .d(request_level),
    .q(request_seen)
  );

  sync_bit u_done_sync (
    .clk(clk_reg),
    .rst_n(reg_rst_n),
    .d(done_level),
    .q(done_seen)
  );

  assign command_load = core_state == CORE_IDLE && request_seen;

  clock_gate u_command_gate (
    .clk(clk_core),
    .enable(command_load),
    .test_mode(test_mode),
    .gated_clk(command_clock)
  );

  always_ff @(posedge command_clock) begin
    command_write <= hold_write;
    command_addr <= hold_addr;
    command_wdata <= hold_wdata;
  end

  // hold the configuration and status
  logic [NUM_ENGINES-1:0] ctrl_engine_enable;
  logic                   ctrl_adapt_enable;
  logic [2:0]             ctrl_mu_e;
  logic [3:0]             mem_select;
  logic                   sticky_refused;
  logic                   sticky_late;
  logic                   sticky_drop;

  assign engine_enable = ctrl_engine_enable;
  assign adapt_enable = ctrl_adapt_enable;
  assign mu_e = ctrl_mu_e;
  assign mem_sel = mem_select;

  // decode the command
  logic        executing;
  logic        is_window;
  logic        is_drop;
  logic        is_event;
  logic        is_position;
  logic        register_write;
  logic [1:0]  engine_index;
  logic        engine_write_allowed;
  logic        window_forward;
  logic        window_refused;
  logic        target_done;
  logic [31:0] target_rdata;
  logic        drop_served;
  logic        event_served;
  logic        register_ready;
  logic [31:0] register_rdata;
  logic [16:0] drop_read;
  logic [16:0] add_operand;
  logic        drop_access;
  logic [15:0] event_read;

  assign executing = core_state == CORE_EXECUTE;
  assign is_window = command_addr[9];
  assign is_drop = command_addr[9:4] == dfe_pkg::REG_DROP_BASE[9:4];
  assign is_event = command_addr[9:3] == dfe_pkg::REG_REJ_MALFORMED[9:3];
  assign is_position = command_addr[9:4] == dfe_pkg::REG_POSITION_BASE[9:4];
  assign engine_index = mem_select[1:0] - 2'd1;
  assign engine_write_allowed = !ctrl_engine_enable[engine_index] && engine_idle[engine_index];

  // A counter register is read or cleared only in a cycle that its file serves it, so a clear and
  // an event never meet on one write port.
  assign register_ready = (!is_drop || drop_served) && (!is_event || event_served);
  assign register_write = executing && !is_window && command_write && register_ready;

  // route a window access by MEM_SEL: buffers 0..7 (read only, half 0), taps 8, contexts 9..12
  always_comb begin
    window_forward = 1'b0;
    window_refused = 1'b0;
    if (mem_select < 4'd8) begin
      window_forward = !command_write && !command_addr[0];
    end else if (mem_select == 4'd8) begin
      window_forward = 1'b1;
    end else if (mem_select <= 4'd12) begin
      window_forward = !command_write || engine_write_allowed;
      window_refused = command_write && !engine_write_allowed;
    end
  end

  always_comb begin
    if (mem_select < 4'd8) begin
      target_done = buf_done;
      target_rdata = buf_rdata;
    end else if (mem_select == 4'd8) begin
      target_done = est_mem_done;
      target_rdata = est_mem_rdata;
    end else begin
      target_done = eng_mem_done[engine_index];
      target_rdata = eng_mem_rdata[engine_index];
    end
  end

  // read the register map
  always_comb begin
    register_rdata = '0;
    case (command_addr)
      dfe_pkg::REG_ID: begin
        register_rdata = ID_VALUE;
      end
      dfe_pkg::REG_CTRL: begin
        register_rdata[3:0] = ctrl_engine_enable;
        register_rdata[4] = ctrl_adapt_enable;
        register_rdata[7:5] = ctrl_mu_e;
      end
      dfe_pkg::REG_STATUS: begin
        register_rdata[3:0] = engine_idle;
        register_rdata[4] = !estimator_busy;
        register_rdata[8] = sticky_refused;
        register_rdata[9] = sticky_late;
        register_rdata[10] = sticky_drop;
      end
      dfe_pkg::REG_MEM_SEL: begin
        register_rdata[3:0] = mem_select;
      end
      default: begin
        if (is_event) begin
          register_rdata[15:0] = event_read;
        end
        if (is_position) begin
          register_rdata[15:0] = position[command_addr[3:0]];
          register_rdata[16] = position_known[command_addr[3:0]];
        end
      end
    endcase
  end

  // Load the result only on the way to CORE_DONE, so it is stable while done_level is high; it
  // has no reset because the clk_reg side takes it only while core_ready is high.
  logic result_enable;
  logic result_core_clock;
  logic [31:0] result_next;

  // A drop counter read returns the counter as it enters the adder, a cycle after it was served.
  assign drop_access = executing && is_drop && drop_served;

  always_comb begin
    result_enable = 1'b0;
    result_next = register_rdata;
    if (core_state == CORE_COUNTER && request_seen && !abandoned) begin
      result_enable = 1'b1;
      result_next = command_write ? '0 : {add_operand[16], 15'd0, add_operand[15:0]};
    end else if (executing && !is_window && !is_drop && register_ready && request_seen && !abandoned) begin
      result_enable = 1'b1;
      if (command_write) begin
        result_next = '0;
      end
    end else if (executing && is_window && !window_forward && request_seen && !abandoned) begin
      result_enable = 1'b1;
      result_next = '0;
    end else if (core_state == CORE_MEMORY && target_done && request_seen && !abandoned) begin
      result_enable = 1'b1;
      result_next = command_write ? '0 : target_rdata;
    end
  end

  clock_gate u_result_core_gate (
    .clk(clk_core),
    .enable(result_enable),
    .test_mode(test_mode),
    .gated_clk(result_core_clock)
  );

  always_ff @(posedge result_core_clock) begin
    core_result <= result_next;
  end

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      core_state <= CORE_IDLE;
      done_level <= 1'b0;
      abandoned <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          abandoned <= 1'b0;
          if (request_seen) begin
            core_state <= CORE_EXECUTE;
          end
        end
        CORE_EXECUTE: begin
          if (is_window && window_forward) begin
            core_state <= CORE_MEMORY;
            abandoned <= abandoned || !request_seen;
          end else if (drop_access) begin
            core_state <= CORE_COUNTER;
            abandoned <= abandoned || !request_seen;
          end else if (is_window || register_ready) begin
            if (request_seen && !abandoned) begin
              core_state <= CORE_DONE;
              done_level <= 1'b1;
            end else begin
              core_state <= CORE_IDLE;
            end
          end else begin
            abandoned <= abandoned || !request_seen;
          end
        end
        CORE_COUNTER: begin
          if (request_seen && !abandoned) begin
            core_state <= CORE_DONE;
            done_level <= 1'b1;
          end else begin
            core_state <= CORE_IDLE;
          end
        end
        CORE_MEMORY: begin
          if (target_done) begin
            if (request_seen && !abandoned) begin
              core_state <= CORE_DONE;
              done_level <= 1'b1;
            end else begin
              core_state <= CORE_IDLE;
            end
          end else begin
            abandoned <= abandoned || !request_seen;
          end
        end
        default: begin
          if (!request_seen) begin
            done_level <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // issue window requests; the held command carries address and data to every target
  logic window_issue;

  assign window_issue = executing && is_window && window_forward;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      buf_req <= 1'b0;
      est_mem_valid <= 1'b0;
      eng_mem_valid <= '0;
    end else begin
      buf_req <= window_issue && (mem_select < 4'd8);
      est_mem_valid <= window_issue && (mem_select == 4'd8);
      for (int e = 0; e < NUM_ENGINES; e++) begin
        eng_mem_valid[e] <= window_issue && (mem_select == 4'(9 + e));
      end
    end
  end

  assign buf_sel = mem_select[2:0];
  assign buf_addr = command_addr[8:1];
  assign est_mem_write = command_write;
  assign est_mem_addr = command_addr[8:0];
  assign est_mem_wdata = command_wdata;

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      eng_mem_write[e] = command_write;
      eng_mem_addr[e] = command_addr[8:0];
      eng_mem_wdata[e] = command_wdata;
    end
  end

  // write the configuration
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      ctrl_engine_enable <= '0;
      ctrl_adapt_enable <= 1'b0;
      ctrl_mu_e <= '0;
      mem_select <= '0;
    end else begin
      if (register_write && command_addr == dfe_pkg::REG_CTRL) begin
        ctrl_engine_enable <= command_wdata[3:0];
        ctrl_adapt_enable <= command_wdata[4];
        ctrl_mu_e <= command_wdata[7:5];
      end
      if (register_write && command_addr == dfe_pkg::REG_MEM_SEL) begin
        mem_select <= command_wdata[3:0];
      end
    end
  end

  // Events arriving in the cycle of a clearing write are counted after the clear, so none is lost.
  logic status_clear;
  logic refused_event;

  assign status_clear = register_write && command_addr == dfe_pkg::REG_STATUS_CLR;
  assign refused_event = (executing && is_window && window_refused)
                       || (core_state == CORE_MEMORY && mem_select == 4'd8 && est_mem_done && est_mem_refused);

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      sticky_refused <= 1'b0;
      sticky_late <= 1'b0;
      sticky_drop <= 1'b0;
    end else begin
      sticky_refused <= (sticky_refused && !(status_clear && command_wdata[8])) || refused_event;
      sticky_late <= (sticky_late && !(status_clear && command_wdata[9])) || ev_rej_late;
      sticky_drop <= (sticky_drop && !(status_clear && command_wdata[10]))
                   || (ev_drop_valid && ev_drop_count != '0);
    end
  end

  // count drops per channel

  // One adder serves the sixteen drop counters in three steps: a reported drop is registered with
  // the index of its counter, the counter is read in the next cycle, added in the one after and
  // written in the fourth. A counter still on its way through the adder or the write register is
  // read from there. A register read or clear of a drop counter is taken in a cycle in which no
  // drop is registered, or in which the drop is for the same channel, and follows the same
  // steps; a clear then counts that drop after it.
  logic        drop_valid;
  logic [15:0] drop_amount;
  logic [3:0]  drop_index;
  logic        drop_clear;
  logic        add_valid;
  logic        add_clear;
  logic [3:0]  add_index;
  logic [15:0] add_amount;
  logic [16:0] drop_next;
  logic        drop_write;
  logic [3:0]  drop_write_index;
  logic [16:0] drop_write_data;
  logic [NUM_CHANNELS-1:0][16:0] drop_file;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      drop_valid <= 1'b0;
      drop_index <= '0;
      drop_amount <= '0;
    end else begin
      drop_valid <= ev_drop_valid && ev_drop_count != '0;
      drop_index <= (ev_drop_valid && ev_drop_count != '0) ? ev_drop_channel : command_addr[3:0];
      drop_amount <= ev_drop_count;
    end
  end

  assign drop_served = drop_index == command_addr[3:0];
  assign drop_clear = register_write && is_drop;

  // read the counter, or its newer value on the way
  always_comb begin
    if ((add_valid || add_clear) && add_index == drop_index) begin
      drop_read = drop_next;
    end else if (drop_write && drop_write_index == drop_index) begin
      drop_read = drop_write_data;
    end else begin
      drop_read = drop_file[drop_index];
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      add_valid <= 1'b0;
      add_clear <= 1'b0;
      add_index <= '0;
      drop_write <= 1'b0;
      drop_write_index <= '0;
    end else begin
      add_valid <= drop_valid;
      add_clear <= drop_clear;
      add_index <= drop_index;
      drop_write <= add_valid || add_clear;
      drop_write_index <= add_index;
    end
  end

  always_ff @(posedge clk_core) begin
    add_amount <= drop_amount;
    add_operand <= drop_read;
    drop_write_data <= drop_next;
  end

  // add, and select the clear after the adder
  always_comb begin
    logic [15:0] added;
    logic [16:0] sum;
    added = add_valid ? add_amount : 16'd0;
    sum = {1'b0, add_operand[15:0]} + {1'b0, added};
    drop_next[16] = add_valid;
    if (add_clear) begin
      drop_next[15:0] = added;
    end else begin
      drop_next[15:0] = sum[16] ? 16'hFFFF : sum[15:0];
    end
  end

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_drop
    logic write_enable;
    logic counter_clock;

    assign write_enable = drop_write && drop_write_index == 4'(c);

    // Open the gate during the core reset too, so that the reset also clears a counter whose
    // reset was asserted before its first clock edge.
    clock_gate u_gate (
      .clk(clk_core),
      .enable(write_enable || !rst_core_sync_n),
      .test_mode(test_mode),
      .gated_clk(counter_clock)
    );

    logic [16:0] value;

    always_ff @(posedge counter_clock or negedge rst_core_sync_n) begin
      if (!rst_core_sync_n) begin
        value <= '0;
      end else begin
        value <= drop_write_data;
      end
    end

    assign drop_file[c] = value;
  end

  // count descriptor outcomes, in address order from REJ_MALFORMED

  // One adder serves the eight outcome counters in turn, one a cycle. Between its turns each
  // counter gathers its events in a small pending count: at most eight cycles' worth, that is 8
  // single events, or 8 x 31 aborted bursts. A cycle before its turn the counter and its pending
  // count are taken into the adder's operands, and the pending count restarts. Register reads
  // and clears of a counter wait for its turn; a read returns the counter with the events up to
  // the cycle before, and a clear drops those but keeps the ones of its own cycle.
  localparam int PENDING_BITS = 4;
  localparam int ABORTED_BITS = 8;
  localparam int ABORTED_INDEX = 6;

  logic [2:0]                          event_turn;
  logic [2:0]                          event_ahead;
  logic [EVENTS-1:0]                   event_single;
  logic [EVENTS-1:0][PENDING_BITS-1:0] single_pending;
  logic [ABORTED_BITS-1:0]             aborted_pending;
  logic [EVENTS-1:0][15:0]             event_file;
  logic [ABORTED_BITS-1:0]             ahead_pending;
  logic [15:0]                         operand_count;
  logic [ABORTED_BITS-1:0]             operand_pending;
  logic [15:0]                         event_next;
  logic                                event_clear;
  logic                                event_write;
  logic [2:0]                          event_write_index;
  logic [15:0]                         event_write_data;

  assign event_single = {ev_accepted, 1'b0, ev_rej_full, ev_rej_overlap, ev_rej_late, ev_rej_busy,
                         ev_rej_short, ev_rej_malformed};
  assign event_served = event_turn == command_addr[2:0];
  assign event_clear = register_write && is_event;
  assign event_ahead = event_turn + 3'd1;
  assign ahead_pending = (event_ahead == 3'(ABORTED_INDEX))
                       ? aborted_pending + ABORTED_BITS'(ev_aborted)
                       : ABORTED_BITS'(single_pending[event_ahead] + PENDING_BITS'(event_single[event_ahead]));

  always_comb begin
    logic [16:0] sum;
    sum = {1'b0, operand_count} + 17'(operand_pending);
    event_read = sum[16] ? 16'hFFFF : sum[15:0];
    event_next = event_clear ? '0 : event_read;
  end

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      event_turn <= '0;
      single_pending <= '0;
      aborted_pending <= '0;
      operand_count <= '0;
      operand_pending <= '0;
      event_write <= 1'b0;
      event_write_index <= '0;
    end else begin
      event_write <= operand_pending != '0 || event_clear;
      event_write_index <= event_turn;
      event_turn <= event_ahead;
      operand_count <= event_file[event_ahead];
      operand_pending <= ahead_pending;
      for (int i = 0; i < EVENTS; i++) begin
        if (i == ABORTED_INDEX || event_ahead == 3'(i)) begin
          single_pending[i] <= '0;
        end else begin
          single_pending[i] <= single_pending[i] + PENDING_BITS'(event_single[i]);
        end
      end
      if (event_ahead == 3'(ABORTED_INDEX)) begin
        aborted_pending <= '0;
      end else begin
        aborted_pending <= aborted_pending + ABORTED_BITS'(ev_aborted);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    event_write_data <= event_next;
  end

  // A counter is written a cycle after its turn; its next operand is taken seven cycles later.
  for (genvar i = 0; i < EVENTS; i++) begin : g_event
    logic counter_clock;

    // open during the core reset, as the drop counters' gates
    clock_gate u_gate (
      .clk(clk_core),
      .enable((event_write && event_write_index == 3'(i)) || !rst_core_sync_n),
      .test_mode(test_mode),
      .gated_clk(counter_clock)
    );

    logic [15:0] value;

    always_ff @(posedge counter_clock or negedge rst_core_sync_n) begin
      if (!rst_core_sync_n) begin
        value <= '0;
      end else begin
        value <= event_write_data;
      end
    end

    assign event_file[i] = value;
  end

`ifndef SYNTHESIS
  // Checks start once the reset has acted, because the state before it is undefined. Only
  // simulation reads the flag, so its start value comes from the declaration.
  /* verilator lint_off PROCASSINIT */
  bit reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      reset_seen <= 1'b1;
    end
  end

  // check the pending counts against their bounds
  assert property (@(posedge clk_core) disable iff (!rst_core_sync_n || !reset_seen)
    32'(aborted_pending) + 32'(ev_aborted) < (32'd1 << ABORTED_BITS))
    else $error("aborted count pending overflow");

  for (genvar i = 0; i < EVENTS; i++) begin : g_pending_check
    assert property (@(posedge clk_core) disable iff (!rst_core_sync_n || !reset_seen)
      32'(single_pending[i]) + 32'(event_single[i]) < (32'd1 << PENDING_BITS))
      else $error("event count %0d pending overflow", i);
  end
`endif

endmodule
