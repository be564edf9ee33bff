# ECO on the routed database

source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/clock_access.tcl

load_stage route
pad_large_cells
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Time the routed wires
set_extraction_rules_file $::env(FLOW_RCX)
extract_parasitics -for_timing

# Time the wires as sign-off does at each corner
# The rules are nominal, and sign-off scales their capacitance by 1.12 at the slow corner and by
# 0.88 at the fast one. At nominal capacitance the repair left a drive-1 gate on 153 fF of wire
# (+0.169 ns in the flow, -0.001 ns at sign-off). With the slow wires at the fast corner too, the
# flow read hold 22 ps better than the fast wires give.
write_spef $flow_out/eco_nominal.spef
set file [open $flow_out/eco_nominal.spef]
set text [read $file]
close $file
foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled $text
    if {![regsub -line {^\*C_UNIT 1 PF$} $scaled "*C_UNIT $scale PF" scaled]} {
        error "eco: no capacitance unit of 1 PF in the extracted SPEF"
    }
    set file [open $flow_out/eco_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
    foreach {mode sdc} $::env(FLOW_MODES) {
        read_spef -corner ${mode}_$corner $flow_out/eco_$corner.spef
    }
}

# Read the constraints again on the extracted wires, and the parasitics after them
# The port budgets count from the mean clock arrival, which the constraints read before any wires
# had, so on one engine the input paths read up to 0.041 ns more slack than sign-off gives. A load
# that the constraints set is timed right only once the parasitics are read again.
foreach {mode sdc} $::env(FLOW_MODES) {
    read_sdc -mode $mode $sdc
    set_propagated_clock [all_clocks]
}
foreach corner {slow fast} {
    foreach {mode sdc} $::env(FLOW_MODES) {
        read_spef -corner ${mode}_$corner $flow_out/eco_$corner.spef
    }
}
file delete $flow_out/eco_nominal.spef $flow_out/eco_slow.spef $flow_out/eco_fast.spef

