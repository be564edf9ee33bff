# Top ECO on the routed database

source flow/lib/setup.tcl
source flow/lib/floorplan.tcl

load_stage route
pad_large_cells
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Time the routed wires
set_extraction_rules_file $::env(FLOW_RCX)
extract_parasitics -for_timing

# Note each net's pins and each cell's place before the repair
set pins_before {}
foreach net [$block getNets] {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}
set places_before {}
foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# Repair slew and load on the routed nets
# Both modes hold scan_en and test_mode constant, so the timer sees no slew on their trees and no
# stage repairs them, while sign-off judges their slew: on one top the scan enable tree kept an
# inverter of drive 1 on 1.3 mm of wire, 2.71 ns of slew at the slow corner. The case analysis is
# taken off for the repair, and the constraints are read again after it.
foreach {mode sdc} $::env(FLOW_MODES) {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en test_mode}]
}
repair_design -slew_margin 10 -cap_margin 10
foreach {mode sdc} $::env(FLOW_MODES) {
    read_sdc -mode $mode $sdc
    set_propagated_clock [all_clocks]
}

# Repair setup on the extracted wires with a margin
# The worst paths of the sequencer ran through drive-1 gates on 40 to 60 fF of routed wire, which
# the estimates of the earlier stages had put lower, and passed sign-off by 2 ps.
repair_timing -setup -setup_margin 0.15

# Legalize only the new and resized cells
# The clock cells keep their places on the via stack tracks, and the other cells their routed pins.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places_before $name]
        && [lindex [dict get $places_before $name] 2] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Route again every net whose pins changed or whose cells moved or were resized
set touched {}
foreach net [$block getNets] {
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set touched $name 1
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
        if {![dict exists $places_before [$inst getName]] || [dict get $places_before [$inst getName]] ne $now} {
            dict set touched $name 1
            break
        }
    }
}
puts "eco: [dict size $touched] nets to route again"
global_route -start_incremental
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $flow_out/drc.rpt -bottom_routing_layer Metal2 -top_routing_layer TopMetal1
check_antennas -report_file $flow_out/antennas.rpt

report_stage_timing
save_stage -def
