# Placement

source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl

load_stage floorplan
pad_large_cells

# first placement, timing driven, then the chains by location
global_placement -timing_driven -density $place_density
stitch_scan_chains $scan_chains $scan_band $scan_chain_end

# Buffer every signal port, so that no pin meets logic directly
buffer_ports -inputs -outputs
global_connect

# repair slew, load and fan-out (scan_en gets its buffer tree here)
estimate_parasitics -placement
repair_design
detailed_placement

# setup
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
