# Clock trunk access

# Clock nets above the last buffer level: those that drive a buffer, inverter, clock gate or
# hardened block, whose timing model makes it a sequential cell. The kit's memories
# (RM_IHPSG13_*) end the tree as registers do.
proc clock_trunk_nets {} {
    set trunks {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            set partition [expr {[$master isBlock] && ![string match RM_IHPSG13_* [$master getName]]}]
            if {[$iterm isInputSignal] && ($partition || ![$master isSequential]
                                            || [string match *lgcp* [$master getName]])} {
                lappend trunks $net
                break
            }
        }
    }
    return $trunks
}

# Metal4 track pitch and the step of the reserved tracks, in database units
proc track_pitch {} {
    return [ord::microns_to_dbu 0.48]
}
proc reserved_track {x} {
    return [expr {$x % (4 * [track_pitch]) == 0}]
}

# Metal1 boxes of a pin, in design coordinates
proc pin_boxes {iterm} {
    set boxes {}
    set transform [[$iterm getInst] getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[[$shape getTechLayer] getName] ne "Metal1"} {
                continue
            }
            set rect [odb::Rect]
            $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            $transform apply $rect
            lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    return $boxes
}

# Tracks on which a Via1 fits inside one of the boxes, so that Via2 and Via3 can stack on it:
# a pad of 0.29 by 0.21 um either way round, or 0.29 square
proc stack_tracks {boxes} {
    set pitch [track_pitch]
    set wide [ord::microns_to_dbu 0.145]
    set narrow [ord::microns_to_dbu 0.105]
    set tracks {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set height [expr {$y2 - $y1}]
        for {set x [expr {($x1 / $pitch) * $pitch}]} {$x <= $x2} {incr x $pitch} {
            if {($x - $wide >= $x1 && $x + $wide <= $x2 && $height >= 2 * $narrow)
                || ($x - $narrow >= $x1 && $x + $narrow <= $x2 && $height >= 2 * $wide)} {
                lappend tracks $x
            }
        }
    }
    return [lsort -unique -integer $tracks]
}

# Free tracks of a pin that the stack can take
proc free_stack_tracks {boxes} {
    return [lmap x [stack_tracks $boxes] {expr {[reserved_track $x] ? [continue] : $x}}]
}

# Pins of the clock cells on trunk nets
proc trunk_pins {trunks} {
    set pins {}
    foreach net $trunks {
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [$master getType] eq "CORE_ANTENNACELL"} {
                continue
            }
            lappend pins $iterm
        }
    }
    return $pins
}

# Score of an instance's place for its pins on trunk nets: 0 where a pin has no free stack
# track, else 1 plus the pins whose stack tracks are all free
proc stack_score {inst trunk_names} {
    set score 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![dict exists $trunk_names [$net getName]]} {
            continue
        }
        set boxes [pin_boxes $iterm]
        set free [free_stack_tracks $boxes]
        if {[llength $free] == 0} {
            return 0
        }
        if {[llength $free] == [llength [stack_tracks $boxes]]} {
            incr score
        }
    }
    return $score
}

# Clock cells with a pin on a trunk net, by name
proc trunk_cells {trunks} {
    set cells {}
    foreach iterm [trunk_pins $trunks] {
        dict set cells [[$iterm getInst] getName] [$iterm getInst]
    }
    return $cells
}

# Names of the trunk nets, as a dictionary
proc trunk_name_set {trunks} {
    set names {}
    foreach net $trunks {
        dict set names [$net getName] 1
    }
    return $names
}

# Cells of every row, by the row's height: {instance x1 x2 padding fixed}
proc row_cells {padded} {
    set site [ord::microns_to_dbu 0.48]
    set rows {}
    foreach inst [[ord::get_db_block] getInsts] {
        set box [$inst getBBox]
        set pad [expr {[[$inst getMaster] getName] in $padded ? $site : 0}]
        set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}}]
        dict lappend rows [$box yMin] [list $inst [$box xMin] [$box xMax] $pad $fixed]
    }
    return $rows
}

# Whether an instance at x lies inside a row and clear of fixed cells and their padding,
# or of every cell with all set
proc place_clear {inst x rows all} {
    set box [$inst getBBox]
    set y [$box yMin]
    set x2 [expr {$x + [$box dx]}]
    set inside 0
    foreach row [[ord::get_db_block] getRows] {
        set rbox [$row getBBox]
        if {[$rbox yMin] == $y && $x >= [$rbox xMin] && $x2 <= [$rbox xMax]} {
            set inside 1
            break
        }
    }
    if {!$inside} {
        return 0
    }
    if {[dict exists $rows $y]} {
        foreach item [dict get $rows $y] {
            lassign $item other o1 o2 pad fixed
            if {$other ne $inst && ($fixed || $all) && $o1 - $pad < $x2 && $o2 + $pad > $x} {
                return 0
            }
        }
    }
    return 1
}

