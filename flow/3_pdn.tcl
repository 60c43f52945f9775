source flow/open.tcl
source $::env(PDN_TCL)
foreach script $::env(POST_PDN_TCL) {
    source $script
}
source flow/save.tcl
