set name sky130_sram_2kbyte_1rw1r_32x512_8
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set out [lindex $argv 0]
file mkdir $out

# LEF with antenna gate areas and a foreign cell
# the kit's abstract has no antenna values, so nets into the macro could break the antenna rule unseen; 0.06 um2
# on each input lets the router repair them. It names no FOREIGN cell either, without which the GDS merge
# draws the abstract in place of the macro's layout.
set source [open $kit/lef/$name.lef]
set lef [read $source]
close $source
set patched {}
foreach line [split $lef \n] {
    lappend patched $line
    if {[string trim $line] eq "DIRECTION INPUT ;"} {
        lappend patched "      ANTENNAGATEAREA 0.06 ;"
    } elseif {[string trim $line] eq "MACRO $name"} {
        lappend patched "  FOREIGN $name 0 0 ;"
    }
}
set target [open $out/$name.lef w]
puts -nonewline $target [join $patched \n]
close $target

# Liberty without the pin limit
# the 0.04 ns limit of the address and mask pins is out of reach of every cell at the slow corner and stops
# repair, so the flow's copy drops it and the SDC's design limit holds those pins instead
set source [open $kit/lib/${name}_TT_1p8V_25C.lib]
set lib [read $source]
close $source
set count [regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $lib {} lib]
if {$count == 0} {
    error "no 0.04 ns limit found in the SRAM's Liberty"
}
set target [open $out/${name}_TT_1p8V_25C.lib w]
puts -nonewline $target $lib
close $target
