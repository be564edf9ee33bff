# Segura-DFE top level, with four hardened dfe_engine partitions.
kind = "block"
kit = "ihp-sg13g2"
cells = 86000                  # twice the planned 43,000 cells of the top's own, corrected from the first synthesis

[limits]
ir_drop_pct = 1.5              # half of the block's 3% static drop; each engine takes the other half

[routing]
top_layer = "TopMetal1"        # TopMetal2 belongs to the chip
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.3             # Gray pointers fe to core, register handshake, asynchronous resets

# Functional clocks, asynchronous to each other
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.30               # 137 MHz at slow_1p08V_125C
uncertainty_ns = [0.05, 0.219] # hold 50 ps; setup 3% of the period

[[timing.clock]]
name = "clk_fe"
modes = ["func"]
period_ns = 9.7656             # 102.4 MHz
uncertainty_ns = [0.05, 0.293]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 20.0               # 50 MHz
uncertainty_ns = [0.05, 0.6]

# Scan shift at 25 MHz on every clock port
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Port budgets, from the mean clock arrival at the registers
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = "dsc_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]         # 40% of the shift period each way
output_ns = [0.0, 16.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Sustained workload: sixteen channels at 5.12 Msym/s
[[goal]]
figure = "bench_throughput_msym_s"
min = 81.5

# Outline of RTL freeze: the 5,652.48 by 2,826.24 um box, its north-east quarter notched for the FEC decoder
[[goal]]
figure = "die_area_um2"
max = 15975266
