# Top constraints, mode func

# functional clocks
create_clock -name clk_core -period 7.30 [get_ports clk_core]
create_clock -name clk_fe -period 9.7656 [get_ports clk_fe]
create_clock -name clk_reg -period 20.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.219 [get_clocks clk_core]
set_clock_uncertainty -setup 0.293 [get_clocks clk_fe]
set_clock_uncertainty -setup 0.600 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_fe clk_reg}]
set core_clock clk_core
set fe_clock clk_fe
set reg_clock clk_reg

# Hold the scan multiplexers and the reset bypass in their functional position
set_case_analysis 0 [get_ports test_mode]
# Shift is off in functional mode; the shift mode times scan_en
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]

# scan ports
# They carry only the shift path here, which mode shift budgets. No budget of the specification
# applies in func, and sign-off's constraint check takes at least 4.0 ns outside for such ports, so
# they get 4.0 ns, the inputs against the front-end clock of the flops where the chains start, the
# outputs against the core clock of the engines where they end.
set_input_delay {*}$fe_outside -max 4.0 [get_ports {scan_in[*]}]
set_input_delay {*}$fe_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 4.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# front end to core
# Gray-coded write pointers of the eight burst buffers and the front-end reset copy, each into a
# two-flop synchronizer in clk_core. The bound keeps the pointer bits within one core period of each
# other; the SRAM carries the words themselves.
set_max_delay 7.3 -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks clk_core]
# No hold check between asynchronous clocks; the synchronizers take any arrival
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks clk_core]

# core to front end
# Gray-coded release pointers of the sixteen channel regions and the core reset copy, each into a
# two-flop synchronizer in clk_fe.
set_max_delay 7.3 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fe]
# No hold check between asynchronous clocks; the synchronizers take any arrival
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fe]

# register port to core
# Four-phase handshake: reg_req through a two-flop synchronizer into clk_core, with address, write
# data and direction held stable in clk_reg flops until the acknowledge returns (qualified crossing).
set_max_delay 7.3 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# No hold check between asynchronous clocks; the handshake holds the data
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# core to register port
# Acknowledge through a two-flop synchronizer into clk_reg; read data held stable in clk_core flops
# until the requester drops reg_req (qualified crossing).
set_max_delay 7.3 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# No hold check between asynchronous clocks; the handshake holds the data
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# front end to register port
# No functional signal crosses here. The scan chains pass from the clk_fe flops to the clk_reg flops
# through a lockup latch, and their scan inputs are timed in func too, though scan_en holds them off.
# Set them only once the chains are stitched: a netlist without chains has no path here.
if {[llength [get_cells -quiet -hierarchical scan_lockup_*]] > 0} {
    set_max_delay 7.3 -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks clk_reg]
    # No hold check between asynchronous clocks; the lockup latch passes the scan data in shift alone
    set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks clk_reg]
}
