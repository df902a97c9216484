# STATUS READ DATA
# STATUS shows the frame and error counts only beside a CORE_READY of 1.
# Bits 8 to 31 of the read data register keep their old next-state logic,
# and an AND in front of each D pin clears the bit on a STATUS read while
# the synchronized CORE_READY is low. Bit 0 already reads CORE_READY.
set count_bits {}
for {set bit 8} {$bit < 32} {incr bit} {
    lappend count_bits "ahb_hrdata\[$bit\]"
}
set read_data [find_registers u_control.u_ahb_slave $count_bits]
set index [find_registers u_control.u_ahb_slave {{data_index[0]} {data_index[1]} {data_index[2]} {data_index[3]}}]
set ready [dict get [find_registers u_control.u_config_send.u_ready_sync sync_out] sync_out]
puts "eco: [dict size $read_data] read data registers, the index and the ready synchronizer found"

# Shared cells
# The scan flops have QN only. Index 7 is QN low on data_index[2:0] and high
# on data_index[3], and CORE_READY low is QN high at the synchronizer, so the
# NAND3 is low exactly on a STATUS read that must return zero.
set index_ones [add_cell status_index NOR3x1_ASAP7_75t_R [list \
    A [pin_net [dict get $index {data_index[0]}] QN] \
    B [pin_net [dict get $index {data_index[1]}] QN] \
    C [pin_net [dict get $index {data_index[2]}] QN] Y new]]
set counts_shown [add_cell status_shown NAND3x2_ASAP7_75t_R [list \
    A [cell_output $index_ones] \
    B [pin_net [dict get $index {data_index[3]}] QN] \
    C [pin_net $ready QN] Y new]]

# The shared cells start at the count register nearest the middle of the 24,
# since the NAND3 drives all of them.
set xs {}
set ys {}
dict for {name register} $read_data {
    lassign [$register getLocation] x y
    lappend xs $x
    lappend ys $y
}
set middle_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set middle_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
set middle ""
dict for {name register} $read_data {
    lassign [$register getLocation] x y
    set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    if {$middle eq "" || $distance < $nearest} {
        set middle $register
        set nearest $distance
    }
}
foreach gate [list $index_ones $counts_shown] {
    dict set anchors $gate $middle
}

# Count bits
dict for {name register} $read_data {
    set label [string map {[ _ ] {}} $name]
    gate_register $register $label AND2x2_ASAP7_75t_R [list A OLD_D B [cell_output $counts_shown]]
}
