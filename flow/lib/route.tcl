# Routing

source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/clock_access.tcl

load_stage cts
pad_large_cells
set_propagated_clock [all_clocks]

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Hold the clock nets above the last buffer level to Metal4 and Metal5, and route them first
set trunks [clock_trunk_nets]
set trunk_names [lmap net $trunks {$net getName}]
set_net_routing -layers Metal4-Metal5 [get_nets $trunk_names]
puts "clock trunks: [llength $trunks] nets on Metal4 and Metal5"

# Shift the clock cells and ports so that a via stack can reach every trunk pin on a free
# Metal4 track, and legalize the cells around them
align_clock_ports $trunks
settle_clock_cells $trunks

# Leave room on the crowded lower layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

global_route -congestion_report_file $flow_out/congestion.rpt
estimate_parasitics -global_routing

# Trunks with a slow edge on their global routes get a larger driver
upsize_slow_trunks $trunks $trunk_slew_limit $cts_buffer_sizes 2
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
repair_antennas -iterations 5
detailed_placement
global_route -start_incremental
settle_clock_cells $trunks
global_route -end_incremental

detailed_route -first_nets [get_nets $trunk_names] -output_drc $flow_out/drc_first.rpt \
    -bottom_routing_layer Metal2 -top_routing_layer Metal5

# Route the trunks again from Metal4 up, so that via stacks reach their pins, and put on
# stacks the pins that the router still reaches by a jog below Metal4
reroute_clock_trunks $trunks Metal5
stack_clock_access $trunks $flow_out/drc_stack.rpt Metal5
release_clock_cells $trunks

# Check the layout, and set the routing layers back for later steps
detailed_route -check_only -output_drc $flow_out/drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
check_antennas -report_file $flow_out/antennas.rpt

report_stage_timing
save_stage -def