# Note the hold slack of each scene as routed
proc report_hold {title} {
    set file [open $::flow_out/hold.txt a]
    foreach scene [sta::scenes] {
        puts $file [format "%s %s hold %.3f" $title [$scene name] [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
    }
    close $file
}
report_hold routed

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

# Repair hold on the routed wires
# The route stage repairs hold on the global routes, before detailed routing and before the clock
# trunks are routed again on via stacks, which moves the clock arrivals. On one top a scan link
# left that stage with its margin and reached sign-off with +0.009 ns.
report_hold "after setup repair"
repair_timing -hold -hold_margin $eco_hold_margin
report_hold "after hold repair"
report_checks -path_delay min -group_path_count 5 -scenes [lmap scene [sta::scenes] {$scene name}] \
    -format end > $flow_out/hold_ends.txt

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
detailed_route -output_drc $flow_out/drc.rpt -bottom_routing_layer Metal2 -top_routing_layer $route_top_layer

# A piece of a wire at a point, by kind and layer: the index of the first, or -1
proc piece_at {pieces kind layer x y} {
    set index 0
    foreach piece $pieces {
        lassign $piece type name px py
        if {$type eq $kind && $px == $x && $py == $y
            && (($kind eq "via" && [lindex [via_layers $name] 0] eq $layer) || ($kind ne "via" && $name eq $layer))} {
            return $index
        }
        incr index
    }
    return -1
}

# The segment on a layer that starts or ends at a point: its index and its other end, or {}
proc segment_from {pieces layer x y} {
    set index 0
    foreach piece $pieces {
        lassign $piece type name x1 y1 - x2 y2
        if {$type eq "segment" && $name eq $layer} {
            if {$x1 == $x && $y1 == $y} {
                return [list $index $x2 $y2]
            }
            if {$x2 == $x && $y2 == $y} {
                return [list $index $x1 $y1]
            }
        }
        incr index
    }
    return {}
}

# Move a trunk's stack off a reserved track
# Where a clock pin's Via1 stands on a reserved Metal4 track, the router jogs on Metal3 to the next
# track for its Via3, and the pin's one free track lies on the reserved track's other side, so the
# stack planner finds no Metal4 jog that keeps clear of it. The whole stack, the trunk's Metal4 run
# above it and the Via4 at its top move to the free track, and the Metal5 run reaches over.
proc move_reserved_stacks {trunks} {
    set moved {}
    foreach iterm [trunk_pins $trunks] {
        set net [$iterm getNet]
        set pieces [wire_pieces [$net getWire]]
        set boxes [pin_boxes $iterm]
        set index 0
        foreach piece $pieces {
            lassign $piece type name x1 y
            incr index
            if {$type ne "via" || [lindex [via_layers $name] 0] ne "Metal1" || ![reserved_track $x1]
                || ![box_inside [list $x1 $y $x1 $y] $boxes]} {
                continue
            }
            set via2 [piece_at $pieces via Metal2 $x1 $y]
            set jog [segment_from $pieces Metal3 $x1 $y]
            if {$via2 < 0 || $jog eq {}} {
                continue
            }
            lassign $jog jog_index xt yt
            set via3 [piece_at $pieces via Metal3 $xt $yt]
            set run [segment_from $pieces Metal4 $xt $yt]
            if {$yt != $y || $via3 < 0 || $run eq {}} {
                continue
            }
            lassign $run run_index xr y2
            set via4 [piece_at $pieces via Metal4 $xr $y2]
            set span [segment_from $pieces Metal5 $xr $y2]
            if {$xr != $xt || $via4 < 0 || $span eq {}} {
                continue
            }
            set free [lsort -command [list by_distance $x1] [free_stack_tracks $boxes]]
            if {![llength $free]} {
                continue
            }
            set xf [lindex $free 0]

            # rewrite the stack, the run and the span's end
            set via1 [expr {$index - 1}]
            set pieces [lreplace $pieces $via1 $via1 [lreplace $piece 2 2 $xf]]
            set pieces [lreplace $pieces $via2 $via2 [lreplace [lindex $pieces $via2] 2 2 $xf]]
            set pieces [lreplace $pieces $via3 $via3 [lreplace [lindex $pieces $via3] 2 2 $xf]]
            set pieces [lreplace $pieces $via4 $via4 [lreplace [lindex $pieces $via4] 2 2 $xf]]
            set segment [lindex $pieces $run_index]
            lset segment 2 $xf
            lset segment 5 $xf
            set pieces [lreplace $pieces $run_index $run_index $segment]
            lassign $span span_index
            set segment [lindex $pieces $span_index]
            if {[lindex $segment 2] == $xr && [lindex $segment 3] == $y2} {
                set segment [lreplace $segment 2 2 $xf]
            } else {
                set segment [lreplace $segment 5 5 $xf]
            }
            set pieces [lreplace $pieces $span_index $span_index $segment]
            set kept [list [least_area_patch Metal3 x {} $xf $y [expr {$xt - $xf}]]]
            set position 0
            foreach other $pieces {
                lassign $other type layer px py
                if {$position == $jog_index} {
                    incr position
                    continue
                }
                if {$type eq "patch" && $py == $y && ($px == $x1 || $px == $xt)} {
                    lappend kept [lreplace $other 2 2 $xf]
                } else {
                    lappend kept $other
                }
                incr position
            }
            write_wire_pieces $net $kept
            lappend moved [list [$net getName] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $xf]]
            break
        }
    }
    puts "eco: [llength $moved] trunk stacks moved off reserved tracks: [join [lmap entry $moved {format "%s (%.2f -> %.2f)" {*}$entry}] {, }]"
    return [lmap entry $moved {lindex $entry 0}]
}

# Route again the other nets that a moved stack meets, around it, and stack the jogs that this
# leaves on other trunks, for a few rounds
for {set round 1} {$round <= 4} {incr round} {
    set moved_nets [move_reserved_stacks [clock_trunk_nets]]
    if {![llength $moved_nets]} {
        break
    }
    drt::check_drc -output_file $flow_out/drc_moved.rpt
    set others {}
    foreach marker [drc_markers $flow_out/drc_moved.rpt] {
        foreach name [lindex $marker 5] {
            if {[string map {\\ {}} $name] ni $moved_nets && $name ni $moved_nets} {
                dict set others $name 1
            }
        }
    }
    foreach name [dict keys $others] {
        set net [find_net $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: round $round, [dict size $others] nets beside the moved stacks routed again"
    detailed_route -output_drc $flow_out/drc.rpt -bottom_routing_layer Metal2 -top_routing_layer $route_top_layer
    stack_clock_access [clock_trunk_nets] $flow_out/drc_stack.rpt $route_top_layer
}

# Trunk pins that the router still reaches by a wire on Metal2 or Metal3
proc jogging_trunk_pins {trunks} {
    set pins {}
    foreach net $trunks {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set ends {}
        foreach piece [wire_pieces $wire] {
            lassign $piece type layer x1 y1 - x2 y2
            if {$type eq "segment" && $layer in {Metal2 Metal3}} {
                lappend ends [list $x1 $y1] [list $x2 $y2]
            }
        }
        if {![llength $ends]} {
            continue
        }
        foreach iterm [trunk_pins [list $net]] {
            set boxes [pin_boxes $iterm]
            foreach end $ends {
                lassign $end x y
                if {[box_inside [list $x $y $x $y] $boxes]} {
                    lappend pins $iterm
                    break
                }
            }
        }
    }
    return $pins
}

# Whether a free stack track of each trunk pin of an instance stays clear of other nets'
# Metal4 shapes over the pin
proc stack_track_clear {inst names wires} {
    set reach [expr {[[[ord::get_db_tech] findLayer Metal4] getWidth] / 2 + [ord::microns_to_dbu 0.21]}]
    set margin [ord::microns_to_dbu 0.6]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![dict exists $names [$net getName]]} {
            continue
        }
        set boxes [pin_boxes $iterm]
        set y1 [expr {[tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 1}]] - $margin}]
        set y2 [expr {[tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 3}]] + $margin}]
        set found 0
        foreach x [free_stack_tracks $boxes] {
            set clear 1
            foreach box $wires {
                lassign $box bx1 by1 bx2 by2
                if {$bx1 < $x + $reach && $bx2 > $x - $reach && $by1 < $y2 && $by2 > $y1} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                set found 1
                break
            }
        }
        if {!$found} {
            return 0
        }
    }
    return 1
}

