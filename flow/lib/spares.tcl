# Spare cells

# Whether a point in dbu lies in the core, clear of every block and hard blockage by halo
proc spare_point_free {x y obstacles core} {
    lassign $core cx1 cy1 cx2 cy2
    if {$x < $cx1 || $x > $cx2 || $y < $cy1 || $y > $cy2} {
        return 0
    }
    foreach box $obstacles {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            return 0
        }
    }
    return 1
}

# Centres of the logic cells: placed core cells with a connected output
proc spare_logic_points {} {
    set points {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
            continue
        }
        set driving 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set driving 1
                break
            }
        }
        if {$driving} {
            set box [$inst getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $points
}

# Add one spare group at a point: the kinds side by side, every input tied low through tie cells
# that each drive at most tie_fanout inputs, and the outputs left open
proc add_spare_group {index x y kinds tie_cell tie_fanout} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set inputs {}
    set members {}
    set offset 0
    set count 0
    foreach kind $kinds {
        set master [$db findMaster $kind]
        if {$master eq "NULL"} {
            error "spares: no cell $kind"
        }
        set inst [odb::dbInst_create $block $master spare_${index}_$count]
        $inst setLocation [expr {$x + $offset}] $y
        $inst setPlacementStatus PLACED
        lappend members $inst
        set offset [expr {$offset + [$master getWidth]}]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                lappend inputs [$inst findITerm [$mterm getName]]
            }
        }
        incr count
    }

    set tie_master [$db findMaster $tie_cell]
    set tie_pin [lindex [lmap mterm [$tie_master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {$mterm getName} else continue
    }] 0]
    set ties 0
    for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
        set tie [odb::dbInst_create $block $tie_master spare_${index}_tie$ties]
        $tie setLocation [expr {$x + $offset}] $y
        $tie setPlacementStatus PLACED
        lappend members $tie
        set offset [expr {$offset + [$tie_master getWidth]}]
        set net [odb::dbNet_create $block spare_${index}_low$ties]
        [$tie findITerm $tie_pin] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        incr ties
    }

    # keep the group out of every repair
    foreach inst $members {
        $inst setDoNotTouch 1
    }
    return [expr {$count + $ties}]
}

# Place spare groups so that every logic cell has one within reach
# Each group goes to the point of a square grid of the given pitch nearest to the first logic cell
# left without a group in reach, or onto that cell where the point falls on a block or blockage.
# A pitch below reach times the square root of two always covers that cell.
proc place_spare_groups {kinds tie_cell tie_fanout pitch reach halo} {
    set block [ord::get_db_block]
    set step [ord::microns_to_dbu $pitch]
    set radius [ord::microns_to_dbu $reach]
    set margin [ord::microns_to_dbu $halo]
    set area [$block getCoreArea]
    set core [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]

    # blocks and hard blockages, widened by the halo
    set obstacles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }

    # logic cells in bins of the reach, in order of y, then x
    set points [lsort -integer -index 0 [spare_logic_points]]
    set points [lsort -integer -index 1 $points]
    foreach point $points {
        lassign $point x y
        dict lappend bins [list [expr {$x / $radius}] [expr {$y / $radius}]] $point
    }

    set covered [dict create]
    set groups {}
    set cells 0
    foreach point $points {
        if {[dict exists $covered $point]} {
            continue
        }
        lassign $point x y
        set gx [expr {[lindex $core 0] + $step / 2 + round(double($x - [lindex $core 0] - $step / 2) / $step) * $step}]
        set gy [expr {[lindex $core 1] + $step / 2 + round(double($y - [lindex $core 1] - $step / 2) / $step) * $step}]
        if {![spare_point_free $gx $gy $obstacles $core]} {
            set gx $x
            set gy $y
        }
        set index [llength $groups]
        lappend groups [list $gx $gy]
        incr cells [add_spare_group $index $gx $gy $kinds $tie_cell $tie_fanout]

        # mark every logic cell in reach of the new group
        set bx [expr {$gx / $radius}]
        set by [expr {$gy / $radius}]
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key [list [expr {$bx + $dx}] [expr {$by + $dy}]]
                if {![dict exists $bins $key]} {
                    continue
                }
                foreach other [dict get $bins $key] {
                    lassign $other ox oy
                    if {hypot($ox - $gx, $oy - $gy) <= $radius} {
                        dict set covered $other 1
                    }
                }
            }
        }
    }
    puts [format "spares: %d groups of %d cells and their tie cells, %d cells in all, for %d logic cells" \
        [llength $groups] [llength $kinds] $cells [llength $points]]
    return $groups
}

# Report the farthest logic cell from its nearest spare group, in um, as placed now
proc spare_reach_report {file} {
    set groups {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^spare_(\d+)_0$} [$inst getName] -> index]} {
            set box [$inst getBBox]
            lappend groups [list [$box xMin] [$box yMin]]
        }
    }
    if {![llength $groups]} {
        error "spares: no spare group found"
    }
    set worst 0
    set where {}
    foreach point [spare_logic_points] {
        lassign $point x y
        set nearest inf
        foreach group $groups {
            lassign $group gx gy
            set distance [expr {hypot($x - $gx, $y - $gy)}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set where $point
        }
    }
    set um [[ord::get_db_tech] getDbUnitsPerMicron]
    set out [open $file w]
    puts $out [format "spare groups %d, farthest logic cell %.1f um from a group, at (%.1f, %.1f) um" \
        [llength $groups] [expr {$worst / $um}] [expr {[lindex $where 0] / double($um)}] \
        [expr {[lindex $where 1] / double($um)}]]
    close $out
    puts [format "spares: %d groups, farthest logic cell %.1f um" [llength $groups] [expr {$worst / $um}]]
}
