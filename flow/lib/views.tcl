# Hand-off views of one corner

source flow/lib/setup.tcl

set corner $::env(FLOW_VIEW_CORNER)
read_db $flow_build/finish/finish.odb
foreach lib $::env(FLOW_VIEW_LIBS) {
    read_liberty $lib
}

# Close the lower layers in a LEF abstract's obstructions by the given rectangles
# (x0 y0 x1 y1 in um). A shape on those layers that lies inside one of them gives
# way to it; other shapes and layers stay as they are. An outline, given as the
# corners of a polygon, goes on the OVERLAP layer, which tells the chip's placer
# the block's true shape.
proc close_layers {lef layers boxes {outline {}}} {
    set file [open $lef]
    set text [read $file]
    close $file
    set out {}
    set layer ""
    set in_obs 0
    foreach line [split $text \n] {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
            lappend out $line
            if {[llength $outline] > 0} {
                lappend out "    LAYER OVERLAP ;"
                lappend out "     POLYGON [join $outline] ;"
            }
            continue
        } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
            set in_obs 0
        }
        if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            lappend out $line
            if {$layer in $layers} {
                foreach box $boxes {
                    lappend out "     RECT [join $box] ;"
                }
            }
            continue
        }
        if {$in_obs && $layer in $layers && [regexp {^\s*(RECT|POLYGON)\s+([^;]*);} $line -> kind points]} {
            if {![points_inside $points $boxes]} {
                lappend out $line
            }
            continue
        }
        lappend out $line
    }
    set file [open $lef.new w]
    puts -nonewline $file [join $out \n]
    close $file
    file rename -force $lef.new $lef
}

# Whether every corner of a RECT or POLYGON lies inside one box of the list
proc points_inside {points boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set inside 1
        foreach {x y} $points {
            if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
                set inside 0
                break
            }
        }
        if {$inside} {
            return 1
        }
    }
    return 0
}

# Cut box b out of every box of a list; each piece is a box of the list's form
proc cut_boxes {boxes b} {
    lassign $b bx0 by0 bx1 by1
    set pieces {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$bx0 >= $x1 || $bx1 <= $x0 || $by0 >= $y1 || $by1 <= $y0} {
            lappend pieces $box
            continue
        }
        if {$by0 > $y0} {
            lappend pieces [list $x0 $y0 $x1 $by0]
        }
        if {$by1 < $y1} {
            lappend pieces [list $x0 $by1 $x1 $y1]
        }
        set low [expr {max($y0, $by0)}]
        set high [expr {min($y1, $by1)}]
        if {$bx0 > $x0} {
            lappend pieces [list $x0 $low $bx0 $high]
        }
        if {$bx1 < $x1} {
            lappend pieces [list $bx1 $low $x1 $high]
        }
    }
    return $pieces
}

# Leave the driving cells out: they name the slow library, and a timing model
# would count the port's driver into every arc
rename set_driving_cell set_driving_cell_of_the_flow
proc set_driving_cell {args} {}

# main mode, behind the built tree
set ::clock_tree_built 1
read_sdc [lindex $::env(FLOW_MODES) 1]
set_propagated_clock [all_clocks]
source $::env(FLOW_RC)

# Extract, and hand the parasitics to the timer through a SPEF file, since the
# extraction alone leaves the timer without wire delays
extract_parasitics -ext_model_file $::env(FLOW_RCX)
set spef $flow_out/${flow_top}_$corner.spef
write_spef $spef
read_spef $spef

write_timing_model -library_name ${flow_top}_$corner $flow_out/${flow_top}_$corner.lib