# Places where a clock cell has stood while its pin still jogged
# The stack planner can accept a place where the router then jogs again, and a cell moved back
# and forth between two such places for every round on one top; a place once tried is not taken
# again.
set tried_places {}
proc note_place {inst x y} {
    dict lappend ::tried_places [$inst getName] [list $x $y]
}
proc tried_place {inst x y} {
    set name [$inst getName]
    return [expr {[dict exists $::tried_places $name] && [list $x $y] in [dict get $::tried_places $name]}]
}

# Move each clock cell whose trunk pin still jogs below Metal4 to the nearest free place, up to
# reach sites either way in its own row or in the two rows on either side, where its pin has a
# stack track clear of other nets' Metal4, and route its nets again, for a few rounds. Another net's Metal4 wire on the pin's only stack
# track makes the stacking take its stack back at every try. Returns the pins left jogging.
proc nudge_jogging_cells {padded reach report top_layer} {
    set site [ord::microns_to_dbu 0.48]
    set block [ord::get_db_block]
    set row_orients {}
    foreach row [$block getRows] {
        set row_height [[$row getBBox] dy]
        dict set row_orients [[$row getBBox] yMin] [$row getOrient]
    }
    for {set round 1} {$round <= 3} {incr round} {
        set trunks [clock_trunk_nets]
        set jogging [jogging_trunk_pins $trunks]
        puts "clock access: round $round, [llength $jogging] trunk pins jog below Metal4:\
            [join [lmap iterm $jogging {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] {, }]"
        if {![llength $jogging]} {
            return {}
        }
        set names [trunk_name_set $trunks]
        set rows [row_cells $padded]
        set reroute {}
        foreach iterm $jogging {
            set inst [$iterm getInst]
            set wires [metal4_wires [dict create [[$iterm getNet] getName] 1]]
            lassign [$inst getLocation] x0 y0
            note_place $inst $x0 $y0
            set orient0 [$inst getOrient]
            set status [$inst getPlacementStatus]
            $inst setPlacementStatus PLACED
            set chosen ""
            foreach shift {0 1 -1 2 -2} {
                set y [expr {$y0 + $shift * $row_height}]
                if {![dict exists $row_orients $y]} {
                    continue
                }
                $inst setOrient [dict get $row_orients $y]
                for {set distance [expr {$shift == 0}]} {$distance <= $reach && $chosen eq ""} {incr distance} {
                    foreach step [lsort -unique [list $distance [expr {-$distance}]]] {
                        set x [expr {$x0 + $step * $site}]
                        if {[tried_place $inst $x $y]} {
                            continue
                        }
                        $inst setLocation $x $y
                        if {![place_clear $inst $x $rows 1]} {
                            continue
                        }
                        if {[stack_score $inst $names] > 0 && [stack_track_clear $inst $names $wires]} {
                            set chosen [list $step $shift]
                            break
                        }
                    }
                }
                if {$chosen ne ""} {
                    break
                }
            }
            if {$chosen eq ""} {
                $inst setOrient $orient0
                $inst setLocation $x0 $y0
                $inst setPlacementStatus $status
                puts "clock access: no free place for [$inst getName] within $reach sites and two rows"
                continue
            }
            $inst setPlacementStatus $status
            set box [$inst getBBox]
            note_place $inst {*}[$inst getLocation]
            dict lappend rows [$box yMin] [list $inst [$box xMin] [$box xMax] 0 1]
            puts "clock access: [$inst getName] moved by [lindex $chosen 0] sites and [lindex $chosen 1] rows"
            foreach pin [$inst getITerms] {
                set net [$pin getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set reroute [$net getName] $net
                }
            }
        }
        if {![dict size $reroute]} {
            return $jogging
        }
        global_route -start_incremental
        dict for {name net} $reroute {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        detailed_route -output_drc $report -bottom_routing_layer Metal2 -top_routing_layer $top_layer
        stack_clock_access [clock_trunk_nets] $report $top_layer
    }
    return [jogging_trunk_pins [clock_trunk_nets]]
}

# Nets other than skip with a Metal4 shape within reach of track x between y1 and y2
proc metal4_nets_near {x y1 y2 reach skip} {
    set layer [[ord::get_db_tech] findLayer Metal4]
    set found {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {[$net getName] eq $skip || $wire eq "NULL"} {
            continue
        }
        $iterator begin $wire
        set near 0
        while {!$near && [$iterator next $shape]} {
            set boxes {}
            if {[$shape isVia]} {
                lassign [$shape getViaXY] vx vy
                foreach box [[$shape getTechVia] getBoxes] {
                    if {[$box getTechLayer] eq $layer} {
                        lappend boxes [list [expr {[$box xMin] + $vx}] [expr {[$box yMin] + $vy}] \
                            [expr {[$box xMax] + $vx}] [expr {[$box yMax] + $vy}]]
                    }
                }
            } elseif {[$shape getTechLayer] eq $layer} {
                lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
            foreach box $boxes {
                lassign $box bx1 by1 bx2 by2
                if {$bx1 < $x + $reach && $bx2 > $x - $reach && $by1 < $y2 && $by2 > $y1} {
                    set near 1
                }
            }
        }
        if {$near} {
            lappend found $net
        }
    }
    return $found
}

# Route the other nets off the nearest free stack track of each jogging trunk pin, under a
# Metal4 obstruction over the pin, and stack the trunks again. A net that runs on Metal4 over
# the pin on its only stack track makes the stacking take that stack back at every try.
proc clear_stack_tracks {pins report top_layer} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer Metal4]
    set half [expr {[$layer getWidth] / 2}]
    set reach [expr {$half + [ord::microns_to_dbu 0.21]}]
    set margin [ord::microns_to_dbu 0.6]
    set obstructions {}
    set blockers {}
    foreach iterm $pins {
        set boxes [pin_boxes $iterm]
        set y1 [expr {[tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 1}]] - $margin}]
        set y2 [expr {[tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 3}]] + $margin}]
        set tracks [free_stack_tracks $boxes]
        if {![llength $tracks]} {
            continue
        }
        set x [lindex $tracks 0]
        set nets [metal4_nets_near $x $y1 $y2 $reach [[$iterm getNet] getName]]
        puts "clock access: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on track\
            [ord::dbu_to_microns $x]: [join [lmap net $nets {$net getName}] {, }] routed again"
        lappend obstructions [odb::dbObstruction_create $block $layer [expr {$x - $half}] $y1 [expr {$x + $half}] $y2]
        foreach net $nets {
            dict set blockers [$net getName] $net
        }
    }
    if {[dict size $blockers]} {
        global_route -start_incremental
        dict for {name net} $blockers {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        detailed_route -output_drc $report -bottom_routing_layer Metal2 -top_routing_layer $top_layer
    }
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    stack_clock_access [clock_trunk_nets] $report $top_layer
    return [jogging_trunk_pins [clock_trunk_nets]]
}

