source flow/common/corners.tcl
source flow/common/procs.tcl
source flow/common/layout.tcl
set results $::env(RESULTS_DIR)
set start $::env(ECO_START)
set sdc $::env(SDC_FILE)

# DESIGN
# The signed-off top of the frozen build, with its fill.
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

# CHANGED REGISTERS
# The data-phase registers of the AHB slave, found by name (the database
# keeps the escapes of bus bits). Each keeps its
# old next-state logic, which is right whenever the slave is out of reset,
# and gets a gate in front of its D pin that selects the reset value.
set slave u_control.u_ahb_slave
set cleared {data_open data_write data_bad {data_index[0]} {data_index[1]} {data_index[2]} {data_index[3]}}
set loaded {error_first ahb_hreadyout ahb_hresp}
set registers {}
foreach name [concat $cleared $loaded] {
    set found {}
    foreach inst [$block getInsts] {
        if {[string first "$slave.$name\$" [string map {\\ {}} [$inst getName]]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] registers named $slave.$name"
    }
    dict set registers $name [lindex $found 0]
}
puts "eco: [dict size $registers] data-phase registers found"

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

# The output net of the only cell whose inputs include every net given.
proc common_load {nets} {
    set counts {}
    foreach net $nets {
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} {
                dict incr counts [[$term getInst] getName]
            }
        }
    }
    set found [dict keys [dict filter $counts value [llength $nets]]]
    if {[llength $found] != 1} {
        error "eco: [llength $found] cells read all of [lmap net $nets {$net getName}]"
    }
    set inst [[ord::get_db_block] findInst [lindex $found 0]]
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getNet]
        }
    }
    error "eco: [$inst getName] drives nothing"
}

# The net behind an input port's buffer.
proc port_buffer_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set loads [lmap term [$net getITerms] {$term getInst}]
    if {[llength $loads] != 1} {
        error "eco: port $port drives [llength $loads] cells, not one buffer"
    }
    foreach term [[lindex $loads 0] getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getNet]
        }
    }
}

# RESET AND ADDRESS PHASE
# The fabric reset, high in reset, is the AND of the synchronizer's inverted
# output with the inverted scan_mode. The address phase is the AND of the
# buffered hsel, hready and htrans[1], which synthesis built once for the
# whole slave.
set sync [$block findInst {u_control.u_fabric_reset_sync.u_sync.sync_out$_DFF_P_}]
if {$sync eq "NULL"} {
    error "eco: no fabric reset synchronizer"
}
set reset ""
foreach term [[pin_net $sync QN] getITerms] {
    set inst [$term getInst]
    if {[[$inst getMaster] getName] ne "AND2x2_ASAP7_75t_R" || ![$term isInputSignal]} {
        continue
    }
    set other [expr {[[$term getMTerm] getName] eq "A" ? "B" : "A"}]
    set sources [get_fanin -to [get_pins [$inst getName]/$other] -startpoints_only]
    if {[lsort [lmap pin $sources {get_full_name $pin}]] eq {scan_mode}} {
        set reset [pin_net $inst Y]
    }
}
if {$reset eq ""} {
    error "eco: the fabric reset net was not found"
}
set address_phase [common_load [lmap port {ahb_hsel ahb_hready {ahb_htrans[1]}} {port_buffer_net $port}]]
puts "eco: reset [$reset getName], address phase [$address_phase getName]"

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

# Shared by the loaded registers
set run [add_cell run INVx1_ASAP7_75t_R [list A $reset Y new]]
set run_net [cell_output $run]
set idle_in_reset [add_cell idle_in_reset NOR2x1_ASAP7_75t_R [list A $address_phase B $run_net Y new]]
set error_open [pin_net [dict get $registers error_first] QN]
set refuse_or_error [add_cell refuse_or_error NAND2x1_ASAP7_75t_R \
    [list A [cell_output $idle_in_reset] B $error_open Y new]]
foreach gate [list $run $idle_in_reset $refuse_or_error] {
    dict set anchors $gate [dict get $registers ahb_hresp]
}

# Cleared in reset
foreach name $cleared {
    set label [string map {[ _ ] {}} $name]
    gate_register [dict get $registers $name] $label AND2x2_ASAP7_75t_R [list A OLD_D B $run_net]
}

# Loaded in reset: an address phase starts an ERROR, and the second ERROR
# cycle follows the first.
gate_register [dict get $registers error_first] error_first AO22x1_ASAP7_75t_R \
    [list A1 OLD_D A2 $run_net B1 $address_phase B2 $reset]
gate_register [dict get $registers ahb_hreadyout] ahb_hreadyout AO21x1_ASAP7_75t_R \
    [list A1 OLD_D A2 $run_net B [cell_output $idle_in_reset]]
gate_register [dict get $registers ahb_hresp] ahb_hresp AO22x1_ASAP7_75t_R \
    [list A1 OLD_D A2 $run_net B1 [cell_output $refuse_or_error] B2 $reset]
set placed [dict keys $anchors]
global_connect
puts "eco: [llength $placed] cells added"

# PLACEMENT
# The fill within 10 um of the slave's registers is taken out, every other
# cell is locked, and the new cells are legalized from the places of the
# registers that they serve. The fill then goes back where no new cell
# stands, and the gaps left beside the new cells get fill of their own.
set margin [ord::microns_to_dbu 10.0]
set xs {}
set ys {}
dict for {name register} $registers {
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
        error "eco: [$gate getName] was placed outside the window around the slave"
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
