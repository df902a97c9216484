source flow/common/libraries.tcl
source flow/common/procs.tcl
set results $::env(RESULTS_DIR)

# DESIGN
read_verilog $results/1_synth.v
link_design fbc_top
set scan_free 1
read_constraints constraints/fbc_top.func.sdc

# PLAN
write_floorplan_objects $results/2_1_objects.tsv
exec python3 scripts/floorplan.py top $results/2_1_objects.tsv $results/2_1_plan.tcl --variant $::env(FLOORPLAN_VARIANT)
source $results/2_1_plan.tcl

# OUTLINE
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# LANES
foreach {name x y orientation} [concat {*}$macro_places] {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}
add_macro_keepouts $macro_keepout
check_macros {R0 MX}

# CHANNELS
# The channels between lanes carry wires, the clock to the north strip among
# them, and no logic of their own.
add_soft_blockages $lane_channels

# PINS
foreach {name layer x y width height} [concat {*}$pin_places] {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_keepout -halo_width_y $macro_keepout

write_def $results/2_1_floorplan.def
