# pins from the level's table
# every signal port takes exactly the shapes that release 1.0's routed layout gave it, so that the level
# drops in for release 1.0; the supply pins of the table are drawn by the power grid
set pin_table [open $::env(FLOORPLAN_PIN_TABLE)]
set pin_lines [split [read $pin_table] \n]
close $pin_table

set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set outline_read 0
set pin_ports {}
set strangers {}
foreach line $pin_lines {
    if {[regexp {^# design (\S+) units (\d+) die (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> design units x0 y0 x1 y1]} {
        set die_now [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
        if {$design ne [$block getName] || $units != $dbu || $die_now ne [list $x0 $y0 $x1 $y1]} {
            utl::error FLW 40 "the pin table is of $design with die $x0 $y0 $x1 $y1 in 1/$units um,\
                the level is [$block getName] with die $die_now in 1/$dbu um"
        }
        set outline_read 1
        continue
    }
    if {$line eq "" || [string match "#*" $line] || [string match "name\t*" $line]} {
        continue
    }
    lassign [split $line \t] name direction use port layer x0 y0 x1 y1 x y orientation status edge order
    if {$use in {POWER GROUND}} {
        continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        lappend strangers $name
        continue
    }
    if {[$bterm getIoType] ne $direction} {
        utl::error FLW 41 "port $name is [$bterm getIoType], the pin table has $direction"
    }
    if {![dict exists $pin_ports $name $port]} {
        dict set pin_ports $name $port [odb::dbBPin_create $bterm]
    }
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL"} {
        utl::error FLW 45 "pin $name of the pin table is on $layer, which the technology does not have"
    }
    set bpin [dict get $pin_ports $name $port]
    odb::dbBox_create $bpin $tech_layer $x0 $y0 $x1 $y1
    $bpin setPlacementStatus $status
}
if {!$outline_read} {
    utl::error FLW 42 "the pin table $::env(FLOORPLAN_PIN_TABLE) has no outline line"
}
if {[llength $strangers]} {
    utl::error FLW 43 "[llength $strangers] pins of the table are not ports: [join [lrange $strangers 0 9]]"
}
set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $pin_ports [$bterm getName]]} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    utl::error FLW 44 "[llength $missing] ports are missing from the pin table: [join [lrange $missing 0 9]]"
}
utl::report "floorplan: [dict size $pin_ports] pins from $::env(FLOORPLAN_PIN_TABLE)"
