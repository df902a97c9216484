set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT_DIR)
set platform $env(PLATFORM_DIR)
file mkdir $out

# LIBRARIES
# Slow corner only. RVT comes first so that it sets the units, and the macros
# come last.
set corner SS
set libs {}
foreach vt {R L SL} {
    lappend libs $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend libs $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    lappend libs $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend libs $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
foreach macro {fakeregfile_64x64 fakeram7_64x256} {
    lappend libs $platform/lib/NLDM/$macro.lib
}
foreach lib [concat $libs $env(SYNTH_EXTRA_LIBS)] {
    read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [concat $platform/lef/fakeregfile_64x64.lef $platform/lef/fakeram7_64x256.lef $env(SYNTH_EXTRA_LEFS)] {
    read_lef $lef
}
flow_source $platform/setRC.tcl

# CELL CHOICE
source flow/common/cells.tcl
set_dont_use $dont_use_cells
set_thread_count $env(NUM_CORES)

# DESIGN
foreach box $env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
}
read_rtl -top $top {*}$env(SYNTH_SOURCES)

# REGISTERS
# Registers keep their names and polarity, so that the equivalence and
# sign-off RTL checks pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
set scan_free 1
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)
# The clock gates of the RTL stay, also one that is always enabled.
set gates [get_cells -quiet -hierarchical *.u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}

# SYNTHESIS
synthesize -stages $out/stages
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist $out/1_synth.v
