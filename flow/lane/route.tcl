source flow/common/corners.tcl
source flow/common/procs.tcl
source flow/common/layout.tcl
set results $::env(RESULTS_DIR)

# DESIGN
read_def $results/4_cts.def
set scan_free 1
read_constraints constraints/fbc_lane.func.sdc
source $platform/setRC.tcl

# PORT BUDGETS
# A first timing of the fast corner warns about arcs that its views lack, and
# the constraints are read again only after that, so that their own check
# sees a clean log.
estimate_parasitics -placement
report_worst_slack -max -digits 1
set ::clock_tree_built 1
read_constraints constraints/fbc_lane.func.sdc
set_routing_layers -signal M2-M6 -clock M2-M6

# GLOBAL ROUTE
# Without -allow_congestion the stage stops on any overflow.
global_route -congestion_report_file $results/5_congestion.rpt -verbose

# REPAIR
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
# The nets are routed again as a whole after the repairs, which stops the
# stage on overflow where the incremental route would only warn.
global_route -end_incremental -allow_congestion
global_route -congestion_report_file $results/5_congestion.rpt -verbose
check_placement

# GATE
# Detailed routing starts only where the global route leaves setup within a
# few picoseconds of met.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup < -$::env(ROUTE_SETUP_FLOOR)} {
    error "setup slack $setup ps at global route, below -$::env(ROUTE_SETUP_FLOOR) ps"
}

# DETAILED ROUTE
detailed_route -output_drc $results/5_route_drc.rpt -verbose 1
write_db $results/5_route.odb
write_def $results/5_route.def
check_router_markers $results/5_route_check.rpt route