# Move every clock cell to the nearest site, up to reach sites either way, that gives each
# of its trunk pins a free stack track and most pins only free ones, and fix it there. No
# place overlaps a fixed cell. With only_stuck set, only cells with a pin that cannot stack
# move. Returns the count moved.
proc align_clock_cells {trunks padded only_stuck reach} {
    set site [ord::microns_to_dbu 0.48]
    set names [trunk_name_set $trunks]
    set rows [row_cells $padded]
    set moved 0
    dict for {name inst} [trunk_cells $trunks] {
        if {[dict exists $::block_drivers $name]} {
            continue
        }
        lassign [$inst getLocation] x0 y0
        set best_step 0
        set best [stack_score $inst $names]
        if {$only_stuck && $best > 0} {
            continue
        }
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        for {set distance 1} {$distance <= $reach} {incr distance} {
            foreach step [list $distance [expr {-$distance}]] {
                set x [expr {$x0 + $step * $site}]
                if {![place_clear $inst $x $rows 0]} {
                    continue
                }
                $inst setLocation $x $y0
                set score [stack_score $inst $names]
                if {$score > $best} {
                    set best $score
                    set best_step $step
                }
            }
            if {$only_stuck && $best > 0} {
                break
            }
        }
        $inst setLocation [expr {$x0 + $best_step * $site}] $y0
        if {$best_step != 0} {
            incr moved
            set status FIRM
            set box [$inst getBBox]
            dict lappend rows $y0 [list $inst [$box xMin] [$box xMax] 0 1]
        }
        $inst setPlacementStatus $status
    }
    return $moved
}

# Put the one driver of each trunk net that ends on a hardened block's clock pin where its
# own via stack stands on the pin's Metal4 track, so that the trunk runs straight along that
# track into the pin. Elsewhere the router reaches the block's pin from below, on Metal2 and
# Metal3. The drivers placed are fixed and noted, and the other alignment leaves them.
set block_drivers {}
proc align_block_drivers {trunks padded} {
    set site [ord::microns_to_dbu 0.48]
    set pitch [track_pitch]
    set names [trunk_name_set $trunks]
    set rows [row_cells $padded]
    set moved 0
    foreach net $trunks {
        set track ""
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lassign [$iterm getAvgXY] found x y
                if {$found} {
                    set track [expr {round(double($x) / $pitch) * $pitch}]
                }
            } elseif {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            }
        }
        if {$track eq "" || [llength $drivers] != 1 || [reserved_track $track]} {
            continue
        }
        set driver [lindex $drivers 0]
        set inst [$driver getInst]
        lassign [$inst getLocation] x0 y0
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        set found ""
        for {set distance 0} {$distance <= 40 && $found eq ""} {incr distance} {
            foreach step [lsort -unique [list $distance [expr {-$distance}]]] {
                set x [expr {$x0 + $step * $site}]
                if {![place_clear $inst $x $rows 0]} {
                    continue
                }
                $inst setLocation $x $y0
                if {$track in [free_stack_tracks [pin_boxes $driver]] && [stack_score $inst $names] > 0} {
                    set found $x
                    break
                }
            }
        }
        if {$found eq ""} {
            $inst setLocation $x0 $y0
            $inst setPlacementStatus $status
            puts "clock access: no place for [$inst getName] on the track of its block pin"
            continue
        }
        $inst setLocation $found $y0
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        dict lappend rows $y0 [list $inst [$box xMin] [$box xMax] 0 1]
        dict set ::block_drivers [$inst getName] 1
        incr moved
    }
    puts "clock access: $moved drivers of block clock pins put on their pins' tracks"
    return $moved
}

