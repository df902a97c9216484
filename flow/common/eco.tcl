source flow/common/corners.tcl
source flow/common/procs.tcl
source flow/common/layout.tcl
set results $::env(RESULTS_DIR)
set sdc $::env(SDC_FILE)

# DESIGN
read_db $results/5_route.odb
set scan_free 1
read_constraints $sdc
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# TIMING BEFORE
extract_routed $results/5_eco_before.spef
read_constraints_on_tree $sdc

# INPUT HOLD GUARD
# Flat timing counts a core input's delay from the mean clock arrival over
# the lanes' registers too, which at FF came 7.3 ps before the top's own and
# failed hold at the skid by up to 2.0 ps (run d8-top-4). Where a guard is
# given, the core inputs' minimum delay is moved that much earlier in this
# session, so that the repair leaves them that much more hold.
if {[info exists ::env(ECO_INPUT_HOLD_GUARD)]} {
    set guard $::env(ECO_INPUT_HOLD_GUARD)
    set guarded [get_ports -filter "direction == input" $::env(ECO_INPUT_HOLD_PORTS)]
    set_input_delay {*}[at_mean_arrival clk_core] -min [expr {-$guard}] $guarded
    puts "eco: minimum delay of [llength $guarded] core inputs moved $guard ps earlier"
}
report_slacks
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $results/5_eco_paths_before.txt

if {$setup >= 0 && $hold >= $::env(ECO_HOLD_FLOOR)} {
    puts "eco: setup $setup ps and hold $hold ps, nothing to repair"
} else {
    # REPAIR
    # Cells that the repair adds, resizes or moves lose their wires, and the
    # router connects them again within the routed design.
    set block [ord::get_db_block]
    set before [eco_cell_states $block]
    # Setup repair runs only where setup misses, and then aims 10 ps past
    # zero, as the hold repair keeps 10 ps of setup.
    global_route -start_incremental
    if {$setup < 0} {
        repair_timing -setup -skip_cell_moves -setup_margin 10
    }
    # Hold repair moves no cell and keeps 10 ps of setup: resizing for hold
    # took the trial-6 lane from +8.5 to +0.5 ps without a margin.
    repair_hold $::env(ECO_HOLD_MARGIN) -skip_cell_moves -setup_margin 10
    buffer_ports -inputs
    buffer_bare_outputs
    eco_legalize $block $before
    set touched [eco_touched_nets $block $before]
    foreach net $touched {
        odb::dbWire_destroy [$net getWire]
    }
    puts "eco: [llength $touched] nets to route again"
    global_route -end_incremental
    detailed_route -output_drc $results/5_eco_drc.rpt -verbose 1

    # TIMING AFTER
    extract_routed $results/5_eco_after.spef
    report_slacks
}
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $results/5_eco_paths.txt

write_db $results/5_eco.odb
write_def $results/5_eco.def
check_router_markers $results/5_eco_check.rpt eco
