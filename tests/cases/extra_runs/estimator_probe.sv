// Estimator update probe

// The adapt_off run must place CTRL = 0 in a chosen cycle of an update, which the ports do not show. This
// probe is bound into ingress_estimator for that run only and passes each update's start, and the cycle of
// the update in which adapt_enable fell, to the testbench.
module estimator_probe (
  input logic       clk_core,
  input logic       busy,
  input logic       adapt_enable,
  input logic [3:0] idle_take_channel
);

  real edge_ns;
  int cycle;
  logic busy_before;
  logic enable_before;

  initial begin
    dfe_tb.adapt_probe = 1'b1;
    edge_ns = 0.0;
    cycle = -1;
    busy_before = 1'b1;
    enable_before = 1'b0;
  end

  always @(posedge clk_core)
    edge_ns = $realtime;

  // count the cycles of an update from the edge at which busy rose
  always @(negedge clk_core) begin
    if (busy === 1'b1 && busy_before !== 1'b1) begin
      cycle = 0;
      dfe_tb.adapt_starts++;
      dfe_tb.adapt_start_ns = edge_ns;
      dfe_tb.adapt_start_channel = int'(idle_take_channel);
    end else if (busy === 1'b1) begin
      cycle++;
    end else begin
      cycle = -1;
    end
    if (adapt_enable === 1'b0 && enable_before === 1'b1) begin
      dfe_tb.adapt_off_cycle = cycle;
      dfe_tb.adapt_off_channel = (cycle >= 0) ? dfe_tb.adapt_start_channel : -1;
      dfe_tb.adapt_off_ns = edge_ns;
    end
    busy_before = busy;
    enable_before = adapt_enable;
  end

endmodule

bind ingress_estimator estimator_probe u_estimator_probe (
  .clk_core(clk_core),
  .busy(busy),
  .adapt_enable(adapt_enable),
  .idle_take_channel(idle_take_channel)
);
