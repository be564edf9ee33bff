# Top routing

source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/clock_access.tcl

load_stage cts
pad_large_cells
set_propagated_clock [all_clocks]

# Delay the roots of clk_fe and clk_reg to the core tree's mean arrival
# In mode shift one tester clock drives all three trees, and its port registers must lie within 1.2 ns
# of their mean. The core tree balances the top's registers against the engines' insertion and is
# the latest; one top's clk_fe registers then came 1.55 ns before the mean. A chain of buffers after
# each of the two ports brings its tree's mean arrival at the slow corner within one buffer of the
# core tree's. In func the clocks are asynchronous, and each port budget follows its own tree.
estimate_parasitics -placement
set core_arrival [mean_clock_arrival clk_core func_slow]
foreach clock {clk_fe clk_reg} {
    set block [ord::get_db_block]
    set added 0
    while {$added < 40} {
        set arrival [mean_clock_arrival $clock func_slow]
        if {$core_arrival - $arrival < $root_delay_step} {
            break
        }
        set root [[$block findBTerm $clock] getNet]
        insert_buffer -buffer_cell $root_delay_buffer -net [$root getName] \
            -buffer_name ${clock}_root_delay -net_name ${clock}_root_delay
        estimate_parasitics -placement
        incr added
    }
    puts [format "route: %d root buffers on %s, mean arrival %.3f ns against the core's %.3f ns" \
        $added $clock $arrival $core_arrival]
}
detailed_placement

# Route signals up to TopMetal1, which alone crosses the memories upright: they close Metal2 and Metal4,
# and the wires between the buffer channels and around the estimator memory would go round otherwise.
# TopMetal2 belongs to the chip.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-Metal5

# Hold the clock nets above the last buffer level (those that drive a buffer, inverter, clock gate or
# engine) to Metal4 and Metal5, and route them first
set trunks [clock_trunk_nets]
set trunk_names [lmap net $trunks {$net getName}]
set_net_routing -layers Metal4-Metal5 [get_nets $trunk_names]
puts "route: [llength $trunks] clock trunk nets on Metal4 and Metal5"

# Add a diode beside a pin, on the pin's net
proc add_diode {name iterm} {
    set block [ord::get_db_block]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] $name]
    [$diode findITerm A] connect [$iterm getNet]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
}

# Protect the nets that cross an engine's edge
# The engine's abstract does not show the router the metal behind its pins, so a net across the
# edge can break the antenna rule in the merged layout while the router's check passes. Each engine
# input gets a diode beside its pin, and each gate that an engine output drives gets one beside it.
# The clock input is left out. Its leaf buffer stands beside the pin and joins it by a via stack
# and Metal4, the pin's own layer, so the buffer's drain reaches the engine's gate as soon as any
# top metal does. A diode's pin takes no via stack on the track grid, and its jog below Metal4
# would break the clock layer rule.
set diodes 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "dfe_engine"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$iterm isInputSignal]} {
            add_diode antenna_engine_$diodes $iterm
            incr diodes
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    add_diode antenna_engine_$diodes $load
                    incr diodes
                }
            }
        }
    }
}
puts "route: $diodes diodes at the engines' edges"
global_connect
detailed_placement

# Shift the clock cells and ports so that a via stack can reach every trunk pin on a free
# Metal4 track, and legalize the cells around them
align_clock_ports $trunks
settle_clock_cells $trunks

# Leave room on the crowded lower layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15

# Route globally, and report overflow and timing before any repair
global_route -congestion_report_file $flow_out/congestion.rpt
estimate_parasitics -global_routing
report_stage_timing
file rename -force $flow_out/timing.txt $flow_out/global_timing.txt

# Trunks with a slow edge on their global routes get a larger driver
upsize_slow_trunks $trunks $trunk_slew_limit $cts_buffer_sizes 2
estimate_parasitics -global_routing

# Repair on the global routes
# Slew and load first: the wires of the global routes are longer than the placement's estimate, and
# the repairs of the clock stage left some reset nets over their limit on them.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
repair_antennas -iterations 5
detailed_placement
global_route -start_incremental
settle_clock_cells $trunks
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing
file rename -force $flow_out/timing.txt $flow_out/repaired_timing.txt

detailed_route -first_nets [get_nets $trunk_names] -output_drc $flow_out/drc.rpt -bottom_routing_layer Metal2 -top_routing_layer TopMetal1

# Signal nets named in a violation left by the router, from its report
proc nets_of_violations {report} {
    set nets {}
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        foreach source [split [string trim $sources] " "] {
            if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
                lappend nets $name
            }
        }
    }
    close $file
    return [lsort -unique $nets]
}

# Route again, below TopMetal1, each net that a violation is left on
# A TopMetal1 wire that drops onto a memory between its Metal5 straps can end in a spacing fault that
# the router's rounds do not open; below TopMetal1 the net goes round the memory instead.
set left [nets_of_violations $flow_out/drc.rpt]
if {[llength $left]} {
    puts "route: routing again below TopMetal1: $left"
    set_net_routing -layers Metal2-Metal5 [get_nets $left]
    global_route -start_incremental
    foreach name $left {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $flow_out/drc.rpt -bottom_routing_layer Metal2 -top_routing_layer TopMetal1
}

# Route the trunks again from Metal4 up, so that via stacks reach their pins, and put on
# stacks the pins that the router still reaches by a jog below Metal4
reroute_clock_trunks $trunks TopMetal1
stack_clock_access $trunks $flow_out/drc_stack.rpt TopMetal1
release_clock_cells $trunks

# Bridge the antenna faults that the trunks' long Metal4 runs leave
# The stacks' wires are written by script, which the earlier repair leaves alone. A bridge
# keeps the trunk on Metal4 and Metal5, where a diode's pin would need a jog below Metal4.
repair_antennas -jumper_only
detailed_route -output_drc $flow_out/drc.rpt -bottom_routing_layer Metal2 -top_routing_layer TopMetal1

# Check the layout
detailed_route -check_only -output_drc $flow_out/drc.rpt -bottom_routing_layer Metal2 -top_routing_layer TopMetal1
check_antennas -report_file $flow_out/antennas.rpt

report_stage_timing
save_stage -def
