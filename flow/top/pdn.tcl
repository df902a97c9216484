source flow/common/libraries.tcl
source flow/common/procs.tcl
set results $::env(RESULTS_DIR)

# DESIGN
read_def $results/2_2_scan.def

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# RING GRID
# The ring's rails and straps match the lane's. M7 straps run over the whole
# die and carry the M8 and M9 mesh down to the lanes' M6 pins and to the ring.
# The M9 straps are the block's supply pins. At a pitch of 21.6 um the M8
# and M9 straps left 2.74% of drop at the lanes of the outer columns, against
# 2.25%, so they stand twice as dense.
# Vias between M6 and M7 and between M8 and M9 are spread to the cut
# spacing of the rule deck.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 2.16
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# LANE GRID
define_pdn_grid -name lanes -macro -cells fbc_lane -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
check_supplies

write_def $results/2_3_pdn.def
