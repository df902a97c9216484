source flow/common/corners.tcl
source flow/common/procs.tcl
source flow/common/layout.tcl
set results $::env(RESULTS_DIR)
set start $::env(ECO_START)
set sdc $::env(SDC_FILE)

# DESIGN
# The signed-off top that the ECO starts from, with its fill.
read_db $start/6_final.odb
set block [ord::get_db_block]
set scan_free 1
read_constraints $sdc
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal M2-M7 -clock M2-M7
set before [eco_cell_states $block]
global_route -start_incremental

# REGISTERS BY NAME
# The registers of one instance, in one pass over the cells. Synthesis ends a
# register's name with its kind after a dollar sign, and the database keeps
# the escapes of bus bits. Each name must match exactly one cell.
proc find_registers {instance names} {
    set wanted {}
    foreach name $names {
        dict set wanted $instance.$name $name
    }
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set full [string map {\\ {}} [$inst getName]]
        set key [string range $full 0 [string first \$ $full]-1]
        if {[dict exists $wanted $key]} {
            dict lappend found [dict get $wanted $key] $inst
        }
    }
    set registers {}
    foreach name $names {
        set insts {}
        if {[dict exists $found $name]} {
            set insts [dict get $found $name]
        }
        if {[llength $insts] != 1} {
            error "eco: [llength $insts] registers named $instance.$name"
        }
        dict set registers $name [lindex $insts 0]
    }
    return $registers
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

# NEW CELLS
proc add_cell {name master connections} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_$name]
    foreach {pin net} $connections {
        if {$net eq "new"} {
            set net [odb::dbNet_create $block eco_${name}_net]
        }
        [$inst findITerm $pin] connect $net
    }
    return $inst
}

proc cell_output {inst} {
    return [[$inst findITerm Y] getNet]
}

# Each gate takes the register's old D net and drives its D pin on a net of
# its own. It starts at the register's place.
set anchors {}
proc gate_register {register name master connections} {
    global anchors
    set old [pin_net $register D]
    set gate [add_cell $name $master [concat [string map [list OLD_D [list $old]] $connections] [list Y new]]]
    [$register findITerm D] disconnect
    [$register findITerm D] connect [cell_output $gate]
    dict set anchors $gate $register
    return $gate
}

# EDITS
# Each edit file finds its registers by name and puts its gates in front of
# their D pins, with the registers as the gates' anchors.
foreach edit $::env(ECO_EDITS) {
    source flow/top/eco_$edit.tcl
}
set placed [dict keys $anchors]
global_connect
puts "eco: [llength $placed] cells added"

# PLACEMENT
# The fill within 10 um of the registers that the new cells serve is taken
# out, every other cell is locked, and the new cells are legalized from the
# places of those registers. The fill then goes back where no new cell
# stands, and the gaps left beside the new cells get fill of their own.
set margin [ord::microns_to_dbu 10.0]
set xs {}
set ys {}
foreach register [lsort -unique [dict values $anchors]] {
    lassign [$register getLocation] x y
    lappend xs $x
    lappend ys $y
}
set window [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
set fill {}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lassign $window x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            lappend fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
            odb::dbInst_destroy $inst
            continue
        }
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
dict for {gate register} $anchors {
    $gate setLocation {*}[$register getLocation]
    $gate setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach gate $placed {
    lassign [$gate getLocation] x y
    lassign $window x0 y0 x1 y1
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
        error "eco: [$gate getName] was placed outside the window around its registers"
    }
}

set restored 0
foreach entry $fill {
    lassign $entry name master location orient
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    set box [$inst getBBox]
    set overlaps 0
    foreach gate $placed {
        set other [$gate getBBox]
        if {[$box xMax] > [$other xMin] && [$box xMin] < [$other xMax] &&
            [$box yMax] > [$other yMin] && [$box yMin] < [$other yMax]} {
            set overlaps 1
        }
    }
    if {$overlaps} {
        odb::dbInst_destroy $inst
    } else {
        $inst setPlacementStatus PLACED
        incr restored
    }
}
puts "eco: fill in the window [llength $fill] cells, [expr {[llength $fill] - $restored}] taken by new cells"
set fill_masters {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
    FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
filler_placement -prefix eco_fill_ $fill_masters
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# ROUTING
# Only the nets whose pins changed since the cell states given lose their
# wires and are routed again.
proc route_changed {before report} {
    set touched [eco_touched_nets [ord::get_db_block] $before]
    foreach net $touched {
        odb::dbWire_destroy [$net getWire]
    }
    puts "eco: [llength $touched] nets with wires to route again"
    global_route -end_incremental
    detailed_route -output_drc $report -verbose 1
}

route_changed $before $results/6_eco_drc.rpt

# TIMING
# Setup and hold are repaired only where they miss after extraction.
extract_routed $results/6_eco_before_repair.spef
read_constraints_on_tree $sdc
report_slacks
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup >= 0 && $hold >= 0} {
    puts "eco: setup $setup ps and hold $hold ps, nothing to repair"
} else {
    # The repair needs free sites, so all fill goes and is placed again.
    remove_fillers
    set repaired [eco_cell_states $block]
    global_route -start_incremental
    if {$setup < 0} {
        repair_timing -setup -skip_cell_moves
    }
    if {$hold < 0} {
        repair_hold $::env(ECO_HOLD_MARGIN) -skip_cell_moves
    }
    eco_legalize $block $repaired
    filler_placement -prefix eco_refill_ $fill_masters
    global_connect
    route_changed $repaired $results/6_eco_repair_drc.rpt
    extract_routed $results/6_eco_after_repair.spef
    report_slacks
}

# OUTPUTS
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $results/6_final.v
write_spef $results/6_final.spef
write_corner_paths $results/6_paths
report_design_area
check_router_markers $results/6_final_drc.rpt eco
