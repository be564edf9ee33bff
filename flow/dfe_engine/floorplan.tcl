# Engine floorplan

source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/power.tcl
source flow/lib/scan.tcl

load_netlist $flow_build/synth/synth.v

# outline and rows
set core_top [expr {$die_height - $core_margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] $core_top]
make_level_tracks
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Place the context SRAM along the north edge, pins down into the logic (R0 has them at the bottom)
set sram [the_macro]
set sram_width [ord::dbu_to_microns [[$sram getMaster] getWidth]]
set sram_height [ord::dbu_to_microns [[$sram getMaster] getHeight]]
set sram_x [snap [expr {($die_width - $sram_width) / 2.0}] 1.92]
set sram_y [expr {$core_margin_y + [snap [expr {$core_top - $sram_top_gap - $sram_height - $core_margin_y}] 3.78]}]
place_macro -macro_name [$sram getName] -location [list $sram_x $sram_y] -orientation R0 -exact
$sram setPlacementStatus FIRM
puts "context SRAM [$sram getName] at ($sram_x, $sram_y), R0"

# Cut the rows around the SRAM; the kit's cells carry their own well ties
cut_rows -halo_width_x 3.84 -halo_width_y 3.78

place_pins_south $pin_groups $pin_layer $pin_pitch $pin_gap

# Put the clock pin on Metal4, half a pin pitch east of its place and so off the reserved track.
# The top's clock trunk then reaches it on Metal4 from the spine, where a Metal2 pin would need a
# Metal2 wire under the engine's edge, which the clock layer rule counts.
set clock_pin [lindex [[[ord::get_db_block] findBTerm clk_core] getBPins] 0]
set clock_box [lindex [$clock_pin getBoxes] 0]
set clock_x [expr {[ord::dbu_to_microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]] + $pin_pitch / 2.0}]
place_pin -pin_name clk_core -layer Metal4 -location [list $clock_x 0.5] -pin_size {0.2 1.0}
puts "clock pin clk_core on Metal4 at x = $clock_x"

pad_large_cells

# Swap the flops before the grid is built
swap_scan_flops sg13g2_dfrbpq_1

# Place each register that takes the SRAM's read data right below its pin, in two
# rows under the row cut (the flops are wider than the pin pitch), and fix it there,
# so that every read data wire stays within the range of the SRAM's output tables.
# The kit's Liberty gives these pins a capacitance limit that no load meets, so
# repair would buffer every such wire; the wires are left as they are instead.
set block [ord::get_db_block]
set placed 0
foreach iterm [$sram getITerms] {
    if {![regexp {^A_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit] || [$iterm getNet] eq "NULL"} {
        continue
    }
    set registers {}
    foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
            lappend registers [$load getInst]
        }
    }
    if {[llength $registers] != 1} {
        error "A_DOUT\[$bit\] drives [llength $registers] registers"
    }
    set register [lindex $registers 0]
    [$iterm getNet] setDoNotTouch 1

    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set width [[$register getMaster] getWidth]
    set site [ord::microns_to_dbu 0.48]
    set x [expr {(($pin_x - $width / 2) / $site) * $site}]
    set y [ord::microns_to_dbu [expr {$sram_y - 3.78 * (2 + $bit % 2)}]]
    set orient ""
    foreach row [$block getRows] {
        if {[lindex [$row getOrigin] 1] == $y} {
            set orient [$row getOrient]
        }
    }
    if {$orient eq ""} {
        error "no row at y [ord::dbu_to_microns $y] for the register of A_DOUT\[$bit\]"
    }
    $register setOrient $orient
    $register setLocation $x $y
    $register setPlacementStatus FIRM
    incr placed
}
if {$placed != 64} {
    error "expected 64 registers on the SRAM's read data, placed $placed"
}
puts "$placed read data registers fixed below their SRAM pins"

build_grid $grid_strap_width $grid_strap_pitch $grid_strap_start $grid_macro_width $grid_macro_pitch

# Reserve the free Metal4 tracks once the grid stands, as the grid generator avoids their obstructions
reserve_metal4_tracks

report_design_area
save_stage -def
