# Equalizer engine partition, placed four times in dfe_top.
kind = "block"
kit = "ihp-sg13g2"
cells = 76000                  # twice the planned 38,000 cells, corrected from the first synthesis at LANES = 4

[limits]
ir_drop_pct = 1.5              # half of the block's 3% static drop; the top takes the other half

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # grid on Metal5 and TopMetal1

[timing]
max_delay_ns = 7.3             # asynchronous reset input into its synchronizer

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.30               # 137 MHz at slow_1p08V_125C
uncertainty_ns = [0.05, 0.219] # hold 50 ps; setup 3% of the period

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 1.2]

# Outline of RTL freeze: 1,386.24 by 1,179.36 um at 50% utilization
[[goal]]
figure = "die_area_um2"
max = 1634877
