set level $::env(LEVEL)
set mode $::env(MODE)
set out $::env(BUDGET_DIR)
file mkdir $out

# LIBRARIES
set ::env(EXTRA_LEFS) {}
set ::env(EXTRA_LIBS) {}
source flow/common/libraries.tcl
source flow/common/procs.tcl

# NETLISTS AND PARASITICS
# Each lane instance takes the lane's own extraction under its path, and the
# top's extraction ends at the lane pins.
read_verilog $::env(LANE_NETLIST)
set lanes {}
if {$level eq "lane"} {
    link_design fbc_lane
    read_spef $::env(LANE_SPEF)
} else {
    read_verilog $::env(TOP_NETLIST)
    link_design -hier fbc_top
    read_spef $::env(TOP_SPEF)
    foreach cell [get_cells -filter "is_hierarchical == 1" *] {
        if {[string match fbc_lane* [get_property $cell ref_name]]} {
            lappend lanes [get_full_name $cell]
        }
    }
    foreach lane $lanes {
        read_spef -path $lane $::env(LANE_SPEF)
    }
}

# CONSTRAINTS
# The port budgets count from the routed clock, as in sign-off.
set ::clock_tree_built 1
set design [expr {$level eq "lane" ? "fbc_lane" : "fbc_top"}]
with_output_to_variable messages {read_sdc [level_constraints $design $mode]}
set file [open $out/sdc.log w]
puts -nonewline $file $messages
close $file
set_propagated_clock [all_clocks]

# The top's constraints name no SRAM, so the lanes' SRAMs take the derates
# of the lane's constraints, which name library cells only.
if {$level eq "flat"} {
    set file [open [level_constraints fbc_lane $mode]]
    foreach line [split [read $file] \n] {
        if {[regexp {^set_timing_derate .*get_lib_cells} $line]} {
            eval $line
        }
    }
    close $file
}

set results [open $out/results.txt w]
puts $results "level $level"
puts $results "corner $::env(CORNER)"
puts $results "mode $mode"
puts $results "period [get_property [get_clocks clk_core] period]"

# Latest (max) or earliest (min) arrival of a rise or fall at a pin, as
# text, since the timer gives INF where nothing arrives.
proc arrival {pin side} {
    set values {}
    foreach edge {rise fall} {
        set value [get_property $pin arrival_${side}_$edge]
        if {![string match *INF $value]} {
            lappend values $value
        }
    }
    if {![llength $values]} {
        return none
    }
    return [tcl::mathfunc::$side {*}$values]
}

proc leaf_pins {net direction} {
    set found {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction} {
            lappend found $pin
        }
    }
    return $found
}

# LANE ALONE
# The lane's own share is the slack at each port under its own constraints.
if {$level eq "lane"} {
    write_sdc -digits 4 $out/constraints.sdc
    # The budgets' reference register, with its early and late clock arrival.
    set file [open $out/constraints.sdc]
    set text [read $file]
    close $file
    if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $text -> name]} {
        set pin [get_pins [list $name]]
        puts $results "reference [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
    }
    foreach port [get_ports *] {
        set direction [get_property $port direction]
        set setup [get_property $port slack_max]
        set hold [get_property $port slack_min]
        puts $results "port $direction [get_full_name $port] $setup $hold"
    }
    puts $results "end of results"
    close $results
    exit
}

# FLAT
puts $results [join [list lanes [llength $lanes] {*}$lanes]]
if {![llength $lanes]} {
    error "no instance of fbc_lane in $::env(TOP_NETLIST)"
}

# Nets without parasitics, to look up the drivers of the boundary nets.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
        dict set unannotated $name 1
    }
}

