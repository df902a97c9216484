source flow/common/libraries.tcl
source flow/common/procs.tcl
source flow/common/scan.tcl
set results $::env(RESULTS_DIR)

# DESIGN
read_def $results/2_3_pdn.def
set scan_free 1
read_constraints constraints/fbc_top.func.sdc
source $platform/setRC.tcl
# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the mesh. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal M2-M7 -clock M2-M7
check_constraints $results/3_constraints.txt

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.7

# SCAN ORDER
# The chains are stitched again by place, and the placement then follows the
# new scan wires.
write_scan_table $results/3_flops.tsv
exec python3 scripts/scan_chains.py $results/3_flops.tsv $results/3_chains.txt \
    {*}[top_chain_options] --style ring --pins south
stitch_scan_chains $results/3_chains.txt
global_placement -incremental -timing_driven -density 0.7

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement
check_supplies
check_constraints $results/3_constraints.txt

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end > $results/3_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $results/3_paths.txt
set lane [get_full_name [get_cells -hierarchical *u_lane_7]]
set flops [all_registers -clock clk_core -cells]
report_group "lane 7 flit" $flops [get_pins "$lane/in_valid $lane/in_data\[*\]"]
report_group "lane 7 input credit" [get_pins $lane/in_credit] $flops
report_group "lane 7 output credit" $flops [get_pins $lane/out_credit]
report_group "lane 7 words" [get_pins "$lane/out_valid $lane/out_data\[*\]"] $flops

write_def $results/3_place.def
write_verilog -remove_cells {TAPCELL*} $results/3_place.v
