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

# RESET SYNCHRONIZER
# The synchronized core reset gates axi_awvalid, axi_wvalid and axi_bready
# on their way to the east pins, and the placer otherwise pulls its flops
# towards the control block in the north strip. They are held just inside
# the reset pin through global placement, and legalized with the other cells.
set block [ord::get_db_block]
set pin_box [[lindex [[$block findBTerm rst_core_n] getBPins] 0] getBBox]
set reset_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set reset_y [expr {[[$block getCoreArea] yMin] + [ord::microns_to_dbu 2.16]}]
set reset_flops {}
foreach inst [$block getInsts] {
    if {[string match u_core_reset.* [$inst getName]]} {
        $inst setLocation $reset_x $reset_y
        $inst setPlacementStatus FIRM
        lappend reset_flops $inst
    }
}
if {![llength $reset_flops]} {
    error "no flops of the core reset synchronizer"
}

# AW SKID FENCE
# axi_awready reaches the clock gates of the AW skid with half the period
# already spent outside, and the tree clocks a gate well before its
# registers. The skid is fenced into the east column beside the AW and B
# pins, so that the enable's wire stays short.
source $results/2_1_plan.tcl
set aw_top 0
foreach term [$block getBTerms] {
    if {[regexp {^axi_(aw|b)} [$term getName]]} {
        set aw_top [tcl::mathfunc::max $aw_top [[[lindex [$term getBPins] 0] getBBox] yMax]]
    }
}
lassign $ring_east east_x0 east_y0 east_x1 east_y1
set skid_top [expr {[ord::dbu_to_microns $aw_top] + 10}]
set fence_box [list $east_x0 $east_y0 $east_x1 $skid_top]
set fence [odb::dbRegion_create $block aw_skid]
$fence setRegionType INCLUSIVE
odb::dbBox_create $fence {*}[lmap value $fence_box {ord::microns_to_dbu $value}]
set fenced 0
foreach inst [$block getInsts] {
    if {[string match u_axi_master.u_aw_skid.* [$inst getName]]} {
        $fence addInst $inst
        incr fenced
    }
}
if {!$fenced} {
    error "no cells of the AW skid to fence"
}
puts "fence aw_skid: $fenced cells in [join $fence_box { }]"

# FRAME START COPY FENCE
# The frame descriptor's copy registers load on an accepted pix_sof beat,
# whose enable comes from the pix_valid and pix_sof pins at the south end of
# the west edge with 40% of the period spent outside. The placer pulls them
# towards the descriptor's readers in the east: 440 um from the pins the
# enable missed by 82 ps (run g8-top-2), and fenced with the whole
# descriptor at 60 to 80% of the width by 96 ps, which also crowded the south
# strip there (g8-top-3). FRAME_DESC_FENCE=west fences the copy registers
# alone into the south strip's west end beside those pins, since their data
# and their readers have the whole period.
if {[info exists ::env(FRAME_DESC_FENCE)] && $::env(FRAME_DESC_FENCE) eq "west"} {
    lassign $ring_south south_x0 south_y0 south_x1 south_y1
    set copy_box [list $south_x0 $south_y0 [expr {$south_x0 + 60}] $south_y1]
    set copy_fence [odb::dbRegion_create $block frame_copies]
    $copy_fence setRegionType INCLUSIVE
    odb::dbBox_create $copy_fence {*}[lmap value $copy_box {ord::microns_to_dbu $value}]
    set fenced 0
    foreach inst [$block getInsts] {
        if {[string match u_frame_desc.copy_* [$inst getName]]} {
            $copy_fence addInst $inst
            incr fenced
        }
    }
    if {!$fenced} {
        error "no copy registers of the frame descriptor to fence"
    }
    puts "fence frame_copies: $fenced cells in [join $copy_box { }]"
}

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
foreach inst $reset_flops {
    $inst setPlacementStatus PLACED
}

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
# The two lanes of the last column are the farthest from the distributor.
set flops [all_registers -clock clk_core -cells]
set count [llength [get_cells -hierarchical -filter "ref_name == fbc_lane" *]]
foreach index [list [expr {$count - 2}] [expr {$count - 1}]] {
    set lane [get_full_name [get_cells -hierarchical *u_lane_$index]]
    report_group "lane $index flit" $flops [get_pins "$lane/in_valid $lane/in_data\[*\]"]
    report_group "lane $index input credit" [get_pins $lane/in_credit] $flops
    report_group "lane $index output credit" $flops [get_pins $lane/out_credit]
    report_group "lane $index words" [get_pins "$lane/out_valid $lane/out_data\[*\]"] $flops
}

# The bounded crossings of the control block.
report_group "settings crossing" [get_cells u_control.u_config_send.hold_*] \
    [get_cells u_control.u_config_receive.cfg_*]
report_group "error count crossing" [get_cells u_control.u_status_cross.error_gray*] \
    [get_cells u_control.u_status_cross.u_error_sync.stage1*]
report_group "frame count crossing" [get_cells u_control.u_status_cross.frame_gray*] \
    [get_cells u_control.u_status_cross.u_frame_sync.stage1*]
report_group "ready crossing" [get_cells u_control.u_config_receive.cfg_ready*] \
    [get_cells u_control.u_config_send.u_ready_sync.stage1*]

write_def $results/3_place.def
write_verilog -remove_cells {TAPCELL*} $results/3_place.v
