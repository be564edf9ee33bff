// Ingress canceller estimator

module ingress_estimator
  import dfe_pkg::NUM_ENGINES, dfe_pkg::SEED_BEATS, dfe_pkg::SEED_CREDITS;
(
  input  logic                          clk_core,
  // The assertions' disable iff reads the reset as data.
  /* verilator lint_off SYNCASYNCNET */
  input  logic                          rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                          test_mode,

  input  logic                          adapt_enable,
  input  logic [2:0]                    mu_e,

  output logic                          idle_take,
  output logic [3:0]                    idle_take_channel,
  input  logic                          idle_valid,
  input  logic                          idle_gap,
  input  logic [19:0]                   idle_data,

  output logic [NUM_ENGINES-1:0]        seed_free,
  input  logic                          seed_req,
  input  logic [1:0]                    seed_req_engine,
  input  logic [3:0]                    seed_req_channel,
  output logic [NUM_ENGINES-1:0]        seed_ready,
  input  logic                          seed_go,
  input  logic [1:0]                    seed_go_engine,
  input  logic                          seed_drop,
  input  logic [1:0]                    seed_drop_engine,
  output logic [NUM_ENGINES-1:0]        seed_valid_e,
  output logic [NUM_ENGINES-1:0][31:0]  seed_data_e,
  input  logic [NUM_ENGINES-1:0]        seed_credit_e,

  input  logic                          mem_valid,
  input  logic                          mem_write,
  input  logic [8:0]                    mem_addr,
  input  logic [31:0]                   mem_wdata,
  output logic                          mem_done,
  output logic                          mem_refused,
  output logic [31:0]                   mem_rdata,

  output logic                          busy
);

  localparam int TAPS = 24;
  localparam int TAP_WORDS = 11;
  localparam int TAP_BITS = 14;
  localparam int TAP_WIDTH = 2 * TAP_BITS;
  localparam int SEED_WIDTH = SEED_BEATS * 32;
  localparam int SAMPLE_WIDTH = 20;
  localparam int SETTLE_CYCLES = 4;
  localparam int STARVE_CYCLES = 1024;
  localparam int ACC_BITS = 30;
  localparam logic [63:0] MAIN_TAP_WORD = 64'h0000_0000_0001_0000;
  localparam logic [3:0] MAIN_TAP_INDEX = 4'd10;
  localparam logic [3:0] COUNT_INDEX = 4'd12;
  localparam logic [3:0] ERROR_INDEX = 4'd13;

  // An update passes over the channel's taps twice, a nibble a cycle: once to accumulate the
  // prediction and once to adapt and write back. Each pass reads word w at pass cycle 16w, so
  // that it arrives when the nibble stream needs it; the adapting pass writes word w back at
  // pass cycle 16w + 27, when its last nibble has come out, and then reads and writes the update
  // count and writes the error.
  localparam int STREAM_START = 4;
  localparam int NIBBLES = 4 * TAP_WIDTH * TAPS / 16;
  localparam int OUTPUT_DELAY = 7;
  localparam int WRITE_START = STREAM_START + OUTPUT_DELAY + 16;
  localparam int ACCUMULATE_END = STREAM_START + NIBBLES + 6;
  localparam int COUNT_READ = WRITE_START + 16 * (TAP_WORDS - 1) + 1;
  localparam int COUNT_WRITE = COUNT_READ + 3;
  localparam int ERROR_WRITE = COUNT_WRITE + 1;

  // share the SRAM port

  // The single port serves one access a cycle, in this order of precedence:
  //   1. initialization after reset (all 256 words, exclusive);
  //   2. the update's reads and writes, at the fixed cycles of its passes;
  //   3. the reads of the seed fill in progress, at most one every other cycle;
  //   4. a register access. A register write waits while an update or a seed fill is under way,
  //      so it never lands between an update's reads and its write-back or within a seed.
  // A seed fill of the channel under update waits while that update adapts and writes back, and
  // the adapting pass waits for any seed of its channel that is requested or filling, so a seed
  // holds the taps wholly before or wholly after the update.
  typedef enum logic [1:0] {
    KIND_SEED,
    KIND_UPDATE,
    KIND_REGISTER
  } access_kind_t;

  typedef struct packed {
    logic         valid;
    access_kind_t kind;
    logic [1:0]   engine;
    logic [3:0]   word;
    logic         half;
  } read_tag_t;

  logic         init_active;
  logic         init_done;
  logic [7:0]   init_address;

  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   sram_addr;
  logic [63:0]  sram_wdata;
  logic [1:0]   sram_halves;
  logic [63:0]  sram_wmask;
  logic [63:0]  sram_rdata;

  read_tag_t    issue_tag;
  read_tag_t    flight_tag;
  read_tag_t    data_tag;

  assign sram_wmask = {{32{sram_halves[1]}}, {32{sram_halves[0]}}};

  sram_1p_256x64 u_sram (
    .clk(clk_core),
    .enable(sram_enable),
    .write(sram_write),
    .addr(sram_addr),
    .wdata(sram_wdata),
    .wmask(sram_wmask),
    .rdata(sram_rdata)
  );

  // declare the state that the port and its users share

  typedef enum logic [2:0] {
    UPDATE_SETTLE,
    UPDATE_COLLECT,
    UPDATE_ACCUMULATE,
    UPDATE_ROUND,
    UPDATE_WAIT,
    UPDATE_ADAPT
  } update_state_t;

  update_state_t          update_state;
  logic                   update_locked;
  logic                   adapt_locked;
  logic [7:0]             pass_count;
  logic                   update_read;
  logic                   update_write;
  logic [3:0]             update_word;
  logic [63:0]            update_wdata;
  logic [63:0]            output_word;
  logic signed [11:0]     error_i;
  logic signed [11:0]     error_q;

  logic [NUM_ENGINES-1:0]      seed_pending;
  logic [NUM_ENGINES-1:0]      seed_filling;
  logic [NUM_ENGINES-1:0]      seed_full;
  logic [NUM_ENGINES-1:0]      seed_streaming;
  logic [NUM_ENGINES-1:0][3:0] seed_channel;
  logic [NUM_ENGINES-1:0]      seed_dropped;
  logic [NUM_ENGINES-1:0]      seed_waiting;
  logic [NUM_ENGINES-1:0]      seed_eligible;
  logic [1:0]                  seed_rotate;
  logic [1:0]                  seed_choice;
  logic                        fill_active;
  logic [1:0]                  fill_engine;
  logic [3:0]                  fill_channel;
  logic [3:0]                  fill_word;
  logic                        fill_spacing;
  logic                        fill_start;
  logic                        fill_read;

  logic        register_pending;
  logic        register_write;
  logic [7:0]  register_word;
  logic        register_half;
  logic [31:0] register_wdata;
  logic        register_grant;

  assign init_active = !init_done;

  // A drop cancels a waiting fill, stops a fill under way and discards its reads in flight
  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_drop
    assign seed_dropped[e] = seed_drop && seed_drop_engine == 2'(e);
    assign seed_eligible[e] = seed_waiting[e] && !(adapt_locked && seed_channel[e] == idle_take_channel);
  end

  assign seed_waiting = seed_pending & ~seed_dropped;

  // pick the engine after the one filled last
  always_comb begin
    seed_choice = '0;
    for (int step = NUM_ENGINES; step >= 1; step--) begin
      if (seed_eligible[(32'(seed_rotate) + step) % NUM_ENGINES]) begin
        seed_choice = 2'((32'(seed_rotate) + step) % NUM_ENGINES);
      end
    end
  end

  assign fill_start = !init_active && !fill_active && |seed_eligible;
  assign fill_read = fill_active && !fill_spacing && !seed_dropped[fill_engine] && !update_read && !update_write;
  assign register_grant = register_pending && !init_active && !update_read && !update_write && !fill_read
                       && !(register_write && (update_locked || |seed_filling));

  // run the port

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      init_done <= 1'b0;
      init_address <= '0;
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_addr <= '0;
      sram_wdata <= '0;
      sram_halves <= '0;
      issue_tag <= '0;
    end else begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      issue_tag <= '0;
      if (!init_done) begin
        sram_enable <= 1'b1;
        sram_write <= 1'b1;
        sram_addr <= init_address;
        sram_wdata <= (init_address[3:0] == MAIN_TAP_INDEX) ? MAIN_TAP_WORD : '0;
        sram_halves <= 2'b11;
        init_address <= init_address + 8'd1;
        init_done <= init_address == 8'hFF;
      end else if (update_read) begin
        sram_enable <= 1'b1;
        sram_addr <= {idle_take_channel, update_word};
        issue_tag <= '{valid: 1'b1, kind: KIND_UPDATE, engine: 2'd0, word: update_word, half: 1'b0};
      end else if (update_write) begin
        sram_enable <= 1'b1;
        sram_write <= 1'b1;
        sram_addr <= {idle_take_channel, update_word};
        sram_wdata <= update_wdata;
        sram_halves <= 2'b11;
      end else if (fill_read) begin
        sram_enable <= 1'b1;
        sram_addr <= {fill_channel, fill_word};
        issue_tag <= '{valid: 1'b1, kind: KIND_SEED, engine: fill_engine, word: fill_word, half: 1'b0};
      end else if (register_grant) begin
        sram_enable <= 1'b1;
        sram_write <= register_write;
        sram_addr <= register_word;
        sram_wdata <= {register_wdata, register_wdata};
        sram_halves <= register_half ? 2'b10 : 2'b01;
        issue_tag <= '{valid: 1'b1, kind: KIND_REGISTER, engine: 2'd0, word: 4'd0, half: register_half};
      end
    end
  end

  // follow each read to its data, two cycles after the request
  function automatic read_tag_t unless_dropped(input read_tag_t tag);
    read_tag_t kept;
    kept = tag;
    if (tag.kind == KIND_SEED && seed_dropped[tag.engine]) begin
      kept.valid = 1'b0;
    end
    return kept;
  endfunction

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      flight_tag <= '0;
      data_tag <= '0;
    end else begin
      flight_tag <= unless_dropped(issue_tag);
      data_tag <= unless_dropped(flight_tag);
    end
  end

  // serve the register window

  // refuse a write at once while adaptation is enabled; every other access goes to the port
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      register_pending <= 1'b0;
      register_write <= 1'b0;
      register_word <= '0;
      register_half <= 1'b0;
      register_wdata <= '0;
      mem_done <= 1'b0;
      mem_refused <= 1'b0;
      mem_rdata <= '0;
    end else begin
      mem_done <= 1'b0;
      mem_refused <= 1'b0;
      if (mem_valid) begin
        register_write <= mem_write;
        register_word <= mem_addr[8:1];
        register_half <= mem_addr[0];
        register_wdata <= mem_wdata;
        if (mem_write && adapt_enable) begin
          mem_done <= 1'b1;
          mem_refused <= 1'b1;
        end else begin
          register_pending <= 1'b1;
        end
      end
      if (register_grant) begin
        register_pending <= 1'b0;
      end
      if (data_tag.valid && data_tag.kind == KIND_REGISTER) begin
        mem_done <= 1'b1;
        mem_rdata <= data_tag.half ? sram_rdata[63:32] : sram_rdata[31:0];
      end
    end
  end

  // fill and stream one seed buffer per engine

  // Fill a buffer a half word a cycle and stream it a beat a cycle, both by shifting, so its
  // flops need no input selection and its lowest beat is the output register. A word's high
  // half waits a cycle in fill_high, which is why fill reads are at least two cycles apart.
  logic        seed_arrival;
  logic        fill_high_pending;
  logic [1:0]  fill_high_engine;
  logic [31:0] fill_high;
  logic [31:0] fill_half;

  assign seed_arrival = data_tag.valid && data_tag.kind == KIND_SEED;
  assign fill_half = seed_arrival ? sram_rdata[31:0] : fill_high;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      fill_active <= 1'b0;
      fill_engine <= '0;
      fill_channel <= '0;
      fill_word <= '0;
      fill_spacing <= 1'b0;
      seed_rotate <= 2'(NUM_ENGINES - 1);
      fill_high_pending <= 1'b0;
      fill_high_engine <= '0;
    end else begin
      fill_spacing <= fill_read;
      if (fill_start) begin
        fill_active <= 1'b1;
        fill_engine <= seed_choice;
        fill_channel <= seed_channel[seed_choice];
        fill_word <= '0;
        seed_rotate <= seed_choice;
      end else if (fill_active && seed_dropped[fill_engine]) begin
        fill_active <= 1'b0;
      end else if (fill_read) begin
        fill_word <= fill_word + 4'd1;
        if (fill_word == 4'(TAP_WORDS - 1)) begin
          fill_active <= 1'b0;
        end
      end
      fill_high_pending <= seed_arrival && data_tag.word != 4'(TAP_WORDS - 1);
      fill_high_engine <= data_tag.engine;
    end
  end

  always_ff @(posedge clk_core) begin
    if (seed_arrival) begin
      fill_high <= sram_rdata[63:32];
    end
  end

  logic [NUM_ENGINES-1:0][4:0] seed_beats_left;
  logic [NUM_ENGINES-1:0][2:0] seed_credits;

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_seed
    logic fill_shift;
    logic fill_last;
    logic begin_fill;
    logic start;
    logic send;
    logic finish;
    logic pending_next;
    logic filling_next;
    logic full_next;
    logic streaming_next;
    logic shift_clock;
    logic [SEED_WIDTH-1:0] buffer;

    assign begin_fill = fill_start && seed_choice == 2'(e);
    assign fill_shift = (seed_arrival && data_tag.engine == 2'(e))
                     || (fill_high_pending && fill_high_engine == 2'(e));
    assign fill_last = seed_arrival && data_tag.engine == 2'(e) && data_tag.word == 4'(TAP_WORDS - 1)
                    && !seed_dropped[e];
    assign start = seed_go && seed_go_engine == 2'(e) && seed_full[e];
    assign send = seed_streaming[e] && seed_beats_left[e] != '0 && seed_credits[e] != '0;
    assign finish = seed_streaming[e] && seed_beats_left[e] == '0 && !seed_valid_e[e];

    assign pending_next = (seed_waiting[e] && !begin_fill) || (seed_req && seed_req_engine == 2'(e));
    assign filling_next = (seed_filling[e] && !fill_last && !seed_dropped[e]) || begin_fill;
    assign full_next = (seed_full[e] && !start && !seed_dropped[e]) || fill_last;
    assign streaming_next = (seed_streaming[e] && !finish) || start;

    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        seed_pending[e] <= 1'b0;
        seed_filling[e] <= 1'b0;
        seed_full[e] <= 1'b0;
        seed_streaming[e] <= 1'b0;
        seed_free[e] <= 1'b1;
        seed_ready[e] <= 1'b0;
        seed_channel[e] <= '0;
        seed_beats_left[e] <= '0;
        seed_credits[e] <= 3'(SEED_CREDITS);
        seed_valid_e[e] <= 1'b0;
      end else begin
        seed_pending[e] <= pending_next;
        seed_filling[e] <= filling_next;
        seed_full[e] <= full_next;
        seed_streaming[e] <= streaming_next;
        seed_free[e] <= !(pending_next || filling_next || full_next || streaming_next);
        seed_ready[e] <= full_next;
        if (seed_req && seed_req_engine == 2'(e)) begin
          seed_channel[e] <= seed_req_channel;
        end
        if (start) begin
          seed_beats_left[e] <= 5'(SEED_BEATS);
        end else if (send) begin
          seed_beats_left[e] <= seed_beats_left[e] - 5'd1;
        end
        seed_credits[e] <= seed_credits[e] - 3'(send) + 3'(seed_credit_e[e]);
        seed_valid_e[e] <= send;
      end
    end

    // shift in on a fill and out after each beat sent
    clock_gate u_shift_gate (
      .clk(clk_core),
      .enable(fill_shift || seed_valid_e[e]),
      .test_mode(test_mode),
      .gated_clk(shift_clock)
    );

    always_ff @(posedge shift_clock) begin
      buffer <= {fill_half, buffer[SEED_WIDTH-1:32]};
    end

    assign seed_data_e[e] = buffer[31:0];
  end

  // collect idle samples

  logic [TAPS-1:0][SAMPLE_WIDTH-1:0] sample_window;
  logic [4:0]                        sample_count;
  logic [2:0]                        settle_count;
  logic [9:0]                        starve_count;
  logic                              take_before;
  logic                              sample_accept;
  logic                              collect_done;
  logic                              starved;
  logic                              sample_rotate;
  logic                              sample_clock;

  // The sequencer forwards a sample one cycle after it sees idle_take, so only a sample that
  // follows a cycle with idle_take high belongs to the channel being collected.
  assign sample_accept = idle_valid && take_before && update_state == UPDATE_COLLECT && adapt_enable;
  assign collect_done = sample_accept && sample_count == 5'(TAPS - 1) && !idle_gap;
  assign starved = update_state == UPDATE_COLLECT && adapt_enable && starve_count == 10'(STARVE_CYCLES - 1);

  clock_gate u_sample_gate (
    .clk(clk_core),
    .enable(sample_accept || sample_rotate),
    .test_mode(test_mode),
    .gated_clk(sample_clock)
  );

  // Rotate the window once for each tap of a pass, so u[k] is at its bottom for tap k
  always_ff @(posedge sample_clock) begin
    sample_window <= {sample_rotate ? sample_window[0] : idle_data, sample_window[TAPS-1:1]};
  end

  // sequence the update

  logic       stream_valid;
  logic [2:0] tap_phase;
  logic [4:0] tap_index;
  logic       tap_done;
  logic       in_pass;
  logic       accumulating;
  logic       adapting;
  logic       seed_of_channel;

  assign in_pass = update_state == UPDATE_ACCUMULATE || update_state == UPDATE_ADAPT;
  assign accumulating = update_state == UPDATE_ACCUMULATE;
  assign adapting = update_state == UPDATE_ADAPT;
  assign update_locked = update_state != UPDATE_SETTLE && update_state != UPDATE_COLLECT;
  assign adapt_locked = update_state == UPDATE_ADAPT;
  assign stream_valid = in_pass && pass_count >= 8'(STREAM_START) && pass_count < 8'(STREAM_START + NIBBLES);
  assign tap_done = stream_valid && tap_phase == 3'd6;

  always_comb begin
    seed_of_channel = 1'b0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if ((seed_pending[e] || seed_filling[e]) && seed_channel[e] == idle_take_channel) begin
        seed_of_channel = 1'b1;
      end
    end
  end

  // request the tap words, the count and the error at their fixed pass cycles
  always_comb begin
    update_read = 1'b0;
    update_write = 1'b0;
    update_word = pass_count[7:4];
    update_wdata = output_word;
    if (in_pass && pass_count[3:0] == 4'd0 && pass_count < 8'(16 * TAP_WORDS)) begin
      update_read = 1'b1;
    end
    if (adapting) begin
      if (pass_count[3:0] == 4'(WRITE_START % 16) && pass_count >= 8'(WRITE_START)
          && pass_count <= 8'(WRITE_START + 16 * (TAP_WORDS - 1))) begin
        update_write = 1'b1;
        update_word = pass_count[7:4] - 4'(WRITE_START / 16);
      end
      if (pass_count == 8'(COUNT_READ)) begin
        update_read = 1'b1;
        update_word = COUNT_INDEX;
      end
      if (pass_count == 8'(COUNT_WRITE)) begin
        update_write = 1'b1;
        update_word = COUNT_INDEX;
        update_wdata = {32'd0, sram_rdata[31:0] + 32'd1};
      end
      if (pass_count == 8'(ERROR_WRITE)) begin
        update_write = 1'b1;
        update_word = ERROR_INDEX;
        update_wdata = {36'd0, error_q, 4'd0, error_i};
      end
    end
  end

  // A run ends with its 24th sample; a gap on that sample starts a new run instead.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      update_state <= UPDATE_SETTLE;
      idle_take <= 1'b0;
      idle_take_channel <= '0;
      take_before <= 1'b0;
      sample_count <= '0;
      settle_count <= '0;
      starve_count <= '0;
      pass_count <= '0;
      tap_phase <= '0;
      tap_index <= '0;
      busy <= 1'b1;
    end else begin
      take_before <= idle_take;
      busy <= init_active || update_locked || collect_done;
      pass_count <= in_pass ? pass_count + 8'd1 : '0;
      // count the nibbles of each tap, and go on counting for the products of the last one
      if (!in_pass || pass_count < 8'(STREAM_START)) begin
        tap_phase <= '0;
        tap_index <= '0;
      end else if (tap_phase == 3'd6) begin
        tap_phase <= '0;
        tap_index <= tap_index + 5'(stream_valid);
      end else begin
        tap_phase <= tap_phase + 3'd1;
      end
      case (update_state)
        UPDATE_SETTLE: begin
          idle_take <= 1'b0;
          sample_count <= '0;
          starve_count <= '0;
          if (settle_count != 3'(SETTLE_CYCLES)) begin
            settle_count <= settle_count + 3'd1;
          end else if (!init_active) begin
            update_state <= UPDATE_COLLECT;
          end
        end
        UPDATE_COLLECT: begin
          settle_count <= '0;
          idle_take <= adapt_enable && !collect_done && !starved;
          if (!adapt_enable) begin
            sample_count <= '0;
            starve_count <= '0;
          end else if (starved) begin
            idle_take_channel <= idle_take_channel + 4'd1;
            update_state <= UPDATE_SETTLE;
          end else if (sample_accept) begin
            starve_count <= '0;
            if (collect_done) begin
              update_state <= UPDATE_ACCUMULATE;
            end else if (idle_gap) begin
              sample_count <= 5'd1;
            end else begin
              sample_count <= sample_count + 5'd1;
            end
          end else begin
            starve_count <= starve_count + 10'd1;
          end
        end
        UPDATE_ACCUMULATE: begin
          idle_take <= 1'b0;
          if (pass_count == 8'(ACCUMULATE_END)) begin
            update_state <= UPDATE_ROUND;
          end
        end
        UPDATE_ROUND: begin
          update_state <= UPDATE_WAIT;
        end
        UPDATE_WAIT: begin
          if (!seed_of_channel) begin
            update_state <= UPDATE_ADAPT;
          end
        end
        default: begin
          if (pass_count == 8'(ERROR_WRITE)) begin
            idle_take_channel <= idle_take_channel + 4'd1;
            update_state <= UPDATE_SETTLE;
          end
        end
      endcase
    end
  end

  // stream the tap words a nibble a cycle
  logic [63:0]          input_word;
  logic                 input_clock;
  logic [3:0]           nibble;
  logic [3:0]           nibble_index;
  logic [TAP_WIDTH-5:0] tap_shift;
  logic [TAP_WIDTH-1:0] tap_next;
  logic                 tap_clock;

  assign nibble_index = pass_count[3:0] - 4'(STREAM_START);
  assign nibble = input_word[4 * nibble_index +: 4];
  assign tap_next = {nibble, tap_shift};

  clock_gate u_input_gate (
    .clk(clk_core),
    .enable(data_tag.valid && data_tag.kind == KIND_UPDATE && data_tag.word < 4'(TAP_WORDS)),
    .test_mode(test_mode),
    .gated_clk(input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_word <= sram_rdata;
  end

  clock_gate u_tap_gate (
    .clk(clk_core),
    .enable(stream_valid),
    .test_mode(test_mode),
    .gated_clk(tap_clock)
  );

  always_ff @(posedge tap_clock) begin
    tap_shift <= tap_next[TAP_WIDTH-1:4];
  end

  // multiply and accumulate, one real product a cycle

  // Four cycles after each tap of the accumulating pass take hI uI, hI uQ, -hQ uQ and hQ uI in
  // turn. The factors are registered, then their product as a sum and a carry word from a tree
  // of carry-save adders, then each half of the accumulation. The two sums swap places every
  // product, so one adder serves both; the upper half adds a cycle after the lower, with its
  // carry.
  localparam int HALF_BITS = ACC_BITS / 2;
  localparam int SAMPLE_BITS = 11;
  localparam int ROWS = SAMPLE_BITS + 1;

  logic [TAP_WIDTH-1:0]        tap_hold;
  logic                        hold_clock;
  logic                        multiply;
  logic [1:0]                  product_kind;
  logic signed [TAP_BITS-1:0]  factor_tap;
  logic signed [SAMPLE_BITS-1:0] factor_sample;
  logic [ACC_BITS-1:0]         product_sum;
  logic [ACC_BITS-1:0]         product_carry;
  logic [HALF_BITS-1:0]        upper_sum;
  logic [HALF_BITS-1:0]        upper_carry;
  logic [1:0]                  lower_carry;
  logic                        factor_valid;
  logic                        product_valid;
  logic                        upper_valid;
  logic [HALF_BITS-1:0]        lower_first;
  logic [HALF_BITS-1:0]        lower_second;
  logic [HALF_BITS-1:0]        upper_first;
  logic [HALF_BITS-1:0]        upper_second;
  logic signed [ACC_BITS-1:0]  sum_first;
  logic signed [ACC_BITS-1:0]  sum_second;
  logic                        lower_clock;
  logic                        upper_clock;

  assign multiply = accumulating && tap_index != '0 && tap_phase <= 3'd3;
  assign product_kind = tap_phase[1:0];
  assign sample_rotate = (multiply && product_kind == 2'd3) || (adapting && tap_done);

  clock_gate u_hold_gate (
    .clk(clk_core),
    .enable(accumulating && tap_done),
    .test_mode(test_mode),
    .gated_clk(hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    tap_hold <= tap_next;
  end

  // Reduce the partial products of a signed multiply to a sum and a carry word modulo 2^30. Row
  // j holds the tap times sample bit j; the sign bit's row is negated as its complement and a one.
  function automatic logic [2*ACC_BITS-1:0] multiply_carry_save(
    input logic signed [TAP_BITS-1:0]    tap,
    input logic signed [SAMPLE_BITS-1:0] sample
  );
    logic [ROWS-1:0][ACC_BITS-1:0] rows;
    logic [ACC_BITS-1:0]           extended;
    int                            count;
    extended = ACC_BITS'(tap);
    for (int j = 0; j < SAMPLE_BITS - 1; j++) begin
      rows[j] = sample[j] ? (extended << j) : '0;
    end
    rows[SAMPLE_BITS-1] = sample[SAMPLE_BITS-1] ? ~(extended << (SAMPLE_BITS - 1)) : '0;
    rows[SAMPLE_BITS] = ACC_BITS'(sample[SAMPLE_BITS-1]);
    count = ROWS;
    while (count > 2) begin
      int taken;
      int kept;
      taken = 0;
      kept = 0;
      while (count - taken >= 3) begin
        logic [ACC_BITS-1:0] a;
        logic [ACC_BITS-1:0] b;
        logic [ACC_BITS-1:0] c;
        a = rows[taken];
        b = rows[taken + 1];
        c = rows[taken + 2];
        rows[kept] = a ^ b ^ c;
        rows[kept + 1] = ((a & b) | (a & c) | (b & c)) << 1;
        taken = taken + 3;
        kept = kept + 2;
      end
      while (taken < count) begin
        rows[kept] = rows[taken];
        taken = taken + 1;
        kept = kept + 1;
      end
      count = kept;
    end
    return {rows[1], rows[0]};
  endfunction

  always_ff @(posedge clk_core) begin
    logic signed [SAMPLE_BITS-1:0] sample;
    sample = SAMPLE_BITS'($signed((product_kind[0] ^ product_kind[1]) ? sample_window[0][9:0]
                                                                     : sample_window[0][19:10]));
    factor_tap <= product_kind[1] ? tap_hold[TAP_WIDTH-1:TAP_BITS] : tap_hold[TAP_BITS-1:0];
    factor_sample <= (product_kind == 2'd2) ? -sample : sample;
    {product_carry, product_sum} <= multiply_carry_save(factor_tap, factor_sample);
    upper_sum <= product_sum[ACC_BITS-1:HALF_BITS];
    upper_carry <= product_carry[ACC_BITS-1:HALF_BITS];
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      factor_valid <= 1'b0;
      product_valid <= 1'b0;
      upper_valid <= 1'b0;
    end else begin
      factor_valid <= multiply;
      product_valid <= factor_valid;
      upper_valid <= product_valid;
    end
  end

  // clear the sums while collecting
  clock_gate u_lower_gate (
    .clk(clk_core),
    .enable(product_valid || update_state == UPDATE_COLLECT),
    .test_mode(test_mode),
    .gated_clk(lower_clock)
  );

  always_ff @(posedge lower_clock) begin
    if (!product_valid) begin
      lower_first <= '0;
      lower_second <= '0;
      lower_carry <= '0;
    end else begin
      lower_first <= lower_second;
      {lower_carry, lower_second} <= (HALF_BITS + 2)'(lower_first) + (HALF_BITS + 2)'(product_sum[HALF_BITS-1:0])
                                   + (HALF_BITS + 2)'(product_carry[HALF_BITS-1:0]);
    end
  end

  clock_gate u_upper_gate (
    .clk(clk_core),
    .enable(upper_valid || update_state == UPDATE_COLLECT),
    .test_mode(test_mode),
    .gated_clk(upper_clock)
  );

  always_ff @(posedge upper_clock) begin
    if (!upper_valid) begin
      upper_first <= '0;
      upper_second <= '0;
    end else begin
      upper_first <= upper_second;
      upper_second <= upper_first + upper_sum + upper_carry + HALF_BITS'(lower_carry);
    end
  end

  assign sum_first = {upper_first, lower_first};
  assign sum_second = {upper_second, lower_second};

  // round and saturate the prediction error
  function automatic logic signed [11:0] scale_error(input logic signed [ACC_BITS-1:0] value);
    logic signed [ACC_BITS:0]    biased;
    logic signed [ACC_BITS-12:0] scaled;
    biased = (ACC_BITS + 1)'(value) + (ACC_BITS + 1)'(2048);
    scaled = (ACC_BITS - 11)'(biased >>> 12);
    if (scaled > (ACC_BITS - 11)'(2047)) begin
      return 12'sd2047;
    end else if (scaled < -(ACC_BITS - 11)'(2048)) begin
      return -12'sd2048;
    end else begin
      return 12'(scaled);
    end
  endfunction

  logic [3:0] shift;
  logic       error_clock;
  logic       shift_clock;

  clock_gate u_error_gate (
    .clk(clk_core),
    .enable(update_state == UPDATE_ROUND),
    .test_mode(test_mode),
    .gated_clk(error_clock)
  );

  always_ff @(posedge error_clock) begin
    error_i <= scale_error(sum_first);
    error_q <= scale_error(sum_second);
  end

  // Take the step code with the run's 24th sample, so that a CTRL write during the update applies
  // only to the next one.
  clock_gate u_shift_gate (
    .clk(clk_core),
    .enable(collect_done),
    .test_mode(test_mode),
    .gated_clk(shift_clock)
  );

  always_ff @(posedge shift_clock) begin
    shift <= 4'(mu_e) + 4'd4;
  end

  // step one sample against the sign of the error
  function automatic logic [23:0] increment_of(
    input logic [SAMPLE_WIDTH-1:0] sample,
    input logic                    error_i_negative,
    input logic                    error_q_negative
  );
    logic signed [11:0] sample_i;
    logic signed [11:0] sample_q;
    logic signed [11:0] increment_i;
    logic signed [11:0] increment_q;
    sample_i = 12'($signed(sample[19:10]));
    sample_q = 12'($signed(sample[9:0]));
    increment_i = (error_i_negative ? -sample_i : sample_i) + (error_q_negative ? -sample_q : sample_q);
    increment_q = (error_q_negative ? -sample_i : sample_i) - (error_i_negative ? -sample_q : sample_q);
    return {increment_q, increment_i};
  endfunction

  function automatic logic [TAP_BITS-1:0] saturate_tap(input logic signed [TAP_BITS:0] value);
    if (value[TAP_BITS] != value[TAP_BITS-1]) begin
      return value[TAP_BITS] ? {1'b1, {(TAP_BITS - 1){1'b0}}} : {1'b0, {(TAP_BITS - 1){1'b1}}};
    end else begin
      return value[TAP_BITS-1:0];
    end
  endfunction

  // apply the step to one tap
  function automatic logic [TAP_WIDTH-1:0] adapt_tap(
    input logic [TAP_WIDTH-1:0] tap,
    input logic [23:0]          step
  );
    logic signed [TAP_BITS:0] next_i;
    logic signed [TAP_BITS:0] next_q;
    next_i = (TAP_BITS + 1)'($signed(tap[TAP_BITS-1:0])) - (TAP_BITS + 1)'($signed(step[11:0]));
    next_q = (TAP_BITS + 1)'($signed(tap[TAP_WIDTH-1:TAP_BITS])) - (TAP_BITS + 1)'($signed(step[23:12]));
    return {saturate_tap(next_q), saturate_tap(next_i)};
  endfunction

  // Compute the step of the sample at the window's bottom every cycle, the increment in one
  // cycle and its shift in the next; the window turns a tap ahead, so the step is ready well
  // before its tap is complete.
  logic [23:0] increment;
  logic [23:0] step;

  always_ff @(posedge clk_core) begin
    increment <= increment_of(sample_window[0], error_i[11], error_q[11]);
    step <= {$signed(increment[23:12]) >>> shift, $signed(increment[11:0]) >>> shift};
  end

  // adapt each tap as it completes and send it out a nibble a cycle; keep the main tap h_23
  logic [TAP_WIDTH-1:0] adapted_tap;
  logic                 output_clock;
  logic                 word_clock;

  clock_gate u_output_gate (
    .clk(clk_core),
    .enable(adapting),
    .test_mode(test_mode),
    .gated_clk(output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (tap_done) begin
      adapted_tap <= (tap_index == 5'(TAPS - 1)) ? tap_next : adapt_tap(tap_next, step);
    end else begin
      adapted_tap <= {4'd0, adapted_tap[TAP_WIDTH-1:4]};
    end
  end

  clock_gate u_word_gate (
    .clk(clk_core),
    .enable(adapting && pass_count >= 8'(STREAM_START + OUTPUT_DELAY)
            && pass_count < 8'(STREAM_START + OUTPUT_DELAY + 16 * TAP_WORDS)),
    .test_mode(test_mode),
    .gated_clk(word_clock)
  );

  always_ff @(posedge word_clock) begin
    output_word <= {adapted_tap[3:0], output_word[63:4]};
  end

`ifndef SYNTHESIS
  // Checks start once the reset has acted, because the state before it is undefined. Only
  // simulation reads the flag, so its start value comes from the declaration.
  /* verilator lint_off PROCASSINIT */
  bit reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // check the seed and memory protocols of the sequencer and the register bank
  assert property (@(posedge clk_core) disable iff (!rst_n || !reset_seen)
    seed_req |-> seed_free[seed_req_engine])
    else $error("seed request for engine %0d whose buffer is not free", $sampled(seed_req_engine));

  assert property (@(posedge clk_core) disable iff (!rst_n || !reset_seen)
    seed_go |-> seed_ready[seed_go_engine])
    else $error("seed stream started for engine %0d without a seed", $sampled(seed_go_engine));

  assert property (@(posedge clk_core) disable iff (!rst_n || !reset_seen)
    seed_drop |-> !seed_streaming[seed_drop_engine] && !(seed_go && seed_go_engine == seed_drop_engine))
    else $error("seed drop for engine %0d after its stream started", $sampled(seed_drop_engine));

  assert property (@(posedge clk_core) disable iff (!rst_n || !reset_seen) mem_valid |-> !register_pending)
    else $error("second register access while one is pending");
`endif

endmodule
