set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(FLAT_DIR)
file mkdir $out

# SRAM DERATES
# The top's constraints name no SRAM, so the lanes' SRAMs take the derate
# lines of the lane's own constraints, which are keyed by library cell. A lane
# SDC without them stops the session here, before anything is read, since the
# SRAMs would otherwise keep the plain derate unnoticed.
source flow/common/procs.tcl
set sram_derates {}
if {$level eq "flat"} {
    set lane_sdc [level_constraints fbc_lane $mode]
    set file [open $lane_sdc]
    foreach line [split [read $file] \n] {
        if {[string match "set_timing_derate *get_lib_cells*" $line]} {
            lappend sram_derates $line
        }
    }
    close $file
    if {![llength $sram_derates]} {
        error "no SRAM derate in $lane_sdc: no set_timing_derate line on get_lib_cells"
    }
    foreach side {early late} {
        if {![llength [lsearch -all -glob $sram_derates "* -$side *"]]} {
            error "no -$side SRAM derate in $lane_sdc"
        }
    }
}

# LIBRARIES
# The top alone sees each lane through its routed timing view.
set ::env(EXTRA_LEFS) {}
set ::env(EXTRA_LIBS) {}
if {$level eq "top"} {
    set ::env(EXTRA_LEFS) $::env(LANE_VIEWS)/fbc_lane.lef
    set ::env(EXTRA_LIBS) $::env(LANE_VIEWS)/fbc_lane_CORNER.lib
}
source flow/common/libraries.tcl

# NETLISTS
if {$level in {flat lane}} {
    read_verilog $::env(LANE_NETLIST)
}
if {$level in {flat top}} {
    read_verilog $::env(TOP_NETLIST)
}
set design [expr {$level eq "lane" ? "fbc_lane" : "fbc_top"}]
link_design -hier $design

# PARASITICS
# Each lane instance takes the lane's own extraction under its path. The
# top's extraction ends at the lane pins.
set lanes {}
if {$level eq "lane"} {
    read_spef $::env(LANE_SPEF)
} else {
    read_spef $::env(TOP_SPEF)
}
if {$level eq "flat"} {
    # Linking with the hierarchy gives each lane module a name of its own
    # (fbc_lane_u_lane_1 and so on), so the lanes are found by prefix.
    foreach cell [get_cells -filter "is_hierarchical == 1" *] {
        if {[string match fbc_lane* [get_property $cell ref_name]]} {
            lappend lanes [get_full_name $cell]
        }
    }
    if {![llength $lanes]} {
        error "no instance of fbc_lane in $::env(TOP_NETLIST)"
    }
    foreach lane $lanes {
        read_spef -path $lane $::env(LANE_SPEF)
    }
}

# A driver without parasitics is harmless only where its net has no load,
# such as the unused carry outputs of the adders.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set file [open $out/annotation.txt w]
puts -nonewline $file $text
close $file
set section ""
set dangling 0
set unannotated 0
set partial 0
foreach line [split $text \n] {
    if {[regexp {^Found \d+ unannotated} $line]} {
        set section unannotated
    } elseif {[regexp {^Found \d+ partially unannotated} $line]} {
        set section partial
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
        if {$section eq "partial"} {
            incr partial
            continue
        }
        set driver [get_pins -quiet $name]
        if {![llength $driver]} {
            set driver [get_ports -quiet $name]
        }
        set net [get_nets -quiet -of_objects $driver]
        if {![llength $driver] || ([llength $net] && ([llength [get_pins -quiet -of_objects $net]] > 1
            || [llength [get_ports -quiet -of_objects $net]]))} {
            incr unannotated
            puts "no parasitics: $name"
        } else {
            incr dangling
        }
    }
}

# CONSTRAINTS
# The sign-off modes, with the clock tree's arrivals for the port budgets.
set ::clock_tree_built 1
set sdc [level_constraints $design $mode]
with_output_to_variable sdc_log {read_sdc $sdc}
set file [open $out/sdc.log w]
puts -nonewline $file $sdc_log
close $file
set_propagated_clock [all_clocks]