# Align the clock cells and legalize the cells around them. The legalizer may still move
# a fixed cell, so those left off their tracks are moved again, further each round. The
# last rounds reach past fixed neighbours, such as a clock gate that sits between the
# buffers it feeds and is fed by. A fixed cell that the legalizer could not clear is
# released to it at the end.
proc settle_clock_cells {trunks} {
    set padded [masters_with_many_pins $::env(FLOW_LIB_FOR_PADDING) 6]
    align_block_drivers $trunks $padded
    set only_stuck 0
    set reach 3
    for {set round 1} {$round <= 6} {incr round} {
        set moved [align_clock_cells $trunks $padded $only_stuck $reach]
        detailed_placement
        set stuck [unaligned_clock_cells $trunks]
        puts "clock access: round $round moved $moved clock cells, $stuck left with a trunk pin that cannot stack"
        if {$stuck == 0} {
            break
        }
        set only_stuck 1
        set reach [expr {$round < 4 ? $reach + 4 : 2 * $reach + 1}]
    }
    set rows [row_cells $padded]
    set released 0
    dict for {name inst} [trunk_cells $trunks] {
        lassign [$inst getLocation] x y
        if {[$inst getPlacementStatus] eq "FIRM" && ![place_clear $inst $x $rows 1]} {
            $inst setPlacementStatus PLACED
            incr released
        }
    }
    if {$released} {
        detailed_placement
        puts "clock access: $released clock cells released to the legalizer,\
            [unaligned_clock_cells $trunks] left with a trunk pin that cannot stack"
    }
    return $stuck
}

# Release the clock cells for later steps
proc release_clock_cells {trunks} {
    dict for {name inst} [trunk_cells $trunks] {
        if {[$inst getPlacementStatus] eq "FIRM"} {
            $inst setPlacementStatus PLACED
        }
    }
}

# Move a clock port off a reserved Metal4 track, by half the step of the reserved tracks
# along its edge, so that the trunk leaves its pin by a via stack
proc align_clock_ports {trunks} {
    set block [ord::get_db_block]
    set shift [expr {2 * [track_pitch]}]
    set moved 0
    foreach net $trunks {
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    set layer [[$box getTechLayer] getName]
                    set x [expr {([$box xMin] + [$box xMax]) / 2}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                    if {$layer ne "Metal2" || ![reserved_track $x]} {
                        continue
                    }
                    place_pin -pin_name [$bterm getName] -layer $layer \
                        -location [list [ord::dbu_to_microns [expr {$x + $shift}]] [ord::dbu_to_microns $y]] \
                        -pin_size [list [ord::dbu_to_microns [$box getDX]] [ord::dbu_to_microns [$box getDY]]]
                    puts "clock access: port [$bterm getName] moved by [ord::dbu_to_microns $shift] um off a reserved track"
                    incr moved
                }
            }
        }
    }
    return $moved
}

# Count the clock cells with a trunk pin that has no free stack track
proc unaligned_clock_cells {trunks} {
    set names [trunk_name_set $trunks]
    set count 0
    dict for {name inst} [trunk_cells $trunks] {
        if {[stack_score $inst $names] == 0} {
            incr count
        }
    }
    return $count
}

# Metal4 boxes of the routed nets other than those to skip, of the supply nets and of the
# macros
proc metal4_wires {skip} {
    set layer [[ord::get_db_tech] findLayer Metal4]
    set wires {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [[ord::get_db_block] getNets] {
        if {[dict exists $skip [$net getName]]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                foreach box [[$shape getTechVia] getBoxes] {
                    if {[$box getTechLayer] eq $layer} {
                        lassign [$shape getViaXY] vx vy
                        lappend wires [list [expr {[$box xMin] + $vx}] [expr {[$box yMin] + $vy}] \
                            [expr {[$box xMax] + $vx}] [expr {[$box yMax] + $vy}]]
                    }
                }
            } elseif {[$shape getTechLayer] eq $layer} {
                lappend wires [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] eq $layer} {
                    lappend wires [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend wires [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $wires
}

# Close for the trunk nets the Metal4 tracks over and beside their pins on which no via
# stack fits, so that the router takes a stack track and does not jog below Metal4.
# Tracks that another trunk pin stacks on, or that other wires hold, stay as they are.
proc steer_trunk_access {trunks} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer Metal4]
    set pitch [track_pitch]
    set half [expr {[$layer getWidth] / 2}]
    set reach [expr {$half + [ord::microns_to_dbu 0.21]}]
    set margin_x [ord::microns_to_dbu 0.96]
    set margin_y [ord::microns_to_dbu 0.6]

    set zones {}
    set keep {}
    foreach iterm [trunk_pins $trunks] {
        set boxes [pin_boxes $iterm]
        if {[llength $boxes] == 0} {
            continue
        }
        set x1 [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 0}]]
        set y1 [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 1}]]
        set x2 [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 2}]]
        set y2 [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 3}]]
        set y1 [expr {$y1 - $margin_y}]
        set y2 [expr {$y2 + $margin_y}]
        set stacks [free_stack_tracks $boxes]
        foreach x $stacks {
            lappend keep [list $x $y1 $y2]
        }
        if {[llength $stacks] == 0} {
            continue
        }
        for {set x [expr {(($x1 - $margin_x) / $pitch + 1) * $pitch}]} {$x < $x2 + $margin_x} {incr x $pitch} {
            if {$x ni $stacks && ![reserved_track $x]} {
                lappend zones [list $x $y1 $y2]
            }
        }
    }

    set skip {}
    foreach net $trunks {
        dict set skip [$net getName] 1
    }
    set others {}
    foreach box [metal4_wires $skip] {
        lassign $box bx1 by1 bx2 by2
        for {set x [expr {(($bx1 - $reach) / $pitch) * $pitch}]} {$x <= $bx2 + $reach} {incr x $pitch} {
            if {$x > $bx1 - $reach && $x < $bx2 + $reach} {
                dict lappend others $x [list $by1 $by2]
            }
        }
    }

    set made {}
    foreach zone $zones {
        lassign $zone x y1 y2
        set clear 1
        foreach item $keep {
            lassign $item kx ky1 ky2
            if {$kx == $x && $ky1 < $y2 && $ky2 > $y1} {
                set clear 0
                break
            }
        }
        if {$clear && [dict exists $others $x]} {
            foreach span [dict get $others $x] {
                lassign $span oy1 oy2
                if {$oy1 < $y2 + $reach && $oy2 > $y1 - $reach} {
                    set clear 0
                    break
                }
            }
        }
        if {$clear} {
            lappend made [odb::dbObstruction_create $block $layer [expr {$x - $half}] $y1 [expr {$x + $half}] $y2]
        }
    }
    puts "clock access: [llength $made] Metal4 obstructions of [llength $zones] tracks beside trunk pins"
    return $made
}

