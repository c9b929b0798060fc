# The chip's TopMetal2 grid feeds each rail at five taps: the ring's four corners and the TopMetal1
# strap nearest the die centre. Only those places become pins.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal1]
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]

foreach {name type} {VDD POWER VSS GROUND} {
    set net [$block findNet $name]
    set straps {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer} { lappend straps $box }
        }
    }
    set straps [lsort -command {apply {{a b} { expr {[$a xMin] - [$b xMin]} }}} $straps]
    set taps {}
    foreach ring [list [lindex $straps 0] [lindex $straps end]] {
        set width [expr {[$ring xMax] - [$ring xMin]}]
        lappend taps [list [$ring xMin] [$ring yMin] [$ring xMax] [expr {[$ring yMin] + $width}]]
        lappend taps [list [$ring xMin] [expr {[$ring yMax] - $width}] [$ring xMax] [$ring yMax]]
    }
    set centre [lindex [lsort -command [list apply {{x a b} {
        expr {abs(([$a xMin] + [$a xMax]) / 2 - $x) - abs(([$b xMin] + [$b xMax]) / 2 - $x)}
    }} $middle_x] [lrange $straps 1 end-1]] 0]
    # The centre tap runs 15.12 um along its strap, so that it always holds one of the grid solver's
    # nodes, which lie up to 10 um apart on TopMetal1. A square tap between two nodes was left without
    # a supply by the solver, with no error.
    set half [expr {round(7.56 * [$block getDbUnitsPerMicron])}]
    lappend taps [list [$centre xMin] [expr {$middle_y - $half}] [$centre xMax] [expr {$middle_y + $half}]]

    set terminal [odb::dbBTerm_create $net $name]
    $terminal setSigType $type
    $terminal setIoType INOUT
    foreach tap $taps {
        set pin [odb::dbBPin_create $terminal]
        odb::dbBox_create $pin $layer {*}$tap
        $pin setPlacementStatus FIRM
    }
    puts "supply: $name taps [llength $taps]"
}
