# The slice fences end with global placement, so that repair and clock buffers may settle anywhere.
set block [ord::get_db_block]
foreach region [$block getRegions] {
    if {![string match slice_* [$region getName]]} continue
    odb::dbGroup_destroy [$block findGroup [$region getName]]
    odb::dbRegion_destroy $region
}

# SRAM read registers at their pins
# Each register that an SRAM output pin drives, straight or through the buffers that timing-driven
# global placement puts on the net, is put in front of that pin with those buffers, just outside the
# macro's halo, before legalization. The slow corner's access time of 6.8 ns leaves little of the
# cycle for the wire, and at the frozen outline's density the placer had left a line buffer's read
# register 1.7 mm from its pin (-0.15 ns after the ECO rounds).
proc read_chain {net depth} {
    set chain {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        set master [[$cell getMaster] getName]
        if {[[$cell getMaster] isSequential] && [[$load getMTerm] getName] eq "D"} {
            lappend chain $cell
        } elseif {$depth < 4 && [regexp {^sg13g2_(buf|inv)_} $master]} {
            foreach output [$cell getITerms] {
                if {![$output isOutputSignal] || [set next [$output getNet]] eq "NULL"} continue
                set tail [read_chain $next [expr {$depth + 1}]]
                if {[llength $tail]} { set chain [concat $chain [list $cell] $tail] }
            }
        }
    }
    return $chain
}
set units [$block getDbUnitsPerMicron]
set offset [expr {($::env(HALO_PIN_SIDE) + 2.0) * $units}]
set moved 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - $offset : [$box yMax] + $offset}]
        foreach cell [read_chain $net 0] {
            $cell setLocation [expr {round($x - [[$cell getMaster] getWidth] / 2)}] \
                [expr {round($y - [[$cell getMaster] getHeight] / 2)}]
            if {[[$cell getMaster] isSequential]} { incr moved }
        }
    }
}
puts "placement: $moved SRAM read registers put in front of their pins"
