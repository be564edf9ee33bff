# Hand-off timing model of one corner

source flow/lib/setup.tcl

set corner $::env(FLOW_VIEW_CORNER)
read_db $flow_build/finish/finish.odb
foreach lib $::env(FLOW_VIEW_LIBS) {
    read_liberty $lib
}

# Leave the driving cells out: they name the slow library, and a timing model
# would count the port's driver into every arc
rename set_driving_cell set_driving_cell_of_the_flow
proc set_driving_cell {args} {}

# main mode, behind the built tree
set ::clock_tree_built 1
read_sdc [lindex $::env(FLOW_MODES) 1]
set_propagated_clock [all_clocks]

# Time on the sign-off extraction of this corner, which is heavier than the flow's
# own. A model written from the flow's extraction reads up to 0.12 ns of setup slack
# too much at the engine's outputs against flat timing.
read_spef $::env(FLOW_MODEL_SPEF)

write_timing_model -library_name ${flow_top}_$corner $flow_out/${flow_top}_$corner.lib
