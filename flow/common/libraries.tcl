source flow/common/technology.tcl

# TIMING VIEWS
# One corner a session.
set corner SS
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
read_corner_libraries $corner

# CELL CHOICE
# Repair may resize the scan flops, so they are free in layout.
source flow/common/cells.tcl
set_dont_use [lsearch -all -inline -not $dont_use_cells SDF*]
