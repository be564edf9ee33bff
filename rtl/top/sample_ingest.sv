// Sample ingest and write staging

module sample_ingest
  import dfe_pkg::NUM_CHANNELS, dfe_pkg::NUM_BUFFERS, dfe_pkg::REGION_WORDS;
(
  input  logic                              clk_fe,
  input  logic                              rst_n,
  input  logic                              rst_fe_async_n,
  input  logic                              rst_core_async_n,
  input  logic                              test_mode,

  input  logic                              smp_valid,
  input  logic [47:0]                       smp_data,

  output logic [NUM_BUFFERS-1:0]            fe_run,
  output logic [NUM_BUFFERS-1:0]            write_valid,
  output logic [NUM_BUFFERS-1:0]            write_sub,
  output logic [NUM_BUFFERS-1:0][31:0]      write_data,
  input  logic [NUM_CHANNELS-1:0][7:0]      release_ptr
);

  localparam int FIFO_DEPTH = 8;
  localparam int POINTER_BITS = $clog2(FIFO_DEPTH);

  // A staging entry holds a sample and the low bits of its count; bit 31 of
  // a sample word is always 0, so it is not stored
  typedef struct packed {
    logic        mark;
    logic        sub;
    logic [10:0] count;
    logic [19:0] sample;
  } entry_t;

  // reset crossing
  logic core_alive;
  logic fe_alive;
  logic fe_alive_delay;
  logic run;

  // input register
  logic        in_valid;
  logic [20:0] lane0_data;
  logic [20:0] lane1_data;
  logic        in_clk;

  // per-channel state
  logic [NUM_CHANNELS-1:0][15:0] sample_count;
  logic [NUM_CHANNELS-1:0][7:0]  alloc_ptr;
  logic [NUM_CHANNELS-1:0]       marker_done;

  // staging FIFOs
  entry_t [NUM_BUFFERS-1:0][FIFO_DEPTH-1:0] fifo_entry;
  logic   [NUM_BUFFERS-1:0][POINTER_BITS-1:0] fifo_write_ptr;
  logic   [NUM_BUFFERS-1:0][POINTER_BITS-1:0] fifo_read_ptr;
  logic   [NUM_BUFFERS-1:0][POINTER_BITS:0]   fifo_count;
  logic   [NUM_BUFFERS-1:0]                   fifo_marker_written;

  // lane decisions
  logic [NUM_CHANNELS-1:0] lane0_hot;
  logic [NUM_CHANNELS-1:0] lane1_hot;
  logic [NUM_BUFFERS-1:0]  lane0_buffer_hot;
  logic [NUM_BUFFERS-1:0]  lane1_buffer_hot;
  logic        same_channel;
  logic        same_buffer;
  logic        lane0_due;
  logic        lane1_due;
  logic        lane0_store;
  logic        lane1_store;
  logic [1:0]  lane0_words;
  logic [1:0]  lane1_words;
  entry_t      lane0_entry;
  entry_t      lane1_entry;

  logic [NUM_BUFFERS-1:0] push0;
  logic [NUM_BUFFERS-1:0] push1;
  logic [NUM_BUFFERS-1:0] pop;

  // Synchronize both resets into clk_fe. The own reset is delayed by two more
  // stages so that the core always sees this side's reset before the write
  // pointers are cleared, but its release is not, so that the first sample
  // taken after the release is also stored.
  sync_bit u_core_alive_sync (
    .clk(clk_fe),
    .rst_n(1'b1),
    .d(rst_core_async_n),
    .q(core_alive)
  );

  sync_bit u_fe_alive_sync (
    .clk(clk_fe),
    .rst_n(1'b1),
    .d(rst_fe_async_n),
    .q(fe_alive)
  );

  // Keep a copy of the run flop for each buffer, because it clears every
  // pointer of the write side
  always_ff @(posedge clk_fe) begin
    fe_alive_delay <= fe_alive;
    run <= (fe_alive || fe_alive_delay) && core_alive;
    fe_run <= {NUM_BUFFERS{(fe_alive || fe_alive_delay) && core_alive}};
  end

  // Register the sample lanes. Samples count from the edge after fe_alive
  // rises, the same synchronizer that starts the run flops.
  always_ff @(posedge clk_fe or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= smp_valid && fe_alive;
    end
  end

  clock_gate u_in_gate (
    .clk(clk_fe),
    .enable(smp_valid),
    .test_mode(test_mode),
    .gated_clk(in_clk)
  );

  // Decode the channel tags before the register, so that the lane decisions
  // start from one-hot selections
  always_ff @(posedge in_clk) begin
    lane0_data <= smp_data[20:0];
    lane1_data <= smp_data[44:24];
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      lane0_hot[c] <= (smp_data[23:20] == 4'(c));
      lane1_hot[c] <= (smp_data[47:44] == 4'(c));
    end
    same_channel <= (smp_data[23:20] == smp_data[47:44]);
    same_buffer <= (smp_data[23:21] == smp_data[47:45]);
  end

  always_comb begin
    for (int b = 0; b < NUM_BUFFERS; b++) begin
      lane0_buffer_hot[b] = lane0_hot[2 * b] || lane0_hot[2 * b + 1];
      lane1_buffer_hot[b] = lane1_hot[2 * b] || lane1_hot[2 * b + 1];
    end
  end

  // Compare each lane's region fill with its release pointer
  logic [7:0] lane0_alloc;
  logic [7:0] lane1_alloc;
  logic [1:0] lane0_room;
  logic [2:0] lane1_room;

  logic [7:0] lane0_release;
  logic [7:0] lane1_release;
  logic [15:0] lane0_current;
  logic [15:0] lane1_current;
  logic        lane0_marked;
  logic        lane1_marked;

  // Select each lane's channel state
  always_comb begin
    lane0_alloc = '0;
    lane1_alloc = '0;
    lane0_release = '0;
    lane1_release = '0;
    lane0_current = '0;
    lane1_current = '0;
    lane0_marked = 1'b0;
    lane1_marked = 1'b0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      lane0_alloc |= alloc_ptr[c] & {8{lane0_hot[c]}};
      lane1_alloc |= alloc_ptr[c] & {8{lane1_hot[c]}};
      lane0_release |= release_ptr[c] & {8{lane0_hot[c]}};
      lane1_release |= release_ptr[c] & {8{lane1_hot[c]}};
      lane0_current |= sample_count[c] & {16{lane0_hot[c]}};
      lane1_current |= sample_count[c] & {16{lane1_hot[c]}};
      lane0_marked |= marker_done[c] && lane0_hot[c];
      lane1_marked |= marker_done[c] && lane1_hot[c];
    end
  end

  always_comb begin
    logic [7:0] used0;
    logic [7:0] used1;
    used0 = lane0_alloc - lane0_release;
    used1 = lane1_alloc - lane1_release;
    for (int k = 0; k < 3; k++) begin
      lane1_room[k] = (used1 <= 8'(REGION_WORDS - 1 - k));
    end
    for (int k = 0; k < 2; k++) begin
      lane0_room[k] = (used0 <= 8'(REGION_WORDS - 1 - k));
    end
  end

  // Decide lane 0, and lane 1 for either outcome of lane 0 before choosing
  always_comb begin
    logic       room0;
    logic       fifo0;
    logic       room1_alone;
    logic       room1_after;
    logic       fifo1_alone;
    logic       fifo1_after;
    logic       due1_other;
    logic [POINTER_BITS:0] count0;
    logic [POINTER_BITS:0] count1;

    count0 = '0;
    count1 = '0;
    for (int b = 0; b < NUM_BUFFERS; b++) begin
      count0 |= fifo_count[b] & {(POINTER_BITS + 1){lane0_buffer_hot[b]}};
      count1 |= fifo_count[b] & {(POINTER_BITS + 1){lane1_buffer_hot[b]}};
    end

    lane0_due = !lane0_marked;
    lane0_words = lane0_due ? 2'd2 : 2'd1;
    room0 = lane0_due ? lane0_room[1] : lane0_room[0];
    fifo0 = (count0 <= (POINTER_BITS + 1)'(FIFO_DEPTH - 1));
    lane0_store = in_valid && run && room0 && fifo0;

    // lane 1 when lane 0 is not stored
    due1_other = !lane1_marked;
    if (same_channel) begin
      room1_alone = lane1_room[1];
    end else begin
      room1_alone = due1_other ? lane1_room[1] : lane1_room[0];
    end
    fifo1_alone = (count1 <= (POINTER_BITS + 1)'(FIFO_DEPTH - 1));

    // lane 1 when lane 0 is stored
    if (same_channel) begin
      room1_after = lane0_due ? lane1_room[2] : lane1_room[1];
    end else begin
      room1_after = room1_alone;
    end
    if (same_buffer) begin
      fifo1_after = (count1 <= (POINTER_BITS + 1)'(FIFO_DEPTH - 2));
    end else begin
      fifo1_after = fifo1_alone;
    end

    if (lane0_store) begin
      lane1_due = !same_channel && due1_other;
      lane1_store = in_valid && run && room1_after && fifo1_after;
    end else begin
      lane1_due = same_channel || due1_other;
      lane1_store = in_valid && run && room1_alone && fifo1_alone;
    end
    lane1_words = lane1_due ? 2'd2 : 2'd1;
  end

  // Build the staging entries
  always_comb begin
    lane0_entry.mark = lane0_due;
    lane0_entry.sub = lane0_data[20];
    lane0_entry.count = lane0_current[10:0];
    lane0_entry.sample = lane0_data[19:0];
    lane1_entry.mark = lane1_due;
    lane1_entry.sub = lane1_data[20];
    lane1_entry.count = lane1_current[10:0] + {10'd0, same_channel};
    lane1_entry.sample = lane1_data[19:0];
  end

  // Sum each lane's words; lane 1 of the same channel adds to lane 0's
  logic [7:0] lane0_alloc_next;
  logic [7:0] lane1_alloc_next;

  always_comb begin
    lane0_alloc_next = lane0_alloc + {6'd0, lane0_words};
    if (same_channel && lane0_store) begin
      lane1_alloc_next = lane0_alloc_next + {6'd0, lane1_words};
    end else begin
      lane1_alloc_next = lane1_alloc + {6'd0, lane1_words};
    end
  end

  // Count every sample, stored or dropped; a channel's count changes only in
  // the cycles that carry one of its samples
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
    logic       count_clk;
    logic       alloc_clk;
    logic       hit0;
    logic       hit1;
    logic       stored0;
    logic       stored1;

    assign hit0 = lane0_hot[c];
    assign hit1 = lane1_hot[c];
    assign stored0 = lane0_store && hit0;
    assign stored1 = lane1_store && hit1;

    // Open the gate during the reset too, so that a reset held from power-up
    // clears the count
    clock_gate u_count_gate (
      .clk(clk_fe),
      .enable(!rst_n || (in_valid && (hit0 || hit1))),
      .test_mode(test_mode),
      .gated_clk(count_clk)
    );

    logic [15:0] count;
    logic [7:0]  alloc;

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + {14'd0, hit0 && hit1, hit0 != hit1};
      end
    end

    assign sample_count[c] = count;

    // Allocate region words; the front-end run clear restarts them
    clock_gate u_alloc_gate (
      .clk(clk_fe),
      .enable(!run || stored0 || stored1),
      .test_mode(test_mode),
      .gated_clk(alloc_clk)
    );

    always_ff @(posedge alloc_clk or negedge rst_n) begin
      if (!rst_n) begin
        alloc <= '0;
      end else if (!run) begin
        alloc <= '0;
      end else if (stored1) begin
        alloc <= lane1_alloc_next;
      end else begin
        alloc <= lane0_alloc_next;
      end
    end

    assign alloc_ptr[c] = alloc;

    // Track the pending marker from the channel's latest sample
    always_ff @(posedge clk_fe or negedge rst_n) begin
      if (!rst_n) begin
        marker_done[c] <= 1'b0;
      end else if (!run) begin
        marker_done[c] <= 1'b0;
      end else if (in_valid && hit1) begin
        marker_done[c] <= lane1_store;
      end else if (in_valid && hit0) begin
        marker_done[c] <= lane0_store;
      end
    end
  end

  // Push into the staging FIFOs
  always_comb begin
    for (int b = 0; b < NUM_BUFFERS; b++) begin
      push0[b] = lane0_store && lane0_buffer_hot[b];
      push1[b] = lane1_store && lane1_buffer_hot[b];
    end
  end

  // Two pushes of one cycle land in entries of opposite parity, so each half
  // of a FIFO takes its entry from one lane selection, and each entry is
  // clocked only when it is written, in place of a hold selection
  for (genvar b = 0; b < NUM_BUFFERS; b++) begin : g_fifo
    entry_t [1:0]            half_entry;
    logic   [FIFO_DEPTH-1:0] entry_write;
    logic   [POINTER_BITS-1:0] second;

    assign second = fifo_write_ptr[b] + POINTER_BITS'(push0[b]);

    for (genvar h = 0; h < 2; h++) begin : g_half
      assign half_entry[h] = (push0[b] && (fifo_write_ptr[b][0] == 1'(h))) ? lane0_entry : lane1_entry;
    end

    for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
      logic   entry_clk;
      entry_t stored;

      assign entry_write[i] = (push0[b] && (fifo_write_ptr[b] == POINTER_BITS'(i)))
                           || (push1[b] && (second == POINTER_BITS'(i)));

      clock_gate u_gate (
        .clk(clk_fe),
        .enable(entry_write[i]),
        .test_mode(test_mode),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= half_entry[i % 2];
      end

      assign fifo_entry[b][i] = stored;
    end
  end

  always_ff @(posedge clk_fe or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_ptr <= '0;
      fifo_read_ptr <= '0;
      fifo_count <= '0;
      fifo_marker_written <= '0;
    end else begin
      for (int b = 0; b < NUM_BUFFERS; b++) begin
        if (!fe_run[b]) begin
          fifo_write_ptr[b] <= '0;
          fifo_read_ptr[b] <= '0;
          fifo_count[b] <= '0;
          fifo_marker_written[b] <= 1'b0;
        end else begin
          fifo_write_ptr[b] <= fifo_write_ptr[b] + POINTER_BITS'(push0[b]) + POINTER_BITS'(push1[b]);
          fifo_count[b] <= fifo_count[b] + (POINTER_BITS + 1)'(push0[b]) + (POINTER_BITS + 1)'(push1[b])
                         - (POINTER_BITS + 1)'(pop[b]);
          if (pop[b]) begin
            fifo_read_ptr[b] <= fifo_read_ptr[b] + 1'b1;
            fifo_marker_written[b] <= 1'b0;
          end else if (fifo_count[b] != '0) begin
            fifo_marker_written[b] <= 1'b1;
          end
        end
      end
    end
  end

  // Drain one word a cycle straight into the SRAM; a marked entry first
  // writes its marker. A marker carries the full count of its sample, whose
  // high bits are rebuilt from the channel's running count, which is less
  // than 2,048 samples ahead.
  always_comb begin
    for (int b = 0; b < NUM_BUFFERS; b++) begin
      entry_t      head;
      logic [15:0] current;
      logic [4:0]  high;
      head = fifo_entry[b][fifo_read_ptr[b]];
      current = sample_count[{3'(b), head.sub}];
      high = current[15:11] - {4'd0, current[10:0] < head.count};
      pop[b] = fe_run[b] && (fifo_count[b] != '0) && (!head.mark || fifo_marker_written[b]);
      write_valid[b] = fe_run[b] && (fifo_count[b] != '0);
      write_sub[b] = head.sub;
      if (pop[b]) begin
        write_data[b] = {1'b0, head.count, head.sample};
      end else begin
        write_data[b] = {16'h8000, high, head.count};
      end
    end
  end

endmodule