# Route the trunk nets again from Metal4 up, with their pins reached by via stacks. The
# router routes anew every net with wire above its top layer, so that is the level's own;
# the trunks keep to Metal5 by their net routing layers.
proc reroute_clock_trunks {trunks top_layer} {
    foreach net $trunks {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set steering [steer_trunk_access $trunks]
    detailed_route -first_nets [get_nets [lmap net $trunks {$net getName}]] \
        -bottom_routing_layer Metal4 -top_routing_layer $top_layer
    foreach obstruction $steering {
        odb::dbObstruction_destroy $obstruction
    }
}

# Pieces of a routed wire: {segment layer x1 y1 ext1 x2 y2 ext2}, {via name x y} and
# {patch layer x y dx1 dy1 dx2 dy2}. Returns "" for a wire with junctions or rules.
proc wire_pieces {wire} {
    set pieces {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set point {}
    while {1} {
        set op [$decoder next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} {
            break
        } elseif {$op == $::odb::dbWireDecoder_PATH} {
            set layer [[$decoder getLayer] getName]
            set point {}
        } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            set ext [expr {$op == $::odb::dbWireDecoder_POINT_EXT ? [$decoder getPoint_ext] : ""}]
            if {[llength $point]} {
                lassign $point px py pext
                lappend pieces [list segment $layer $px $py $pext $x $y $ext]
            }
            set point [list $x $y $ext]
        } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
            set via [$decoder getTechVia]
            lappend pieces [list via [$via getName] [lindex $point 0] [lindex $point 1]]
            set bottom [[$via getBottomLayer] getName]
            set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
            set point [lrange $point 0 1]
        } elseif {$op == $::odb::dbWireDecoder_RECT} {
            lappend pieces [list patch $layer [lindex $point 0] [lindex $point 1] {*}[$decoder getRect]]
        } elseif {$op in [list $::odb::dbWireDecoder_ITERM $::odb::dbWireDecoder_BTERM]} {
            continue
        } else {
            return ""
        }
    }
    return $pieces
}

# Write the pieces as the net's wire, each piece a path of its own
proc write_wire_pieces {net pieces} {
    set tech [ord::get_db_tech]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach piece $pieces {
        switch [lindex $piece 0] {
            segment {
                lassign $piece - layer x1 y1 ext1 x2 y2 ext2
                $encoder newPath [$tech findLayer $layer] ROUTED
                if {$ext1 eq ""} { $encoder addPoint $x1 $y1 } else { $encoder addPoint $x1 $y1 $ext1 }
                if {$ext2 eq ""} { $encoder addPoint $x2 $y2 } else { $encoder addPoint $x2 $y2 $ext2 }
            }
            via {
                lassign $piece - name x y
                set via [$tech findVia $name]
                $encoder newPath [$via getBottomLayer] ROUTED
                $encoder addPoint $x $y
                $encoder addTechVia $via
            }
            patch {
                lassign $piece - layer x y dx1 dy1 dx2 dy2
                $encoder newPath [$tech findLayer $layer] ROUTED
                $encoder addPoint $x $y
                $encoder addRect $dx1 $dy1 $dx2 $dy2
            }
        }
    }
    $encoder end
}

