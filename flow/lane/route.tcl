source flow/common/corners.tcl
source flow/common/procs.tcl
source flow/common/layout.tcl
set results $::env(RESULTS_DIR)
set sdc $::env(SDC_FILE)

# DESIGN
read_def $results/4_cts.def
set scan_free 1
read_constraints $sdc
source $platform/setRC.tcl

# PORT BUDGETS
estimate_parasitics -placement
read_constraints_on_tree $sdc

# LAYERS
set_routing_layers -signal M2-M6 -clock M2-M6

# GLOBAL ROUTE AND REPAIR
global_route_and_repair $results -repair_design

# DETAILED ROUTE
detailed_route -output_drc $results/5_route_drc.rpt -verbose 1
write_db $results/5_route.odb
write_def $results/5_route.def
check_router_markers $results/5_route_check.rpt route
