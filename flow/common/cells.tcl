# CELL CHOICE
# DFFHQx4 has no scan twin, and the flow swaps in the scan flops itself. The
# smallest drive strengths crowd pins. Clock gates come from the RTL alone,
# since no gating is inferred.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_ASAP7* DFFL* DFFASR* DHL* DLL* SDF*
}
