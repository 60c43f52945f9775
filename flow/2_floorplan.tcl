source flow/open.tcl
source $::env(FLOORPLAN_TCL)
source flow/save.tcl
