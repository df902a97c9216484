source flow/common/libraries.tcl
set results $::env(RESULTS_DIR)

# DESIGN
read_def $results/3_place.def
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
# Only for the congestion map that sizes the ring. Overflow is reported and
# left for the router, and no wires are kept.
global_route -congestion_report_file $results/3_congestion.rpt -allow_congestion -verbose
