# SCAN FLOPS
# Every plain flop becomes the scan flop of the same drive and threshold. The
# old instance goes and the new one takes its name and nets.
proc insert_scan_flops {enable_port} {
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach term {D CLK QN} {
            dict set nets $term [[$inst findITerm $term] getNet]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
        dict for {term net} $nets {
            if {$net ne "NULL"} {
                [$flop findITerm $term] connect $net
            }
        }
        [$flop findITerm SE] connect $enable
        incr count
    }
    set plain {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] && ![$master isBlock] &&
            ![regexp {^(SDFH|ICG)} [$master getName]]} {
            lappend plain "[$inst getName] ([$master getName])"
        }
    }
    if {[llength $plain]} {
        error "flops without a scan twin: [join [lrange $plain 0 9] {, }]"
    }
    puts "scan: $count flops swapped"
}

# FLOP TABLE
# One line a scan flop: name, centre, clock, whether its data comes straight
# from a port or from a flop of another clock, as the first stage of a
# synchronizer does, and the clock gate or port that drives its clock pin.
proc write_scan_table {path} {
    set block [ord::get_db_block]
    set table [open $path w]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set name [$inst getName]
        set clock [scan_clock $inst]
        set source [net_source [[$inst findITerm D] getNet]]
        set first 0
        if {[string match port:* $source]} {
            set first 1
        } elseif {$source ne "" && [string match SDFH* [[$source getMaster] getName]]} {
            set first [expr {[scan_clock $source] ne $clock}]
        }
        set branch [net_source [[$inst findITerm CLK] getNet]]
        if {![string match port:* $branch]} {
            set branch [$branch getName]
        }
        lassign [$inst getLocation] x y
        set master [$inst getMaster]
        set x [ord::dbu_to_microns [expr {$x + [$master getWidth] / 2}]]
        set y [ord::dbu_to_microns [expr {$y + [$master getHeight] / 2}]]
        puts $table "$name $x $y $clock $first $branch"
    }
    close $table
}

proc scan_clock {inst} {
    set clocks [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks]
    if {[llength $clocks] != 1} {
        error "[$inst getName] is clocked by [llength $clocks] clocks"
    }
    return [get_name [lindex $clocks 0]]
}

# The port (as port:NAME) or instance behind a net, through buffers and
# inverters; empty for a net without a driver.
proc net_source {net} {
    while {$net ne "NULL"} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                return port:[$term getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# STITCHING
# Each line of the order file holds scan_in, scan_out and the flops in shift
# order. In place of a scan_in port a line may start at a lane's scan_out
# pin, which then drives its first flop. A chain inverts at every flop, since
# SDFH has only QN. The scan_out port joins the net of the last flop, and the
# tie-off that the RTL left on the port goes.
proc stitch_scan_chains {order_path} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            [$inst findITerm SI] disconnect
        }
    }
    set file [open $order_path]
    set chains 0
    while {[gets $file line] >= 0} {
        set flops [lassign [regexp -all -inline {\S+} $line] scan_in scan_out]
        if {[regexp {^(.+)/([^/]+)$} $scan_in -> inst_name term_name]} {
            set source [[[$block findInst $inst_name] findITerm $term_name] getNet]
        } else {
            set source [[$block findBTerm $scan_in] getNet]
        }
        foreach name $flops {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "no flop $name for chain $scan_out"
            }
            [$inst findITerm SI] connect $source
            set output [$inst findITerm QN]
            set source [$output getNet]
            if {$source eq "NULL"} {
                # A register that nothing reads still shifts, so its output
                # gets a net of its own.
                set source [odb::dbNet_create $block "${name}_scan"]
                $output connect $source
            }
        }
        set port [$block findBTerm $scan_out]
        set old [$port getNet]
        if {$old ne $source} {
            $port disconnect
            $port connect $source
            # A net that keeps the port's name after losing the port would
            # clash with the port in the netlist, where the parasitics of
            # the two could no longer be told apart.
            if {[$old getName] eq $scan_out} {
                $old rename "[string map {[ _ ] {}} $scan_out]_chain"
            }
            remove_dead_drivers $old
        }
        incr chains
    }
    close $file
    puts "scan: $chains chains stitched"
}

# Removes the buffers and tie cells that drive only a net that nothing reads.
proc remove_dead_drivers {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            return
        }
    }
    set inputs {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
            return
        }
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_dead_drivers $input
    }
}

# The chain options of scan_chains.py for the lane's four chains. With
# SCAN_ORDER=gate the flops of each clock gate follow each other in a chain,
# since a scan path between two gated branches shares little of the tree and
# took most of the lane's hold buffers (run g8-lane-2).
proc lane_chain_options {} {
    set options {}
    foreach chain {0 1 2 3} {
        lappend options --chain clk_core "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    if {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) eq "gate"} {
        lappend options --group-by-gate
    }
    return $options
}

# The chain options of scan_chains.py for the top's own registers. Chains
# 4N to 4N+4 take the core registers of the top and chain 4N+5 its fabric
# registers, where N is the number of lanes. Each lane chain is extended by
# top registers near its lane's pin, so that all core chains come out near
# equal in length. The lane's chain file gives the flops inside the lane.
proc top_chain_options {} {
    set block [ord::get_db_block]
    set inside {}
    set file [open $::env(LANE_CHAINS)]
    while {[gets $file line] >= 0} {
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields]} {
            dict set inside [lindex $fields 1] [expr {[llength $fields] - 2}]
        }
    }
    close $file
    set lanes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fbc_lane"} {
            regexp {u_lane_(\d+)$} [$inst getName] -> index
            dict set lanes $index $inst
        }
    }
    set options {}
    set count [dict size $lanes]
    for {set chain [expr {4 * $count}]} {$chain < 4 * $count + 5} {incr chain} {
        lappend options --chain clk_core "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    lappend options --chain clk_fabric "scan_in\[$chain\]" "scan_out\[$chain\]"
    foreach index [lsort -integer [dict keys $lanes]] {
        set inst [dict get $lanes $index]
        foreach bit {0 1 2 3} {
            set term [$inst findITerm "scan_out\[$bit\]"]
            set box [$term getBBox]
            set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            lappend options --lane-chain "[$inst getName]/scan_out\[$bit\]" \
                "scan_out\[[expr {4 * $index + $bit}]\]" $x $y [dict get $inside "scan_out\[$bit\]"]
        }
    }
    set core [$block getCoreArea]
    lappend options --centre [ord::dbu_to_microns [expr {([$core xMin] + [$core xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$core yMin] + [$core yMax]) / 2}]]
    return $options
}
