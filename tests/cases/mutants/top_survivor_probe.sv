// Survivor probe of the top

// Bound into dfe_top for tests/cases/mutants/top_survivors.sh only. For each of the three surviving
// mutants it counts the cycles in which the mutated expression would take another value than the design's,
// and the cycles in which that value would reach a register that differs afterwards. The counts are printed
// at the end of the run.
module top_survivor_probe
  import dfe_pkg::NUM_ENGINES, dfe_pkg::NUM_CHANNELS;
(
  input logic                                  clk_core,
  input logic                                  rst_n,

  // mutant 26
  input logic                                  forward_hit,
  input logic                                  forward_gap,
  input logic                                  forward_last_valid,
  input logic [3:0]                            forward_last_channel,
  input logic [NUM_CHANNELS-1:0]               forward_follow,
  input logic [3:0]                            idle_take_channel,
  input logic                                  sample_accept,
  input logic [4:0]                            sample_count,

  // mutant 102
  input logic [NUM_ENGINES-1:0]                run_copy,
  input logic [NUM_CHANNELS-1:0][1:0]          queue_valid,
  input logic [NUM_CHANNELS-1:0]               head_open,
  input logic [NUM_CHANNELS-1:0]               at_start,
  input logic [NUM_CHANNELS-1:0]               settle,
  input logic [NUM_CHANNELS-1:0]               inflight,
  input logic [NUM_CHANNELS-1:0]               stream_owned,
  input logic [NUM_CHANNELS-1:0]               drop_pending,
  input logic [NUM_CHANNELS-1:0]               open_ready,

  // mutant 108
  input logic [NUM_ENGINES-1:0][1:0][20:0]     entries_stepped,
  input logic [1:0]                            issue_turn,
  input logic                                  chosen_cont,
  input logic [1:0]                            chosen_member,
  input logic                                  fire,
  input logic [NUM_ENGINES-1:0]                kill_valid
);

  // stream entry fields, as packed in burst_sequencer
  localparam int VALID = 20;
  localparam int ZERO = 19;
  localparam int MEMBER = 16;

  logic [3:0] shadow_last;
  logic       shadow_gap;
  logic       gap_differs;
  int         last_differs;
  int         gap_flags_differ;
  int         gap_flags_used;
  int         opens;
  int         opens_near_stream_end;
  int         closest_open;
  int         since_owned[NUM_CHANNELS];
  int         owned_opens[NUM_CHANNELS];
  int         conts;
  int         kills;
  int         zero_tail_conts;

  initial begin
    last_differs = 0;
    gap_flags_differ = 0;
    gap_flags_used = 0;
    opens = 0;
    opens_near_stream_end = 0;
    closest_open = 1000;
    foreach (since_owned[c])
      since_owned[c] = 1000;
    foreach (owned_opens[c])
      owned_opens[c] = 0;
    conts = 0;
    kills = 0;
    zero_tail_conts = 0;
  end

  // Model the mutated register of 26, which loads in the cycles without a forwarded sample
  always @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      shadow_last <= '0;
    end else if (!forward_hit) begin
      shadow_last <= idle_take_channel;
    end
  end

  assign shadow_gap = !(forward_last_valid && (shadow_last == idle_take_channel)
                        && forward_follow[idle_take_channel]);

  // Count where each mutant's expression would differ
  always @(posedge clk_core) begin
    if (rst_n === 1'b1) begin
      if (shadow_last != forward_last_channel) begin
        last_differs++;
      end

      // A gap flag matters only when the estimator takes the sample with a count other than 0
      if (gap_differs && sample_accept) begin
        gap_flags_differ++;
        if (sample_count != 5'd0) begin
          gap_flags_used++;
          $display("PROBE 26: gap flag differs at count %0d at %0.1f ns", sample_count, $realtime);
        end
      end
      gap_differs <= forward_hit && (shadow_gap != forward_gap);

      for (int c = 0; c < NUM_CHANNELS; c++) begin
        if (open_ready[c]) begin
          opens++;
          if (since_owned[c] <= 8) begin
            opens_near_stream_end++;
          end
          if (since_owned[c] < closest_open) begin
            closest_open = since_owned[c];
          end
        end
        if (stream_owned[c]) begin
          since_owned[c] = 0;
        end else if (since_owned[c] < 1000) begin
          since_owned[c]++;
        end
        if (run_copy[c / 4] && queue_valid[c][0] && !head_open[c] && at_start[c] && !settle[c] && !inflight[c]
            && stream_owned[c] && !drop_pending[c]) begin
          owned_opens[c]++;
          $display("PROBE 102: channel %0d could open while its stream runs at %0.1f ns", c, $realtime);
        end
      end

      if (fire && chosen_cont) begin
        conts++;
      end
      kills += $countones(kill_valid);
      begin
        logic [20:0] tail;
        tail = entries_stepped[issue_turn][entries_stepped[issue_turn][1][VALID]];
        if (chosen_cont && tail[VALID] && tail[ZERO] && (tail[MEMBER+:2] == chosen_member)) begin
          zero_tail_conts++;
          $display("PROBE 108: cont on a zeroed tail at %0.1f ns", $realtime);
        end
      end
    end else begin
      gap_differs <= 1'b0;
      foreach (since_owned[c])
        since_owned[c] = 1000;
    end
  end

  final begin
    int owned_total;
    owned_total = 0;
    foreach (owned_opens[c])
      owned_total += owned_opens[c];
    $display("PROBE 26: forward_last_channel differs in %0d cycles, gap flag differs on %0d taken samples, %0d of them at a count other than 0",
             last_differs, gap_flags_differ, gap_flags_used);
    $display("PROBE 102: %0d opens, %0d of them within 8 cycles of the end of the channel's stream (closest %0d); %0d could open while owned, %0d on channel 15",
             opens, opens_near_stream_end, closest_open, owned_total, owned_opens[15]);
    $display("PROBE 108: %0d conts, %0d kills, %0d conts on a zeroed tail", conts, kills, zero_tail_conts);
  end

endmodule

bind dfe_top top_survivor_probe u_survivor_probe (
  .clk_core(clk_core),
  .rst_n(rst_core_sync_n),
  .forward_hit(u_burst_sequencer.forward_hit),
  .forward_gap(u_burst_sequencer.forward_gap),
  .forward_last_valid(u_burst_sequencer.forward_last_valid),
  .forward_last_channel(u_burst_sequencer.forward_last_channel),
  .forward_follow(u_burst_sequencer.forward_follow),
  .idle_take_channel(u_burst_sequencer.idle_take_channel),
  .sample_accept(u_ingress_estimator.sample_accept),
  .sample_count(u_ingress_estimator.sample_count),
  .run_copy(u_burst_sequencer.run_copy),
  .queue_valid(u_burst_sequencer.queue_valid),
  .head_open(u_burst_sequencer.head_open),
  .at_start(u_burst_sequencer.at_start),
  .settle(u_burst_sequencer.settle),
  .inflight(u_burst_sequencer.inflight),
  .stream_owned(u_burst_sequencer.stream_owned),
  .drop_pending(u_burst_sequencer.drop_pending),
  .open_ready(u_burst_sequencer.open_ready),
  .entries_stepped(u_burst_sequencer.entries_stepped),
  .issue_turn(u_burst_sequencer.issue_turn),
  .chosen_cont(u_burst_sequencer.chosen_cont),
  .chosen_member(u_burst_sequencer.chosen_member),
  .fire(u_burst_sequencer.fire),
  .kill_valid(u_burst_sequencer.kill_valid)
);
