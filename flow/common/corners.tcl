# TECHNOLOGY AND CELLS
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeram7_64x256} {
    read_lef $platform/lef/$macro.lef
}
foreach lef $::env(EXTRA_LEFS) {
    read_lef $lef
}

# TIMING VIEWS
# Repair after the tree sees the slow and the fast corner at once. The SRAMs
# have a typical view only, which serves both under the constraints' derate.
define_corners slow fast
foreach {scene corner} {slow SS fast FF} {
    foreach vt {R L SL} {
        read_liberty -corner $scene $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
        read_liberty -corner $scene $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
        read_liberty -corner $scene $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
        read_liberty -corner $scene $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
        read_liberty -corner $scene $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    foreach macro {fakeregfile_64x64 fakeram7_64x256} {
        read_liberty -corner $scene $platform/lib/NLDM/$macro.lib
    }
    foreach lib [string map [list CORNER $corner] $::env(EXTRA_LIBS)] {
        read_liberty -corner $scene $lib
    }
}

# CELL CHOICE
source flow/common/cells.tcl
set_dont_use [lsearch -all -inline -not $dont_use_cells SDF*]
