# Hand-off views of one corner

source flow/lib/setup.tcl

set corner $::env(FLOW_VIEW_CORNER)
read_db $flow_build/finish/finish.odb
foreach lib $::env(FLOW_VIEW_LIBS) {
    read_liberty $lib
}

# Close the lower layers in a LEF abstract's obstructions by one rectangle over the
# block above a band along the south edge, where the pins are; shapes in the band and
# on the other layers stay as they are
proc close_layers {lef layers box band} {
    lassign $box x0 y0 x1 y1
    set file [open $lef]
    set text [read $file]
    close $file
    set out {}
    set layer ""
    set in_obs 0
    foreach line [split $text \n] {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
            set in_obs 0
        }
        if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            lappend out $line
            if {$layer in $layers} {
                lappend out "     RECT $x0 [expr {$y0 + $band}] $x1 $y1 ;"
            }
            continue
        }
        if {$in_obs && $layer in $layers} {
            if {[regexp {^\s*RECT\s+\S+\s+(\S+)} $line -> low] && $low < $y0 + $band} {
                lappend out $line
            } elseif {![regexp {^\s*(RECT|POLYGON)} $line]} {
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

# The abstract, netlist, parasitics and constraints come from the slow session.
# The reserved Metal4 tracks stay free for the top, so their obstructions are
# taken out before the abstract is written (those on the west and east edges are
# cut to half a wire by the die), and its Metal4 and Metal5 shapes are
# not grown into one another, which would cover them again. Metal1 to Metal3 are
# closed over the block but for a band of 10 um along the pins.
if {$corner eq "slow_1p08V_125C"} {
    set block [ord::get_db_block]
    set metal4 [[ord::get_db_tech] findLayer Metal4]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $metal4 && [$box getDX] <= [$metal4 getWidth]} {
            odb::dbObstruction_destroy $obstruction
        }
    }
    write_abstract_lef -bloat_factor 0 $flow_out/$flow_top.lef
    set die [$block getDieArea]
    close_layers $flow_out/$flow_top.lef {Metal1 Metal2 Metal3} \
        [lmap v [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $v}] 10.0
    write_verilog $flow_out/$flow_top.v
    file copy -force $spef $flow_out/$flow_top.spef
    write_sdc $flow_out/$flow_top.sdc
}
file delete $spef
