# CHANGED REGISTERS
# The data-phase registers of the AHB slave. Each keeps its old next-state
# logic, which is right whenever the slave is out of reset, and gets a gate
# in front of its D pin that selects the reset value.
set slave u_control.u_ahb_slave
set cleared {data_open data_write data_bad {data_index[0]} {data_index[1]} {data_index[2]} {data_index[3]}}
set loaded {error_first ahb_hreadyout ahb_hresp}
set registers [find_registers $slave [concat $cleared $loaded]]
puts "eco: [dict size $registers] data-phase registers found"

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
