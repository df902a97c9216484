source flow/common/libraries.tcl
source flow/common/procs.tcl
source flow/common/view_procs.tcl
set results $::env(RESULTS_DIR)
set views $::env(VIEWS_OUT)
set work $views/work
set level $::env(LEVEL)
set mode $::env(MODE)
set design fbc_$level

# DESIGN
read_def $results/6_final.def

# PARASITICS
# The top is extracted here, one file a corner. The lane's files are copies
# of its routed views, which the top was closed with.
if {$mode eq "model"} {
    source $platform/setRC.tcl
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/${design}_$corner.spef
}
read_spef $views/${design}_$corner.spef
set ::clock_tree_built 1

if {$mode eq "model"} {
    # TIMING MODEL
    # Written from the functional constraints without the driving cells, which
    # the model would count into every arc, and with the scan enable free, so
    # that the chains have arcs too.
    write_constraints_without_drivers [level_constraints $design func] $work/$design.model.sdc
    set scan_free 1
    read_constraints $work/$design.model.sdc
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

    # ABSTRACT
    if {$corner eq "SS"} {
        write_abstract_lef -bloat_occupied_layers $work/$design.abstract.lef
        write_chip_abstract $work/$design.abstract.lef $views/$design.lef {M8 M9}
    }
} else {
    # CONSTRAINTS
    # The sign-off mode as sign-off reads it, written out by the timer and
    # then freed of its reference pins.
    read_mode_constraints [level_constraints $design $mode]
    write_figures $work/${design}_$corner.$mode.txt
    write_port_slacks $work/${design}_$corner.$mode.ports.txt
    write_sdc -digits 6 $work/${design}_$corner.$mode.raw.sdc
    write_resolved_constraints $work/${design}_$corner.$mode.raw.sdc $views/${design}_$corner.$mode.sdc $corner
}