# Layers of a tech via, bottom first
proc via_layers {name} {
    set via [[ord::get_db_tech] findVia $name]
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# Box of a via's shape on one layer, placed at x y
proc via_box {name layer x y} {
    foreach box [[[ord::get_db_tech] findVia $name] getBoxes] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
            return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
    }
    return {}
}

# Whether a box lies inside one of the boxes
proc box_inside {box boxes} {
    lassign $box x1 y1 x2 y2
    foreach outer $boxes {
        lassign $outer ox1 oy1 ox2 oy2
        if {$x1 >= $ox1 && $y1 >= $oy1 && $x2 <= $ox2 && $y2 <= $oy2} {
            return 1
        }
    }
    return 0
}

# A single-cut Via1 whose Metal1 pad lies inside the pin at x y, the given one first
proc fitting_via1 {boxes x y first} {
    foreach name [concat $first {Via1_YY Via1_XY Via1_YX Via1_XX Via1_s}] {
        if {[box_inside [via_box $name Metal1 $x $y] $boxes]} {
            return $name
        }
    }
    return ""
}

# Indices of the pieces of a kind on a layer (vias by bottom layer) that touch point x y
proc pieces_at {pieces kind layer x y} {
    set found {}
    set index 0
    foreach piece $pieces {
        if {[lindex $piece 0] eq $kind} {
            switch $kind {
                via {
                    lassign $piece - name vx vy
                    if {$vx == $x && $vy == $y && [lindex [via_layers $name] 0] eq $layer} {
                        lappend found $index
                    }
                }
                segment {
                    lassign $piece - slayer x1 y1 - x2 y2
                    if {$slayer eq $layer && (($x1 == $x && $y1 == $y) || ($x2 == $x && $y2 == $y))
                        && !($x1 == $x2 && $y1 == $y2)} {
                        lappend found $index
                    }
                }
                patch {
                    lassign $piece - player px py
                    if {$player eq $layer && $px == $x && $py == $y} {
                        lappend found $index
                    }
                }
            }
        }
        incr index
    }
    return $found
}

# Follow a chain of segments on a layer from x y to the point where a via leaves it for the
# layer above; returns {x y segment-indices}, or "" where the chain forks or runs on
proc follow_jog {pieces layer x y} {
    set segments {}
    set came ""
    for {set hop 0} {$hop < 5} {incr hop} {
        if {[llength [pieces_at $pieces via $layer $x $y]]} {
            return [list $x $y $segments]
        }
        set next {}
        foreach index [pieces_at $pieces segment $layer $x $y] {
            if {$index ne $came} {
                lappend next $index
            }
        }
        if {[llength $next] != 1} {
            return ""
        }
        set came [lindex $next 0]
        lappend segments $came
        lassign [segment_end [lindex $pieces $came] $x $y] x y
    }
    return ""
}

# Other end of a segment from point x y
proc segment_end {piece x y} {
    lassign $piece - - x1 y1 - x2 y2
    return [expr {$x1 == $x && $y1 == $y ? [list $x2 $y2] : [list $x1 $y1]}]
}

