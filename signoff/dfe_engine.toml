# Equalizer engine partition
include = "signoff/dfe_engine.limits.toml"
design = "designs/dfe_engine.json"

# build folder of the flow; make passes its own (-D build=...)
[vars]
build = "build"

[files]
synth = "$build/dfe_engine/synth/synth.v"
def = "$build/dfe_engine/finish/finish.def"
gds = "$build/dfe_engine/finish/finish.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# the burst buffers' SRAM, which the top-level testbench around the engine instantiates
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The top-level testbench as an extra bench. An extra bench takes no instance key, so the engine's RTL,
# mutants included, stands in all four engine places of dfe_top. It drives the engines only as the top
# does. Its load, its resets of the other domains and its register traffic add to the coverage and
# mutant figures outside a release, where only the design's own bench counts.
[[extra_bench]]
top = "dfe_tb"
files = ["rtl/common/sync_bit.sv", "rtl/common/sram_2p_256x32.sv", "rtl/top/*.sv", "model/dfe_model_pkg.sv",
         "tb/dfe_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload", "+test=bursts", "+test=long", "+test=stall", "+test=registers", "+test=alternate",
            "+test=slices", "+test=budget", "+test=reset_fe +verilator+rand+reset+2 +verilator+seed+10",
            "+test=reset_core +verilator+rand+reset+2 +verilator+seed+11", "+test=reset_reg",
            "+test=reset_all +verilator+rand+reset+2"]

[[mode]]
name = "func"
sdc = ["constraints/dfe_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfe_engine/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the head of each scan chain, placed by the scan stitching"

[[allow]]
what = "unread_input"
names = ["cmd_data[31]", "smp_next"]
reason = "cmd_data[31] is the zero flag of the slice command, which needs no change in the engine (its samples arrive as zeros), and smp_next marks the first sample of a slice, which the engine only checks in assertions since it counts each slice's samples itself; both stay in the port list that the top drives"

# Port budgets of the engine, from the top's spine: 55% of the period outside every pin
# leaves the top its register, a repeater and about 1 mm of route, and the engine a pin
# buffer and the register next to the pin.
[[timing.port]]
name = "*"
input_pct = [0, 55]
output_pct = [0, 55]
driver = "sg13g2_buf_4"
load_ff = 20

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous reset input, released through the engine's own two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "in shift mode test_mode bypasses the reset synchronizer, so the reset pin reaches every register's reset directly; the tester holds it inactive while it shifts"

# The kit's slow Liberty gives the SRAM's read data a max_capacitance of 6.4e-14 pF,
# far below the input capacitance of any cell, so no load meets it. Each read data
# pin drives one register fixed right below it, and these pins are held to the
# range of the SRAM's output tables (64 fF) in place of that limit.
[[timing.macro_pin]]
name = ["u_context.u_sram.u_macro/A_DOUT*"]
reason = "the SRAM Liberty's A_DOUT max_capacitance of 6.4e-14 pF lies below every cell's input capacitance"