# Move each clock cell whose trunk pin still jogs below Metal4 to the nearest place in its row, up
# to reach sites either way, where its pins have clear stack tracks, over ordinary cells, which the
# legalizer then moves aside; route again every net of a cell that moved. A wide clock buffer in
# a full row finds no free gap of its own. Returns the pins left jogging.
proc shove_jogging_cells {padded reach report top_layer} {
    set site [ord::microns_to_dbu 0.48]
    set block [ord::get_db_block]
    set trunks [clock_trunk_nets]
    set names [trunk_name_set $trunks]
    set rows [row_cells $padded]
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [$inst getLocation]
    }
    set shoved {}
    foreach iterm [jogging_trunk_pins $trunks] {
        set inst [$iterm getInst]
        if {[$inst getName] in $shoved} {
            continue
        }
        set wires [metal4_wires [dict create [[$iterm getNet] getName] 1]]
        lassign [$inst getLocation] x0 y0
        note_place $inst $x0 $y0
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        set chosen ""
        for {set distance 1} {$distance <= $reach && $chosen eq ""} {incr distance} {
            foreach step [list $distance [expr {-$distance}]] {
                set x [expr {$x0 + $step * $site}]
                if {[tried_place $inst $x $y0] || ![place_clear $inst $x $rows 0]} {
                    continue
                }
                $inst setLocation $x $y0
                if {[stack_score $inst $names] > 0 && [stack_track_clear $inst $names $wires]} {
                    set chosen $step
                    break
                }
            }
        }
        if {$chosen eq ""} {
            $inst setLocation $x0 $y0
            $inst setPlacementStatus $status
            puts "clock access: no place for [$inst getName] within $reach sites, even over other cells"
            continue
        }
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        note_place $inst {*}[$inst getLocation]
        dict lappend rows $y0 [list $inst [$box xMin] [$box xMax] 0 1]
        lappend shoved [$inst getName]
        puts "clock access: [$inst getName] moved by $chosen sites over other cells"
    }
    if {![llength $shoved]} {
        return [jogging_trunk_pins $trunks]
    }
    detailed_placement
    foreach name $shoved {
        [$block findInst $name] setPlacementStatus PLACED
    }

    # route again the nets of every cell that moved
    set reroute {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} {
            continue
        }
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set reroute [$net getName] $net
            }
        }
    }
    puts "clock access: [dict size $reroute] nets of moved cells routed again"
    global_route -start_incremental
    dict for {name net} $reroute {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $report -bottom_routing_layer Metal2 -top_routing_layer $top_layer
    stack_clock_access [clock_trunk_nets] $report $top_layer
    return [jogging_trunk_pins [clock_trunk_nets]]
}