# BOUNDARY PINS
# An input of a lane ends at the lane's first cells behind the pin, an
# output starts at the lane's last cell and ends at the top's first cells.
# The whole wire across the boundary is thereby the top's.
set boundary {}
foreach lane $lanes {
    foreach pin [get_pins $lane/*] {
        set port [string range [get_full_name $pin] [string length $lane/] end]
        set direction [get_property $pin direction]
        set inner [get_nets -quiet [list $lane/$port]]
        set outer [get_nets -quiet -of_objects $pin]
        if {![llength $inner] || ![llength $outer]} {
            dict set boundary $lane $port [list $direction {} {}]
            continue
        }
        if {$direction eq "input"} {
            set drivers [leaf_pins $outer output]
            set loads [leaf_pins $inner input]
        } else {
            set drivers [leaf_pins $inner output]
            set loads [leaf_pins $outer input]
        }
        foreach driver $drivers {
            if {[dict exists $unannotated [get_full_name $driver]]} {
                puts $results "unannotated $lane $port [get_full_name $driver]"
            }
        }
        dict set boundary $lane $port [list $direction $drivers $loads]
    }
}

# FLAT SLACK
# Slack through each boundary pin as flat timing reads it, with the clock
# uncertainty and the pessimism removal of the constraints.
set flat {}
dict for {lane ports} $boundary {
    dict for {port entry} $ports {
        lassign $entry direction drivers loads
        foreach load $loads {
            foreach side {max min} {
                dict set flat [get_full_name $load] $side [get_property $load slack_$side]
            }
        }
    }
}

# SHARES
# The top's share leaves out the clock uncertainty, which the lane's own
# checks carry, and takes the pessimism removal between the lane's reference
# register and the top's register alone, so the timer's own is turned off for
# the arrival and required times read below.
set ::sta_crpr_enabled 0
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# The clock tree is a tree, so the pins from the root to a register are
# those of the latest clock arrival there.
set routes {}
proc clock_route {pin} {
    global routes
    set name [get_full_name $pin]
    if {![dict exists $routes $name]} {
        set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
        dict set routes $name [lmap step [lreverse [$path pins]] {get_full_name $step}]
    }
    return [dict get $routes $name]
}

# Late less early arrival where the two clock routes part, as the timer's
# pessimism removal takes it. The common route is cut at the lane's clock
# pin, since the lane's own run counts its tree from there on. The top's
# input ports take their reference register among all registers, the lanes'
# included, and would otherwise share a lane's tree with it.
proc common_spread {first second} {
    global lanes
    set common ""
    foreach a [clock_route $first] b [clock_route $second] {
        if {$a ne $b || [lsearch -exact $lanes [lindex [split $a /] 0]] >= 0} {
            break
        }
        set common $a
    }
    if {$common eq ""} {
        return 0.0
    }
    set pin [get_pins -quiet [list $common]]
    if {![llength $pin]} {
        set pin [sta::get_port_pin [get_ports [list $common]]]
    }
    return [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}]
}

proc clock_times {pin reference} {
    return [list [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
        [common_spread $pin $reference]]
}

# The top's input ports launch from the reference pins of their input delays,
# as the constraints were written out.
write_sdc -digits 4 $out/constraints.sdc
set port_references {}
set pattern {^set_input_delay .* -(max|min) .*-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$}
set file [open $out/constraints.sdc]
foreach line [split [read $file] \n] {
    if {[regexp $pattern $line -> side reference port]} {
        dict set port_references $port $side $reference
    }
}
close $file

# The register, or the top's input port, that launches the latest or the
# earliest arrival at a pin, and the clock pin that it launches from.
proc launch_clock {pin side reference} {
    global port_references
    set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] $side]
    if {$path eq "NULL" || $path eq ""} {
        return {}
    }
    set steps [lreverse [$path pins]]
    set start [lindex $steps 0]
    set launch {}
    foreach step $steps {
        if {![sta::is_clock $step]} {
            break
        }
        set launch $step
    }
    if {$launch ne "" && [get_property $launch is_register_clock]} {
        return [list [get_full_name [get_cells -of_objects $launch]] {*}[clock_times $launch $reference]]
    }
    # The timer removes no pessimism between the reference pin of an input
    # delay and the capturing register, so neither does the share.
    set port [get_full_name $start]
    if {[llength [get_ports -quiet [list $port]]] && [dict exists $port_references $port $side]} {
        set clock [get_pins [list [dict get $port_references $port $side]]]
        return [list $port {*}[lreplace [clock_times $clock $reference] end end 0.0]]
    }
    return {}
}

# The register, or the top's output port, that captures the worst path
# through a pin, and its clock pin.
proc capture_clock {pin side reference} {
    set ends [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return {}
    }
    set end [lindex $ends 0]
    set clock_path [$end target_clk_path]
    if {$clock_path eq "NULL" || $clock_path eq ""} {
        return {}
    }
    set capture [$clock_path pin]
    if {![get_property $capture is_register_clock]} {
        return {}
    }
    set finish [$end endpoint]
    set name [get_full_name $finish]
    if {![llength [get_ports -quiet [list $name]]]} {
        set name [get_full_name [get_cells -of_objects $finish]]
    }
    return [list $name {*}[clock_times $capture $reference]]
}

set references {}
foreach lane $lanes {
    set pin [get_pins -quiet [list $lane/$::env(REFERENCE_PIN)]]
    if {![llength $pin]} {
        error "no reference pin $lane/$::env(REFERENCE_PIN)"
    }
    dict set references $lane $pin
    puts $results [join [list reference $lane [get_full_name $pin] [get_property $pin arrival_min_rise] \
        [get_property $pin arrival_max_rise]]]
}

# An input's time is the arrival at the lane's cell, an output's the latest
# (setup) or earliest (hold) time that the data may leave the lane's last
# cell for the top's register, that is the required time at the top's cell
# less the wire between the two.
dict for {lane ports} $boundary {
    dict for {port entry} $ports {
        lassign $entry direction drivers loads
        set kind [expr {$direction eq "input" ? "input" : "output"}]
        set reference [dict get $references $lane]
        set timed 0
        foreach load $loads {
            foreach {check side} {setup max hold min} {
                set slack [dict get $flat [get_full_name $load] $side]
                if {$kind eq "input"} {
                    set time [arrival $load $side]
                    set clock [launch_clock $load $side $reference]
                } else {
                    set times {}
                    foreach driver $drivers {
                        foreach edge {rise fall} {
                            set required [get_property $load required_${side}_$edge]
                            set arrival [get_property $load arrival_${side}_$edge]
                            set left [get_property $driver arrival_${side}_$edge]
                            if {![string match *INF $required] && ![string match *INF $arrival]
                                && ![string match *INF $left]} {
                                lappend times [expr {$required - $arrival + $left}]
                            }
                        }
                    }
                    set time none
                    if {[llength $times]} {
                        set time [expr {$side eq "max" ? [tcl::mathfunc::min {*}$times]
                                        : [tcl::mathfunc::max {*}$times]}]
                    }
                    set clock [capture_clock $load $side $reference]
                }
                if {$time eq "none" || ![llength $clock]} {
                    continue
                }
                incr timed
                puts $results [join [list $kind $lane $port [get_full_name $load] $check $time {*}$clock $slack]]
            }
        }
        if {!$timed} {
            puts $results "$kind $lane $port none"
        }
    }
}
puts $results "end of results"
close $results