# Lane SRAM derates, picked above
foreach line $sram_derates {
    eval $line
    puts "sram derate: $line"
}

# SUMMARY
set results [open $out/results.txt w]
puts $results "level $level"
puts $results "corner $corner"
puts $results "mode $mode"
puts $results [join [list lanes [llength $lanes] {*}$lanes]]
puts $results "parasitics unannotated $unannotated dangling $dangling partial $partial"
foreach {side delay} {setup max hold min} {
    with_output_to_variable text {report_worst_slack -$delay -digits 3}
    puts $results "$side [string trim $text]"
    with_output_to_variable text {report_tns -$delay -digits 3}
    puts $results "$side [string trim $text]"
}

# ENDPOINTS
# One line an endpoint, at its worst path over all path groups. The runs of
# each level list every endpoint, so that a flat failure can be looked up.
set every [expr {$level ne "flat"}]
if {$every} {
    set listing [open $out/endpoints.txt w]
}
foreach {side delay} {setup max hold min} {
    set limit [expr {$every ? {} : {-slack_max 0}}]
    set worst {}
    foreach end [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 {*}$limit] {
        set slack [get_property $end slack]
        set finish [get_full_name [get_property $end endpoint]]
        if {[dict exists $worst $finish] && [lindex [dict get $worst $finish] 0] <= $slack} {
            continue
        }
        dict set worst $finish [list $slack [get_full_name [get_property $end startpoint]]]
    }
    set failing [dict filter $worst script {finish entry} {expr {[lindex $entry 0] < 0}}]
    puts $results "$side failing [dict size $failing]"
    dict for {finish entry} $failing {
        lassign $entry slack start
        puts $results [format "%s end %.3f %s %s" $side $slack $finish $start]
    }
    if {$every} {
        dict for {finish entry} $worst {
            lassign $entry slack start
            puts $listing [format "%s %.3f %s %s" $side $slack $finish $start]
        }
    }
}
if {$every} {
    puts $listing "end of endpoints"
    close $listing
}
puts $results "end of results"
close $results

# WATCHED LANE PINS
# A bus counts by its worst bit. Flat timing gives the worst path through the
# lane's pin, the lane alone its port's slack and the top alone the slack at
# the pin of the lane's view. The lane's run also writes its constraints, for
# the budgets of the watched ports.
if {[info exists ::env(WATCH_PINS)] && $::env(WATCH_PINS) ne ""} {
    set watch [open $out/watch.txt w]
    if {$level eq "lane"} {
        write_sdc -digits 4 $out/constraints.sdc
    }
    foreach name $::env(WATCH_PINS) {
        set port [lindex [split $name /] end]
        if {$level eq "lane"} {
            set objects [get_ports -quiet [list $port]]
            if {![llength $objects]} {
                set objects [get_ports -quiet "$port\[*\]"]
            }
        } else {
            set objects [get_pins -quiet [list $name]]
            if {![llength $objects]} {
                set objects [get_pins -quiet "$name\[*\]"]
            }
        }
        foreach {side delay} {setup max hold min} {
            set worst ""
            set ends {}
            if {$level eq "flat" && [llength $objects]} {
                foreach end [find_timing_paths -through $objects -path_delay $delay -group_path_count 1 \
                    -endpoint_path_count 1] {
                    set slack [get_property $end slack]
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                        set ends [list [get_full_name [get_property $end endpoint]] \
                            [get_full_name [get_property $end startpoint]]]
                    }
                }
            } else {
                foreach object $objects {
                    set slack [get_property $object slack_$delay]
                    if {![string match *INF $slack] && ($worst eq "" || $slack < $worst)} {
                        set worst $slack
                    }
                }
            }
            if {$worst eq ""} {
                puts $watch "$side $name none"
            } else {
                puts $watch [string trimright [format "%s %s %.3f %s" $side $name $worst [join $ends]]]
            }
        }
    }
    puts $watch "end of watch"
    close $watch
}

# WORST PATHS
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $out/paths_setup.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $out/paths_hold.txt