# The abstract, netlists, parasitics and constraints come from the slow session.
# The reserved Metal4 tracks stay free for the chip, so their obstructions are
# taken out before the abstract is written (those on the west and east edges are
# cut to half a wire by the die), and its Metal4 and Metal5 shapes are
# not grown into one another, which would cover them again.
if {$corner eq "slow_1p08V_125C"} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set metal4 [$tech findLayer Metal4]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $metal4 && [$box getDX] <= [$metal4 getWidth]} {
            odb::dbObstruction_destroy $obstruction
        }
    }

    # Find the keep-outs: boxes obstructed on every layer from Metal1 to TopMetal1
    # lie outside the block (the top's notch). Metal3 is left out of the test,
    # because the top blocks it in pieces that keep clear of the pins on the
    # notch's line. Every obstruction inside a keep-out leaves the abstract,
    # which gets the outline without them.
    set stack {Metal1 Metal2 Metal4 Metal5 TopMetal1}
    set layers_of {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        dict lappend layers_of $key [[$box getTechLayer] getName]
    }
    set keepouts {}
    dict for {key layers} $layers_of {
        set missing 0
        foreach layer $stack {
            if {$layer ni $layers} {
                set missing 1
            }
        }
        if {!$missing} {
            lappend keepouts $key
        }
    }
    if {[llength $keepouts] > 1} {
        error "views: [llength $keepouts] keep-outs, and the outline takes one"
    }
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        foreach keepout $keepouts {
            lassign $keepout kx0 ky0 kx1 ky1
            if {[$box xMin] >= $kx0 && [$box yMin] >= $ky0 && [$box xMax] <= $kx1 && [$box yMax] <= $ky1} {
                odb::dbObstruction_destroy $obstruction
                break
            }
        }
    }

    write_abstract_lef -bloat_factor 0 $flow_out/$flow_top.lef

    # Close Metal1 to Metal3 over the block but for a band of 10 um along each
    # edge that holds pins on them, the outline's edges beside a keep-out included
    set closed {Metal1 Metal2 Metal3}
    set band 10.0
    set die [$block getDieArea]
    lassign [lmap v [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $v}] x0 y0 x1 y1
    set pin_boxes {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] in $closed} {
                    lappend pin_boxes [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $v}]
                }
            }
        }
    }
    set near {west 0 south 0 east 0 north 0}
    foreach pin $pin_boxes {
        lassign $pin px0 py0 px1 py1
        if {$px0 - $x0 < $band} { dict set near west 1 }
        if {$py0 - $y0 < $band} { dict set near south 1 }
        if {$x1 - $px1 < $band} { dict set near east 1 }
        if {$y1 - $py1 < $band} { dict set near north 1 }
    }
    set base [list \
        [expr {[dict get $near west] ? $x0 + $band : $x0}] [expr {[dict get $near south] ? $y0 + $band : $y0}] \
        [expr {[dict get $near east] ? $x1 - $band : $x1}] [expr {[dict get $near north] ? $y1 - $band : $y1}]]
    set boxes [list $base]
    set outline {}
    foreach keepout $keepouts {
        lassign [lmap v $keepout {ord::dbu_to_microns $v}] kx0 ky0 kx1 ky1
        if {$kx1 != $x1 || $ky1 != $y1} {
            error "views: a keep-out from ($kx0, $ky0) to ($kx1, $ky1) is not at the die's north-east corner"
        }
        set grown [list $kx0 $ky0 $kx1 $ky1]
        foreach pin $pin_boxes {
            lassign $pin px0 py0 px1 py1
            if {$px1 <= $kx0 && $kx0 - $px1 < $band && $py1 > $ky0} {
                lset grown 0 [expr {$kx0 - $band}]
            }
            if {$py1 <= $ky0 && $ky0 - $py1 < $band && $px1 > $kx0} {
                lset grown 1 [expr {$ky0 - $band}]
            }
        }
        set boxes [cut_boxes $boxes $grown]
        set outline [list $x0 $y0 $x1 $y0 $x1 $ky0 $kx0 $ky0 $kx0 $y1 $x0 $y1]
    }
    close_layers $flow_out/$flow_top.lef $closed $boxes $outline

    write_verilog $flow_out/$flow_top.v
    write_verilog -include_pwr_gnd $flow_out/${flow_top}_supply.v
    file copy -force $spef $flow_out/$flow_top.spef
    write_sdc $flow_out/$flow_top.sdc

    # Constraints of the other modes, each read behind the built tree as the main one.
    # Reading another mode drops the main mode's constraints, so this comes last.
    foreach {mode sdc} [lrange $::env(FLOW_MODES) 2 end] {
        read_sdc -mode $mode $sdc
        set_mode $mode
        set_propagated_clock [all_clocks]
        write_sdc -mode $mode $flow_out/${flow_top}_$mode.sdc
    }
}
file delete $spef
