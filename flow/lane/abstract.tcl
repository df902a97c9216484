source flow/common/libraries.tcl
source flow/common/procs.tcl
set results $::env(RESULTS_DIR)

# DESIGN
read_def $results/3_place.def

# CONSTRAINTS
# The view is written from a copy of the constraints without the driving cells.
write_constraints_without_drivers $::env(SDC_FILE) $results/4_abstract.sdc
set scan_free 1
read_constraints $results/4_abstract.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# VIEWS
write_timing_model -library_name fbc_lane_$corner -cell_name fbc_lane $results/fbc_lane_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $results/fbc_lane.lef
}
