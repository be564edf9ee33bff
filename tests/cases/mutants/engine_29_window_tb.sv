// Sample window against its mutant 29

module engine_29_window_tb;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              smp_in_valid;
  logic              smp_in_next;
  logic [19:0]       smp_in_data;
  logic              win_advance;
  logic              win_replace;
  logic              win_flush;
  logic              prefetch_pop;
  logic              prefetch_direct;
  logic              win_flip;
  logic [2:0]        lane_group;
  logic [4:0]        count_design;
  logic [4:0]        count_mutant;
  logic [1:0]        next_design;
  logic [1:0]        next_mutant;
  logic              credit_design;
  logic              credit_mutant;
  logic [3:0][19:0]  lane_design;
  logic [3:0][19:0]  lane_mutant;
  logic [3:0][19:0]  update_design;
  logic [3:0][19:0]  update_mutant;
  int unsigned       seed;
  longint            cycles;
  bit                overfill;
  longint            full_writes = 0;
  longint            output_differences = 0;
  longint            marker_differences = 0;
  logic [79:0]       checksum = '0;

  always #5 clk = ~clk;

  sample_window u_design (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0),
    .smp_in_valid(smp_in_valid), .smp_in_next(smp_in_next), .smp_in_data(smp_in_data),
    .fifo_count(count_design), .head_next(next_design), .credit_pulse(credit_design),
    .win_advance(win_advance), .win_replace(win_replace), .win_flush(win_flush),
    .prefetch_pop(prefetch_pop), .prefetch_direct(prefetch_direct), .win_flip(win_flip),
    .lane_group(lane_group), .lane_sample(lane_design), .lane_update_sample(update_design)
  );

  sample_window_mutant u_mutant (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0),
    .smp_in_valid(smp_in_valid), .smp_in_next(smp_in_next), .smp_in_data(smp_in_data),
    .fifo_count(count_mutant), .head_next(next_mutant), .credit_pulse(credit_mutant),
    .win_advance(win_advance), .win_replace(win_replace), .win_flush(win_flush),
    .prefetch_pop(prefetch_pop), .prefetch_direct(prefetch_direct), .win_flip(win_flip),
    .lane_group(lane_group), .lane_sample(lane_mutant), .lane_update_sample(update_mutant)
  );

  // Compare every output at each rising edge, before the edge acts. A marker of head_next counts only
  // on an entry that holds a sample, because the engine reads the markers only in assertions.
  always @(posedge clk) begin
    if (rst_n) begin
      checksum = {checksum[78:0], checksum[79]} ^ lane_design;
      if (count_design != count_mutant || credit_design != credit_mutant || lane_design != lane_mutant
          || update_design != update_mutant) begin
        output_differences++;
      end
      if ((count_design >= 5'd1 && next_design[0] != next_mutant[0])
          || (count_design >= 5'd2 && next_design[1] != next_mutant[1])) begin
        marker_differences++;
      end
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    overfill = $test$plusargs("overfill");
    void'($urandom(seed));
    {smp_in_valid, smp_in_next, win_advance, win_replace, win_flush, prefetch_pop, prefetch_direct, win_flip} = '0;
    smp_in_data = '0;
    lane_group = '0;

    // release the reset
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    if (overfill) begin
      $display("window: seed %0d, samples also into a full FIFO", seed);
    end else begin
      $display("window: seed %0d, samples only into free entries", seed);
    end

    // Drive random moves 1 ns after each edge, as the engine's registers do. Pops keep to the
    // FIFO count as the engine's control does, and writes keep to free entries unless overfilled.
    for (cycles = 0; cycles < 2_000_000; cycles++) begin
      @(posedge clk);
      #1;
      smp_in_valid = ($urandom % 100) < 60 && (overfill || count_design < 5'd16);
      if (smp_in_valid && count_design == 5'd16) begin
        full_writes++;
      end
      smp_in_next = 1'($urandom);
      smp_in_data = 20'($urandom);
      prefetch_direct = smp_in_valid && ($urandom % 100) < 5;
      win_advance = count_design >= 5'd2 && ($urandom % 100) < 25;
      win_replace = !win_advance && count_design >= 5'd2 && ($urandom % 100) < 5;
      prefetch_pop = !win_advance && !win_replace && count_design != 5'd0 && ($urandom % 100) < 10;
      win_flip = ($urandom % 100) < 3;
      win_flush = ($urandom % 100) < 2;
      lane_group = 3'($urandom % 6);
    end

    $display("window: %0d cycles, %0d writes into a full FIFO, %0d cycles with other outputs, %0d with other markers",
             cycles, full_writes, output_differences, marker_differences);
    $display("window: lane sample checksum %h", checksum);
    $finish;
  end

endmodule