# Plan one trunk pin's access: where the Via1 of the pin leaves for its Via3 by a jog on
# Metal2 or Metal3, put Via1, Via2 and Via3 on one stack instead. Returns {removed
# indices, added pieces, points, pin} or "" where the access is a stack already or has no
# simple form.
proc plan_stack {pieces iterm} {
    set boxes [pin_boxes $iterm]
    set index 0
    foreach piece $pieces {
        if {[lindex $piece 0] ne "via" || [lindex [via_layers [lindex $piece 1]] 0] ne "Metal1"} {
            incr index
            continue
        }
        lassign $piece - via1 x1 y1
        if {![box_inside [list $x1 $y1 $x1 $y1] $boxes]} {
            incr index
            continue
        }
        set removed [list $index]

        # Via2 at the Via1 or at the end of a chain of Metal2 segments, Via3 likewise on Metal3
        set chain [follow_jog $pieces Metal2 $x1 $y1]
        if {$chain eq ""} {
            return ""
        }
        lassign $chain x2 y2 segments
        lappend removed {*}$segments
        set via2 [pieces_at $pieces via Metal2 $x2 $y2]
        if {[llength $via2] != 1} {
            return ""
        }
        lappend removed {*}$via2
        set chain [follow_jog $pieces Metal3 $x2 $y2]
        if {$chain eq ""} {
            return ""
        }
        lassign $chain x3 y3 segments
        lappend removed {*}$segments
        set via3 [pieces_at $pieces via Metal3 $x3 $y3]
        if {[llength $via3] != 1} {
            return ""
        }
        if {$x1 == $x3 && $y1 == $y3 && $x2 == $x3 && $y2 == $y3} {
            return ""
        }

        # Stack at the Via3 where a Via1 fits inside the pin there, else at the nearest height
        # on the Via3's track that takes one, a Metal3 track first, else on the nearest
        # free track of the pin that the jog on Metal4 can reach without nearing a reserved one
        set pitch [track_pitch]
        set reach [ord::microns_to_dbu 0.31]
        set tracks [list $x3]
        foreach track [lsort -command [list by_distance $x3] [free_stack_tracks $boxes]] {
            set low [expr {min($track, $x3) - $reach}]
            set high [expr {max($track, $x3) + $reach}]
            set blocked 0
            for {set k [expr {($low / (4 * $pitch)) * 4 * $pitch}]} {$k <= $high} {incr k [expr {4 * $pitch}]} {
                if {$k > $low && $k < $high} {
                    set blocked 1
                }
            }
            if {!$blocked && $track != $x3} {
                lappend tracks $track
            }
        }
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set excluded [expr {[dict exists $::stack_excluded $pin] ? [dict get $::stack_excluded $pin] : {}}]
        set x ""
        set y ""
        foreach track $tracks {
            lassign [stack_height $boxes $track $y3 $via1 $excluded] y name
            if {$y ne ""} {
                set x $track
                break
            }
        }
        if {$y eq ""} {
            return ""
        }

        # Patches of Metal2 and Metal3 at the old points move to the stack, grown where
        # the jog's metal no longer makes the least area
        set added [list [list via $name $x $y] [list via [lindex $pieces $via2 1] $x $y]]
        set patches {Metal2 {} Metal3 {}}
        foreach {px py} [list $x1 $y1 $x2 $y2 $x3 $y3] {
            foreach layer {Metal2 Metal3} {
                foreach patch [pieces_at $pieces patch $layer $px $py] {
                    if {$patch ni $removed} {
                        lappend removed $patch
                        dict lappend patches $layer [lrange [lindex $pieces $patch] 4 7]
                    }
                }
            }
        }
        foreach {layer axis} {Metal2 y Metal3 x} {
            lappend added [least_area_patch $layer $axis [dict get $patches $layer] $x $y [expr {$axis eq "x" ? $x1 - $x3 : $y1 - $y3}]]
        }
        # Join the stack to the Via3 on Metal4: across to the Via3's track at the stack's
        # height, then along the track. A lone Metal4 segment along the track from the Via3
        # gets its end moved to that corner; elsewhere the corner gets a segment of its own
        # unless the trunk passes over it already.
        if {$x != $x3 || $y != $y3} {
            lappend removed {*}$via3
            lappend added [list via [lindex $pieces $via3 1] $x $y]
        }
        if {$x != $x3} {
            lappend added [list segment Metal4 $x $y "" $x3 $y ""]
        }
        if {$y != $y3} {
            set metal4 [pieces_at $pieces segment Metal4 $x3 $y3]
            set covered 0
            foreach index $metal4 {
                lassign [lindex $pieces $index] - - sx1 sy1 - sx2 sy2
                if {$sx1 == $x3 && $sx2 == $x3 && $y >= min($sy1, $sy2) && $y <= max($sy1, $sy2)} {
                    set covered 1
                }
            }
            set along 0
            if {[llength $metal4] == 1} {
                lassign [lindex $pieces [lindex $metal4 0]] - - sx1 - - sx2
                set along [expr {$sx1 == $x3 && $sx2 == $x3}]
            }
            if {$along && [llength [pieces_at $pieces via Metal4 $x3 $y3]] == 0} {
                set index [lindex $metal4 0]
                lassign [lindex $pieces $index] - layer sx1 sy1 ext1 sx2 sy2 ext2
                if {$sx1 == $x3 && $sy1 == $y3} {
                    set moved [list segment $layer $x3 $y $ext1 $sx2 $sy2 $ext2]
                } else {
                    set moved [list segment $layer $sx1 $sy1 $ext1 $x3 $y $ext2]
                }
                lappend removed $index
                if {[lindex $moved 3] != [lindex $moved 6]} {
                    lappend added $moved
                }
            } elseif {!$covered} {
                lappend added [least_area_link $x3 $y $x3 $y3]
            }
        }
        return [list [lsort -unique -integer $removed] $added [list $x1 $y1 $x3 $y3 $x $y] $pin]
    }
    return ""
}

