# Top placement

source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl
source flow/dfe_top/scan.tcl

load_stage floorplan
pad_large_cells

# first placement, timing driven, then the chains by location
global_placement -timing_driven -density $place_density
stitch_top_chains $scan_chains $scan_band {clk_fe clk_reg clk_core} {u_engine0 u_engine1 u_engine2 u_engine3}

# Buffer every signal port, so that no pin meets logic directly
buffer_ports -inputs -outputs
global_connect

# Keep the nets of the signal ports as buffered
# A later setup repair may otherwise take a port's buffer out: on one top the clock stage joined
# rst_fe_n straight to the first stage of a synchronizer, which sign-off fails.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
        continue
    }
    $net setDoNotTouch 1
    incr kept
}
puts "place: $kept port nets kept as buffered"

# repair slew, load and fan-out (scan_en gets its buffer tree here), then setup
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
shorten_scan_links

# Spare cells for metal-only fixes, among the placed and repaired logic
place_spare_groups $spare_kinds $spare_tie_cell $spare_tie_fanout $spare_pitch $spare_reach $spare_halo
global_connect
detailed_placement

check_placement
spare_reach_report $flow_out/spares.txt
report_design_area
report_stage_timing
save_stage -def
