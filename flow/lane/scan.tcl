source flow/common/libraries.tcl
source flow/common/procs.tcl
source flow/common/scan.tcl
set results $::env(RESULTS_DIR)

# DESIGN
read_def $results/2_1_floorplan.def
set scan_free 1
read_constraints $::env(SDC_FILE)

# SCAN FLOPS
insert_scan_flops scan_en

# FIRST STITCH
# The chains follow netlist order until placement gives the flops a place.
write_scan_table $results/2_2_flops.tsv
exec python3 scripts/scan_chains.py $results/2_2_flops.tsv $results/2_2_chains.txt \
    {*}[lane_chain_options] --style columns --pins north
stitch_scan_chains $results/2_2_chains.txt

write_def $results/2_2_scan.def
