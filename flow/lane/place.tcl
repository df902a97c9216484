source flow/common/libraries.tcl
source flow/common/procs.tcl
source flow/common/scan.tcl
set results $::env(RESULTS_DIR)

# DESIGN
read_def $results/2_3_pdn.def
set scan_free 1
read_constraints $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M2-M6
check_constraints $results/3_constraints.txt

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.65

# SCAN ORDER
# The chains are stitched again by place, and the placement then follows the
# new scan wires.
write_scan_table $results/3_flops.tsv
exec python3 scripts/scan_chains.py $results/3_flops.tsv $results/3_chains.txt \
    {*}[lane_chain_options] --style columns --pins north
stitch_scan_chains $results/3_chains.txt
global_placement -incremental -timing_driven -density 0.65

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement
check_supplies
check_constraints $results/3_constraints.txt

# REPORTS
# The context loop is the set of registers in the context unit that feed
# themselves.
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end > $results/3_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $results/3_paths.txt
set flops [all_registers -cells]
report_group "port input link" [get_ports {in_valid in_data[*]}] $flops
report_group "port input credit" $flops [get_ports in_credit]
report_group "port output credit" [get_ports out_credit] $flops
report_group "port output link" $flops [get_ports {out_ready out_size[*] out_raw out_valid out_data[*] out_last}]
report_group "port reset" [get_ports rst_core_n] $flops
report_group "port scan in" [get_ports {scan_in[*]}] $flops
report_group "port scan out" $flops [get_ports {scan_out[*]}]
set context [rtl_instance fbc_lane_context $::env(RTL_FILES)]
set state [instance_registers $context]
report_group "context unit" $state $state
set loop [loop_registers $state]
puts "context loop: [llength $loop] registers"
report_group "context loop" $loop $loop

write_def $results/3_place.def
write_verilog -remove_cells {TAPCELL*} $results/3_place.v
