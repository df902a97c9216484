# PORTS AND MACROS
# Writes the table that scripts/floorplan.py reads.
proc write_floorplan_objects {path} {
    set block [ord::get_db_block]
    set table [open $path w]
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            continue
        }
        puts $table "port [$term getName] [string tolower [$term getIoType]]"
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set width [ord::dbu_to_microns [$master getWidth]]
            set height [ord::dbu_to_microns [$master getHeight]]
            puts $table "macro [$inst getName] [$master getName] $width $height"
        }
    }
    close $table
}

# MACRO KEEP-OUTS
# A hard placement blockage around every macro, as wide as the tap halo.
proc add_macro_keepouts {keepout} {
    set block [ord::get_db_block]
    set margin [ord::microns_to_dbu $keepout]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        odb::dbBlockage_create $block \
            [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
    }
}

# MACRO LEGALITY
proc check_macros {orientations} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus]"
        }
        if {[$inst getOrient] ni $orientations} {
            lappend faults "$name is turned [$inst getOrient]"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        foreach {other x0 y0 x1 y1} $boxes {
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    if {[llength $faults]} {
        error "illegal macros: [join $faults {; }]"
    }
    puts "macros: [expr {[llength $boxes] / 5}] placed legally"
}

# SUPPLIES
# A supply pin on no supply net, or a supply net that the grid leaves apart,
# fails the stage.
proc check_supplies {} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] in {POWER GROUND}} {
                set net [$term getNet]
                if {$net eq "NULL" || ![$net isSpecial]} {
                    lappend open "[$inst getName]/[[$term getMTerm] getName]"
                }
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins on no supply net: [join [lrange $open 0 9] {, }]"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
    puts "supplies: every supply pin connected"
}

# CONSTRAINTS
# Any warning while the constraints are read, such as a name that matches
# nothing, fails the stage.
proc read_constraints {path} {
    with_output_to_variable text [list read_sdc $path]
    puts -nonewline $text
    if {[regexp -line {^.*(WARNING|ERROR|Warning|Error).*$} $text line]} {
        error "constraints $path: $line"
    }
}

# A first timing of the fast corner warns about arcs that its views lack. The
# constraints are read again after it, so that their own check sees a clean
# log, and the port budgets then count from the tree's mean arrival.
proc read_constraints_on_tree {path} {
    report_worst_slack -max -digits 1
    set ::clock_tree_built 1
    read_constraints $path
}

# Fails the stage on an unconstrained endpoint or any other gap that the
# timer finds in the constraints. Inputs without a delay are left out, since
# the asynchronous resets have a bound of their own instead.
proc check_constraints {report} {
    with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_output_delay \
        -no_clock -multiple_clock -loops -generated_clocks}
    set file [open $report w]
    puts -nonewline $file $text
    close $file
    if {[regexp -line {^.*(Warning|WARNING).*$} $text line]} {
        error "constraints: $line (see $report)"
    }
    puts "constraints: no gaps"
}

# REPORTS
# The worst path between two sets of pins or cells as slack in ps, start pin
# and end pin, or nothing where no path is timed.
proc worst_path {delay from to} {
    set ends [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1]
    if {![llength $ends]} {
        return {}
    }
    set end [lindex $ends 0]
    set start ""
    foreach pin [lreverse [[$end path] pins]] {
        if {![sta::is_clock $pin]} {
            set start [get_full_name $pin]
            break
        }
    }
    return [list [sta::time_sta_ui [$end slack]] $start [get_full_name [$end pin]]]
}

proc report_group {label from to} {
    set path [worst_path max $from $to]
    if {![llength $path]} {
        error "$label: no timed path"
    }
    lassign $path slack start finish
    puts [format "%s: worst slack %.1f ps, from %s to %s" $label $slack $start $finish]
}

# The name of the one instance of a module in the RTL files.
proc rtl_instance {module files} {
    set found {}
    foreach path $files {
        set file [open $path]
        set text [read $file]
        close $file
        # The module name, an optional parameter list, then the instance name.
        set pattern [string map [list MODULE $module] {(?:^|\n)\s*MODULE\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(}]
        foreach {match name} [regexp -all -inline $pattern $text] {
            lappend found $name
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] instances of $module in the RTL"
    }
    return [lindex $found 0]
}

# CHANNELS
# Soft placement blockages: the placer keeps logic out, and repair and clock
# buffers may still land there.
proc add_soft_blockages {boxes} {
    set block [ord::get_db_block]
    foreach box $boxes {
        lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
        set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
        $blockage setSoft
    }
}

# The registers under one instance of the netlist.
proc instance_registers {instance} {
    set registers {}
    foreach cell [all_registers -cells] {
        if {[string match $instance.* [get_full_name $cell]]} {
            lappend registers $cell
        }
    }
    return $registers
}

# The registers among cells whose data input depends on their own output.
proc loop_registers {cells} {
    set loop {}
    foreach cell $cells {
        set name [get_full_name $cell]
        set data [get_pins -of_objects $cell -filter "name == D"]
        foreach start [get_fanin -to $data -startpoints_only -only_cells] {
            if {[get_full_name $start] eq $name} {
                lappend loop $cell
                break
            }
        }
    }
    return $loop
}

# CONSTRAINTS FOR TIMING VIEWS
# A copy of the constraints without the driving cells, which a timing model
# would count into every arc.
proc write_constraints_without_drivers {source_path copy_path} {
    set source [open $source_path]
    set copy [open $copy_path w]
    foreach line [split [read $source] \n] {
        if {![string match set_driving_cell* $line]} {
            puts $copy $line
        }
    }
    close $source
    close $copy
}

# The constraints of a level by module and mode. The derivative's lane has
# its own, which LANE_CONSTRAINTS names (release 2.1's lane takes release
# 2.0's), else LANE_LEVEL; every release's top shares fbc_top's.
proc level_constraints {design mode} {
    if {$design eq "fbc_lane" && [info exists ::env(LANE_CONSTRAINTS)]} {
        return constraints/$::env(LANE_CONSTRAINTS).$mode.sdc
    }
    if {$design eq "fbc_lane" && [info exists ::env(LANE_LEVEL)]} {
        return constraints/$::env(LANE_LEVEL).$mode.sdc
    }
    return constraints/$design.$mode.sdc
}
