source flow/common/libraries.tcl
source flow/common/procs.tcl
set results $::env(RESULTS_DIR)
set views $::env(VIEW_DIR)

# DESIGN
read_def $results/6_final.def

# CONSTRAINTS
# The view is written from a copy of the constraints without the driving cells.
write_constraints_without_drivers $::env(SDC_FILE) $views/fbc_lane.sdc
set scan_free 1
read_constraints $views/fbc_lane.sdc
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/fbc_lane_$corner.spef
read_spef $views/fbc_lane_$corner.spef
read_constraints_on_tree $views/fbc_lane.sdc
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# VIEWS
write_timing_model -library_name fbc_lane_$corner -cell_name fbc_lane $views/fbc_lane_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/fbc_lane.lef
}
