source flow/common/libraries.tcl
source flow/common/procs.tcl

# DESIGN
read_def $::env(CONTEXT_DEF)
read_spef $::env(CONTEXT_SPEF)

# CONSTRAINTS
# The tree is marked as built before the constraints are read, so that the
# port budgets count from the routed clock's mean arrival.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# LOOP REGISTERS
set context [rtl_instance fbc_lane_context $::env(RTL_FILES)]
set loop [loop_registers [instance_registers $context]]
if {![llength $loop]} {
    error "context loop: no registers under $context"
}
puts "context loop: [llength $loop] registers"

# WORST PATHS
# The paths end at the data pins alone, so that the short scan hops between
# the same flops do not set the hold figure.
proc loop_path {delay from to} {
    set path [worst_path $delay $from $to]
    if {![llength $path]} {
        error "context loop: no $delay path"
    }
    lassign $path slack start finish
    return [format "%.2f ps from %s to %s" $slack $start $finish]
}

set data [get_pins -of_objects $loop -filter "name == D"]
set setup [loop_path max $loop $data]
set hold [loop_path min $loop $data]
puts "context loop setup: $setup"
puts "context loop hold: $hold"

# REPORT
set report [open $::env(CONTEXT_REPORT) w]
puts $report "def $::env(CONTEXT_DEF)"
puts $report "spef $::env(CONTEXT_SPEF)"
puts $report "corner $corner"
puts $report "registers [llength $loop]"
puts $report "setup $setup"
puts $report "hold $hold"
close $report
