# Flow setup

set flow_level $::env(FLOW_LEVEL)
set flow_top $::env(FLOW_TOP)
set flow_build $::env(FLOW_BUILD)
set flow_stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "check"}]
set flow_out $flow_build/$flow_stage

# Read the cell and macro views of both corners
proc read_libraries {} {
    foreach lib [concat $::env(FLOW_LIBS_SLOW) $::env(FLOW_LIBS_FAST)] {
        read_liberty $lib
    }
}

# Start a stage from the synthesized netlist
proc load_netlist {netlist} {
    read_lef $::env(FLOW_TECH_LEF)
    foreach lef $::env(FLOW_LEFS) {
        read_lef $lef
    }
    read_libraries
    read_verilog $netlist
    link_design $::flow_top
    load_constraints
}

# Start a stage from the database of the stage before. Behind the clock tree the
# port budgets count from the tree's mean arrival, which the constraints find only
# with clock_tree_built set, and the clocks are propagated.
proc load_stage {stage} {
    read_db $::flow_build/$stage/$stage.odb
    read_libraries
    set ::clock_tree_built [expr {$stage ni {floorplan place}}]
    load_constraints
}

# Time every mode at the slow and the fast corner; the main mode's slow corner comes first
proc load_constraints {} {
    foreach {mode sdc} $::env(FLOW_MODES) {
        read_sdc -mode $mode $sdc
        if {[info exists ::clock_tree_built] && $::clock_tree_built} {
            set_propagated_clock [all_clocks]
        }
    }
    foreach {mode sdc} $::env(FLOW_MODES) {
        define_scene ${mode}_slow -mode $mode -liberty $::env(FLOW_LIBS_SLOW)
        define_scene ${mode}_fast -mode $mode -liberty $::env(FLOW_LIBS_FAST)
    }
    set_scene [main_scene]
    source $::env(FLOW_RC)
    set_kit_cut_resistances
}

# Give every via the kit's resistance for each cut
# The platform's RC file sets Via1 to Via4 at 2 ohm and TopVia1 at 0.4, a tenth of the technology
# LEF's, and the value goes into the database, where extraction reads it. Sign-off extracts with the
# LEF's values, and the clock trunks reach their pins on stacks of three or four cuts, so the flow
# read the clock branches early. The estimates and the extraction now take the LEF's values.
proc set_kit_cut_resistances {} {
    set file [open $::env(FLOW_TECH_LEF)]
    set layer ""
    set cut 0
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set resistances $layer $ohms
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
            set cut 0
        }
    }
    close $file
    foreach via {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
        if {![info exists resistances] || ![dict exists $resistances $via]} {
            error "setup: no resistance for $via in $::env(FLOW_TECH_LEF)"
        }
        set_layer_rc -via $via -resistance [expr {[dict get $resistances $via] / 1000.0}]
    }
}

proc main_scene {} {
    return "[lindex $::env(FLOW_MODES) 0]_slow"
}

# Save the stage's database, and its DEF and netlist for the open tools and checks
proc save_stage {args} {
    set base $::flow_out/$::flow_stage
    write_db $base.odb.new
    if {"-def" in $args} {
        write_def $base.def
        write_verilog $base.v
    }
    file rename -force $base.odb.new $base.odb
}

# Report setup and hold of every scene into the stage's folder, in ns. Latch ends
# (the scan lockup latches) borrow time and always read 0, so the setup figure of
# the main scene is also given for the edge-triggered ends and the ports alone.
proc report_stage_timing {} {
    set file [open $::flow_out/timing.txt w]
    foreach scene [sta::scenes] {
        set setup [expr {1e9 * [sta::worst_slack_scene $scene max]}]
        set tns [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}]
        set hold [expr {1e9 * [sta::worst_slack_scene $scene min]}]
        set hold_tns [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]
        puts $file [format "%-12s setup_wns %8.3f  setup_tns %10.3f  hold_wns %8.3f  hold_tns %10.3f" \
            [$scene name] [expr {$setup < 0 ? $setup : 0.0}] $tns [expr {$hold < 0 ? $hold : 0.0}] $hold_tns]
    }
    set worst ""
    foreach end [find_timing_paths -path_delay max -scenes [main_scene] -group_path_count 100 -sort_by_slack] {
        if {![$end is_latch_check]} {
            set worst [format "%.3f at %s" [expr {1e9 * [$end slack]}] [get_full_name [$end pin]]]
            break
        }
    }
    puts $file "[main_scene] worst setup slack without latch ends: $worst"
    close $file
    report_checks -scenes [main_scene] -path_delay max -group_path_count 20 -fields {fanout capacitance} \
        > $::flow_out/setup_paths.txt
    report_checks -path_delay min -group_path_count 10 > $::flow_out/hold_paths.txt
    report_design_area > $::flow_out/area.txt
}

# level settings
source flow/$flow_level/setup.tcl
