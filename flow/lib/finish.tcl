# Finish

source flow/lib/setup.tcl

load_stage $::env(FLOW_FINISH_FROM)
set_propagated_clock [all_clocks]

# Fill the rows with filler cells alone; decap cells break rule M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
drt::check_drc -output_file $flow_out/drc.rpt

# Save before extraction, which drops the router's patches
save_stage -def

# extracted timing at both corners
set_extraction_rules_file $::env(FLOW_RCX)
extract_parasitics -for_timing
report_stage_timing
