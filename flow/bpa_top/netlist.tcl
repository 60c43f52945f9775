source flow/open.tcl

write_verilog -remove_cells [list $::env(TAP_CELL) $::env(ENDCAP_CELL) {*}$::env(FILL_CELLS)] $stage_output.v
