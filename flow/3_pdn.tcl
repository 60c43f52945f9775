source flow/open.tcl
source $::env(PDN_TCL)
if {$::env(POST_PDN_TCL) ne ""} {
    source $::env(POST_PDN_TCL)
}
source flow/save.tcl
