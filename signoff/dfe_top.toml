# Segura-DFE top level with four engine partitions
include = "signoff/dfe_top.limits.toml"
design = "designs/dfe_top.json"
patience = 3                   # the merged top is about ten times the engine's area

[files]
synth = "build/dfe_top/synth/synth.v"
def = "build/dfe_top/finish/finish.def"
gds = "build/dfe_top/finish/finish.gds"

# The kit's extra DRC rules take about two hours on the merged top, against about forty minutes for
# the main rules. A whole run leaves them out, as a release does, and `make drc-extra LEVEL=dfe_top`
# runs them on the same GDS from a copy of this file with them switched on.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The engine's timing models are those written on its own sign-off parasitics (make handoff-models),
# which the top's layout reads too. The early check in CI, which runs before any engine sign-off,
# takes the views stage's models instead (-D engine_timing=build/dfe_engine/views).
[vars]
engine_timing = "build/dfe_engine/handoff_models"

[[macro]]
name = "dfe_engine"
lef = "build/dfe_engine/views/dfe_engine.lef"
gds = "build/dfe_engine/finish/finish.gds"
lib = { slow = "$engine_timing/dfe_engine_slow_1p08V_125C.lib", typical = "$engine_timing/dfe_engine_typ_1p20V_25C.lib", fast = "$engine_timing/dfe_engine_fast_1p32V_m40C.lib" }
report = "build/signoff/dfe_engine/report.json"

[[mode]]
name = "func"
sdc = ["constraints/dfe_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfe_top/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, "u_engine*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# mode shift: one tester clock drives every clock port and test_mode bypasses the reset synchronizers
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fe_n", "rst_reg_n"]
modes = ["shift"]
reason = "in shift mode test_mode bypasses every reset synchronizer, so the reset pins reach the registers' resets directly; the tester holds them inactive while it shifts"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_engine0.rst_core_n", "u_engine1.rst_core_n", "u_engine2.rst_core_n", "u_engine3.rst_core_n"]
modes = ["func"]
reason = "each engine releases the core reset through its own two-stage synchronizer, which the engine's own sign-off checks"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fe_n", "rst_reg_n"]
to = ["u_core_reset.stage", "u_fe_reset.stage", "u_reg_bank.u_reg_reset.stage"]
modes = ["func"]
reason = "each reset pin clears the reset synchronizer of its own domain at once, and the synchronizer releases it two edges after the pin rises"

# Every other path of a reset pin ends in a data synchronizer, in its own domain or another one.
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_fe_n"]
modes = ["func"]
reason = "the buffer reset pins are sampled as data by two-flop synchronizers, so the logic that reads them sees the fall and the rise of each reset only at its own clock's edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage"]
to = ["u_reg_bank.u_core_ready.meta"]
modes = ["func"]
reason = "the register port samples the core reset synchronizer's output as data (core_ready), so its fall and its release reach the port's logic only at clk_reg edges"

[[crossing]]
scheme = "synchroniser"
from = ["g_buffer[*].u_burst_buffer.release_gray", "g_buffer[*].u_burst_buffer.write_gray", "u_reg_bank.done_level", "u_reg_bank.request_level"]
modes = ["func"]
reason = "Gray-coded buffer pointers that change one bit a cycle, and the register port's four-phase request and done levels"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bank.hold_write", "u_reg_bank.hold_addr", "u_reg_bank.hold_wdata", "u_reg_bank.core_result"]
modes = ["func"]
reason = "request fields and read result held stable by the four-phase handshake while the synchronized request or done level is high"

# Port budgets in the mode that the specification's budgets leave open. The scan ports carry only
# the shift path in func, and take the descriptors' 4.0 ns against the core clock, where the chains
# end. In shift the functional ports keep their func budgets against the tester clock.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = "dsc_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "sym_*"
modes = ["shift"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at each change of clock domain and at each engine entry of the scan chains, placed by the scan stitching"
