source flow/common/corners.tcl
source flow/common/procs.tcl
source flow/common/layout.tcl
set results $::env(RESULTS_DIR)
set sdc $::env(SDC_FILE)

# DESIGN
read_def $results/3_place.def
set scan_free 1
read_constraints $sdc
source $platform/setRC.tcl
# The platform's clock wire is an average over all layers. The tree's wires
# run mostly on M5, so they are estimated as M5.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M2-M6

# PORT BUFFERS
# Every port that switches gets a cell of its own at the pin, so that the
# top sees the lane's pins through a known drive and load.
buffer_ports

# CLOCK TREE
set srams [detach_macro_clocks {fakeregfile_64x64 fakeram7_64x256}]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    {*}$::env(CTS_OPTIONS)
attach_macro_clocks $srams
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
detailed_placement

# PORT BUDGETS
# The budgets count from the mean arrival at the registers, which the tree
# has just set, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $sdc

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_hold $::env(HOLD_MARGIN)
detailed_placement
check_placement
check_supplies

# REPORTS
estimate_parasitics -placement
report_slacks
write_corner_paths $results/4_paths
report_clock_skew -digits 1
report_clock_latency -digits 1
set budgeted [get_ports {in_valid in_data[*] in_credit out_credit out_ready out_size[*] out_raw out_valid
    out_data[*] out_last rst_core_n}]
report_port_registers clk_core $budgeted $results/4_port_registers.txt

write_def $results/4_cts.def