# Order tracks by their distance from x
proc by_distance {x a b} {
    return [expr {abs($a - $x) - abs($b - $x)}]
}

# Height at which a Via1 fits inside the pin on track x, nearest to y3 and on a Metal3
# track where one is, tried on the 5 nm grid; returns {y via} or {}
proc stack_height {boxes x y3 first excluded} {
    set pitch3 [ord::microns_to_dbu 0.42]
    set y ""
    set name ""
    set best 0
    foreach box $boxes {
        lassign $box - by1 - by2
        for {set yy $by1} {$yy <= $by2} {incr yy 5} {
            set candidate [fitting_via1 $boxes $x $yy $first]
            if {$candidate eq "" || [list $x $yy] in $excluded} {
                continue
            }
            set cost [expr {abs($yy - $y3) + ($yy % $pitch3 ? 100000 : 0)}]
            if {$y eq "" || $cost < $best} {
                set y $yy
                set best $cost
                set name $candidate
            }
        }
    }
    return [list $y $name]
}

# One patch along the layer's direction, covering the given patches and the stack's pads,
# at least 0.72 um long (0.144 um2 at 0.2 um), grown toward the side the jog came from
proc least_area_patch {layer axis rects x y side} {
    set half [ord::microns_to_dbu 0.145]
    set least [ord::microns_to_dbu 0.72]
    set low [expr {-$half}]
    set high $half
    foreach rect $rects {
        lassign $rect dx1 dy1 dx2 dy2
        set low [expr {min($low, $axis eq "x" ? $dx1 : $dy1)}]
        set high [expr {max($high, $axis eq "x" ? $dx2 : $dy2)}]
    }
    set short [expr {$least - ($high - $low)}]
    if {$short > 0} {
        if {$side < 0 || ($side == 0 && $high > -$low)} {
            set low [expr {$low - $short}]
        } else {
            set high [expr {$high + $short}]
        }
    }
    if {$axis eq "x"} {
        return [list patch $layer $x $y $low -100 $high 100]
    }
    return [list patch $layer $x $y -100 $low 100 $high]
}

# Metal4 segment from the stack to the Via3, run on past the stack to the least area
proc least_area_link {x y x3 y3} {
    set least [ord::microns_to_dbu 0.52]
    set start $y
    if {abs($y3 - $y) < $least} {
        set start [expr {$y < $y3 ? $y3 - $least : $y3 + $least}]
    }
    return [list segment Metal4 $x $start "" $x3 $y3 ""]
}

# Apply the plans of one net to its pieces
proc apply_plans {pieces plans} {
    set removed {}
    set added {}
    foreach plan $plans {
        lappend removed {*}[lindex $plan 0]
        lappend added {*}[lindex $plan 1]
    }
    set kept {}
    set index 0
    foreach piece $pieces {
        if {$index ni $removed} {
            lappend kept $piece
        }
        incr index
    }
    return [concat $kept $added]
}

# Markers of a check report, as {layer x1 y1 x2 y2 nets} in database units
proc drc_markers {path} {
    set markers {}
    set sources {}
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*srcs:(.*)$} $line -> list]} {
            set sources [lmap word [regexp -all -inline {net:\S+} $list] {string range $word 4 end}]
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
            -> x1 y1 x2 y2 layer]} {
            lappend markers [list $layer {*}[lmap v [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $v}] $sources]
            set sources {}
        }
    }
    close $file
    return $markers
}

# Plan and write the stacks of every trunk net; returns the changes by net name
proc put_stacks {trunks} {
    set changes {}
    foreach net $trunks {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set pieces [wire_pieces $wire]
        if {$pieces eq ""} {
            continue
        }
        set plans {}
        set used {}
        foreach iterm [trunk_pins [list $net]] {
            set plan [plan_stack $pieces $iterm]
            if {$plan eq ""} {
                continue
            }
            set shared 0
            foreach index [lindex $plan 0] {
                if {[dict exists $used $index]} {
                    set shared 1
                }
                dict set used $index 1
            }
            if {!$shared} {
                lappend plans $plan
            }
        }
        if {[llength $plans]} {
            dict set changes [$net getName] [list $net $pieces $plans]
            write_wire_pieces $net [apply_plans $pieces $plans]
        }
    }
    return $changes
}

