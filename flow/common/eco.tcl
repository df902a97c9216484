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

# SETUP FLOOR
# The flow's extraction can read a path a few picoseconds better than
# sign-off's: the gated block's axi_wready path into a clock gate read +0.2 ps
# here and -2.9 ps at sign-off (run g8-top-4). Where ECO_SETUP_FLOOR is given,
# setup under it is repaired too.
set setup_floor 0
if {[info exists ::env(ECO_SETUP_FLOOR)] && $::env(ECO_SETUP_FLOOR) ne ""} {
    set setup_floor $::env(ECO_SETUP_FLOOR)
}

# SLEW MARGIN
# Sign-off read one input pin of the gated block's top at 342 ps against the
# cells' limit of 320 ps (run g8-top-4), and no stage of the top repairs
# slew after the global route; repair_design here buffered 3,488 nets for
# its own wire and edge rules and lost 90 ps of setup. Where ECO_SLEW_MARGIN
# is given, every input whose extracted slew comes within that many percent
# of 320 ps gets a repeater halfway along the wire from its driver.
set slew_margin ""
if {[info exists ::env(ECO_SLEW_MARGIN)] && $::env(ECO_SLEW_MARGIN) ne ""} {
    set slew_margin $::env(ECO_SLEW_MARGIN)
}

proc pin_place {pin} {
    set block [ord::get_db_block]
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign [[$block findITerm $name] getAvgXY] found x y
    if {!$found} {
        error "no place for pin $name"
    }
    return [list $x $y]
}

proc repair_slew_ends {margin} {
    set threshold [expr {320.0 * (100 - $margin) / 100.0}]
    set ends {}
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
        if {$slew > $threshold} {
            lappend ends $pin $slew
        }
    }
    foreach {pin slew} $ends {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {![llength $driver]} {
            set driver [get_ports -of_objects $net]
        }
        lassign [pin_place $driver] x0 y0
        lassign [pin_place $pin] x1 y1
        set x [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]]
        set y [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]
        insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -load_pins $pin -location [list $x $y] -buffer_name slew_repeater
        puts [format "eco: repeater for %s (%.1f ps) at %.2f %.2f" [get_full_name $pin] $slew $x $y]
    }
    puts "eco: [expr {[llength $ends] / 2}] inputs within $margin% of the slew limit"
}

if {$setup >= $setup_floor && $hold >= $::env(ECO_HOLD_FLOOR) && $slew_margin eq ""} {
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
    if {$slew_margin ne ""} {
        repair_slew_ends $slew_margin
    }
    if {$setup < $setup_floor} {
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