# Stack the trunk pins that still jog below Metal4: first clear other nets off their stack
# tracks, then move the cells of those left, then clear again, and last move the cells still
# left over other cells, for up to three rounds, since each rerouting can leave new jogs
set padded [masters_with_many_pins $::env(FLOW_LIB_FOR_PADDING) 6]
set left [jogging_trunk_pins [clock_trunk_nets]]
for {set round 1} {$round <= 3 && [llength $left]} {incr round} {
    puts "eco: stacking round $round, [llength $left] trunk pins jog below Metal4"
    set left [clear_stack_tracks $left $flow_out/drc_stack.rpt $route_top_layer]
    if {[llength $left]} {
        set left [nudge_jogging_cells $padded 40 $flow_out/drc_stack.rpt $route_top_layer]
    }
    if {[llength $left]} {
        set left [clear_stack_tracks $left $flow_out/drc_stack.rpt $route_top_layer]
    }
    if {[llength $left]} {
        set left [shove_jogging_cells $padded 40 $flow_out/drc_stack.rpt $route_top_layer]
    }
}
puts "eco: [llength $left] trunk pins jog below Metal4"
if {[llength $left]} {
    puts "eco: the clock layer rule will count the jogs of\
        [join [lmap iterm $left {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] {, }]"
}

detailed_route -output_drc $flow_out/drc.rpt -bottom_routing_layer Metal2 -top_routing_layer $route_top_layer
check_antennas -report_file $flow_out/antennas.rpt

report_stage_timing
save_stage -def