# A net by its name in a check report, with or without escapes
proc find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
    }
    return $net
}

# Stack the trunk pins whose Via1 jogs on Metal2 or Metal3 to its Via3. In the first six
# passes the other nets that a stack meets, trunks too, are routed again around it; the
# router may move a trunk and jog anew, which the next pass stacks. In the later passes a
# stack that a rule violation lies near is taken back, and its pin tries its next place.
set stack_excluded {}
proc stack_clock_access {trunks report top_layer} {
    set trunk_names [trunk_name_set $trunks]
    set margin [ord::microns_to_dbu 1.0]
    set ::stack_excluded {}
    for {set pass 1} {$pass <= 9} {incr pass} {
        set changes [put_stacks $trunks]
        set planned 0
        dict for {name change} $changes {
            incr planned [llength [lindex $change 2]]
        }
        puts "clock access: pass $pass put $planned trunk pins on via stacks in [dict size $changes] nets"
        drt::check_drc -output_file $report
        set markers [drc_markers $report]
        if {$planned == 0 || [llength $markers] == 0} {
            break
        }

        # route the other nets again around the stacks
        set others {}
        foreach marker $markers {
            foreach name [lindex $marker 5] {
                set plain [string map {\\ {}} $name]
                if {![dict exists $changes $plain] && ![dict exists $changes $name]} {
                    dict set others $name 1
                }
            }
        }
        if {$pass <= 6 && [dict size $others]} {
            foreach name [dict keys $others] {
                set net [find_net $name]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
            puts "clock access: [dict size $others] nets beside the stacks routed again"
            detailed_route -bottom_routing_layer Metal2 -top_routing_layer $top_layer
            continue
        }

        # take back the stacks that a violation lies near
        set undone 0
        foreach marker $markers {
            lassign $marker - mx1 my1 mx2 my2
            dict for {name change} $changes {
                lassign $change net pieces plans
                set kept {}
                foreach plan $plans {
                    lassign [lindex $plan 2] ax ay bx by cx cy
                    set px1 [expr {min($ax, $bx, $cx) - $margin}]
                    set py1 [expr {min($ay, $by, $cy) - $margin}]
                    set px2 [expr {max($ax, $bx, $cx) + $margin}]
                    set py2 [expr {max($ay, $by, $cy) + $margin}]
                    if {$mx1 <= $px2 && $mx2 >= $px1 && $my1 <= $py2 && $my2 >= $py1} {
                        incr undone
                        dict lappend ::stack_excluded [lindex $plan 3] [list $cx $cy]
                    } else {
                        lappend kept $plan
                    }
                }
                if {[llength $kept] != [llength $plans]} {
                    dict set changes $name [list $net $pieces $kept]
                    write_wire_pieces $net [apply_plans $pieces $kept]
                }
            }
        }
        puts "clock access: $undone stacks taken back beside rule violations"
        drt::check_drc -output_file $report
    }
}

# Upsize the buffers that drive trunk nets with a slow edge, one size a round
# The clock stage sizes the tree on placement estimates, and some trunks route at several times
# their placed length: on one top a level-two trunk's buffer drove twice the estimated load with a
# 0.46 ns edge at the slow corner, and the branches behind it arrived late at sign-off. On the global
# routes each trunk driver whose edge at any load is slower than limit (ns, main scene) takes the
# next size of the list, for up to rounds rounds. Returns the cells resized.
proc upsize_slow_trunks {trunks limit sizes rounds} {
    set resized {}
    for {set round 1} {$round <= $rounds} {incr round} {
        set changed 0
        foreach net $trunks {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq ""} {
                continue
            }
            set inst [$driver getInst]
            set index [lsearch -exact $sizes [[$inst getMaster] getName]]
            if {$index < 0 || $index == [llength $sizes] - 1} {
                continue
            }
            set slew 0.0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                    set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
                }
            }
            if {$slew > $limit} {
                set size [lindex $sizes [expr {$index + 1}]]
                puts [format "clock access: %s on %s, edge %.3f ns, to %s" [$inst getName] [$net getName] $slew $size]
                replace_cell [$inst getName] $size
                lappend resized [$inst getName]
                incr changed
            }
        }
        if {!$changed} {
            break
        }
        estimate_parasitics -global_routing
    }
    return [lsort -unique $resized]
}
