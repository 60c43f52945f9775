source flow/open.tcl

# every flop becomes its scan twin under the same name, with the scan enable on SCE; SCD stays open
# until the chains are stitched after global placement
set scan_enable [$block findNet [get_full_name [get_nets -of_objects [get_ports $::env(SCAN_ENABLE_PORT)]]]]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set old_name [$master getName]
    set match 0
    foreach pattern $::env(SCAN_FLOP_PATTERN) {
        if {[string match $pattern $old_name]} {
            set match 1
        }
    }
    if {!$match} continue
    set scan_master [[ord::get_db] findMaster [string map $::env(SCAN_NAME_MAP) $old_name]]
    if {$scan_master eq "NULL"} {
        utl::error FLW 10 "$old_name has no scan twin"
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
}
utl::report "scan swap: $swapped flops"

source flow/save.tcl
