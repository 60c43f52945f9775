source flow/open.tcl

# the placement alone: fillers and signal wires are taken out
remove_fillers
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
write_def $::env(STAGE_OUTPUT).def
