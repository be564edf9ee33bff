// Sample FIFO and equalizer windows

module sample_window #(
  parameter int LANES = dfe_pkg::LANES_DEFAULT
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // samples from the pin registers
  input  logic                   smp_in_valid,
  input  logic                   smp_in_next,
  input  logic [19:0]            smp_in_data,
  output logic [4:0]             fifo_count,
  output logic [1:0]             head_next,
  output logic                   credit_pulse,

  // window moves
  input  logic                   win_advance,
  input  logic                   win_replace,
  input  logic                   win_flush,
  input  logic                   prefetch_pop,
  input  logic                   prefetch_direct,
  input  logic                   win_flip,

  // lane selection
  input  logic [2:0]             lane_group,
  output logic [LANES-1:0][19:0] lane_sample,
  output logic [LANES-1:0][19:0] lane_update_sample
);

  localparam int P = dfe_pkg::p_of(LANES);
  localparam int D = dfe_pkg::d_of(LANES);
  localparam int W = dfe_pkg::w_of(LANES);
  localparam int TAPS = dfe_pkg::NUM_TAPS_FF;
  localparam int DEPTH = dfe_pkg::SMP_CREDITS;
  localparam int FF_BASE = 2 * D + 2;

  logic [DEPTH-1:0][20:0] fifo;
  logic [3:0]             read_ptr;
  logic [3:0]             write_ptr;
  logic [4:0]             count;
  logic [1:0]             pops;
  logic [4:0]             credits_due;
  logic [20:0]            head0;
  logic [20:0]            head1;
  logic [W-1:0][19:0]     active;
  logic [W-1:0][19:0]     prefetch;
  logic                   prefetch_clk;
  logic                   body_clk;
  logic                   top_clk;
  logic                   fifo_write;

  assign head0 = fifo[read_ptr];
  assign head1 = fifo[read_ptr + 4'd1];
  assign head_next = {head1[20], head0[20]};
  assign fifo_count = count;
  assign fifo_write = smp_in_valid && !prefetch_direct;

  // count samples taken this cycle
  always_comb begin
    pops = 2'd0;
    if (win_advance || win_replace) begin
      pops = 2'd2;
    end else if (prefetch_pop) begin
      pops = 2'd1;
    end
  end

  // store arriving samples
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_fifo
    logic entry_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(fifo_write && (write_ptr == 4'(entry))),
      .test_mode(test_mode),
      .gated_clk(entry_clk)
    );

    logic [20:0] data;

    always_ff @(posedge entry_clk) begin
      data <= {smp_in_next, smp_in_data};
    end

    assign fifo[entry] = data;
  end

  // move pointers and count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= 4'd0;
      write_ptr <= 4'd0;
      count <= 5'd0;
    end else begin
      if (fifo_write) begin
        write_ptr <= write_ptr + 4'd1;
      end
      read_ptr <= read_ptr + {2'b0, pops};
      count <= count + {4'd0, fifo_write} - {3'd0, pops};
    end
  end

  // A pair pop frees two entries and a direct prefetch frees its credit at once, so credits leave
  // one a cycle from a small backlog.
  assign credit_pulse = (credits_due != 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits_due <= 5'd0;
    end else begin
      credits_due <= credits_due + {3'd0, pops} + {4'd0, prefetch_direct} - {4'd0, credit_pulse};
    end
  end

  // shift the prefetch window one sample at a time
  clock_gate u_prefetch_gate (
    .clk(clk),
    .enable(prefetch_pop || prefetch_direct),
    .test_mode(test_mode),
    .gated_clk(prefetch_clk)
  );

  always_ff @(posedge prefetch_clk) begin
    prefetch <= {prefetch_direct ? smp_in_data : head0[19:0], prefetch[W-1:1]};
  end

  // move the active window
  clock_gate u_body_gate (
    .clk(clk),
    .enable(win_flip || win_advance || win_flush),
    .test_mode(test_mode),
    .gated_clk(body_clk)
  );

  clock_gate u_top_gate (
    .clk(clk),
    .enable(win_flip || win_advance || win_replace),
    .test_mode(test_mode),
    .gated_clk(top_clk)
  );

  for (genvar p = 0; p < W; p++) begin : g_active
    if (p < W - 2) begin : g_body
      always_ff @(posedge body_clk) begin
        active[p] <= win_flip ? prefetch[p] : active[p + 2];
      end
    end else begin : g_top
      logic [19:0] arriving;

      assign arriving = (p == W - 2) ? head0[19:0] : head1[19:0];

      // A flush leaves the top pair stale: a restart replaces it and a flip reloads it.
      always_ff @(posedge top_clk) begin
        active[p] <= win_flip ? prefetch[p] : arriving;
      end
    end
  end

  // select each lane's feedforward and update samples
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [7:0][19:0] ff_options;
    logic [7:0][19:0] update_options;

    // Groups above P read as zero, so every value of lane_group selects a defined word
    for (genvar g = 0; g < 8; g++) begin : g_group
      if (g < P && g * LANES + l < TAPS) begin : g_tap
        assign ff_options[g] = active[FF_BASE + g * LANES + l];
        assign update_options[g] = active[g * LANES + l];
      end else begin : g_none
        assign ff_options[g] = 20'd0;
        assign update_options[g] = 20'd0;
      end
    end

    assign lane_update_sample[l] = update_options[lane_group];

    always_ff @(posedge clk) begin
      lane_sample[l] <= ff_options[lane_group];
    end
  end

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
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) fifo_write |-> (count < 5'(DEPTH)))
    else $error("sample FIFO overflow");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (win_advance || win_replace) |-> (count >= 5'd2))
    else $error("sample pair taken from a short FIFO");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) prefetch_pop |-> (count != 5'd0))
    else $error("prefetch sample taken from an empty FIFO");

`endif

endmodule
