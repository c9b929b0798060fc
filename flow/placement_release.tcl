# The slice fences end with global placement, so that repair and clock buffers may settle anywhere.
set block [ord::get_db_block]
foreach region [$block getRegions] {
    if {![string match slice_* [$region getName]]} continue
    odb::dbGroup_destroy [$block findGroup [$region getName]]
    odb::dbRegion_destroy $region
}

# SRAM read registers at their pins
# Each register that takes an SRAM output pin straight to its D input is put in front of that pin,
# just outside the macro's halo, before legalization. The slow corner's access time of 6.8 ns leaves
# little of the cycle for the wire, and at the frozen outline's density the placer had left a line
# buffer's read register 0.33 pF of wire from its pin (-0.15 ns after the ECO rounds).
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
        foreach load [$net getITerms] {
            set register [$load getInst]
            if {![$load isInputSignal] || [[$load getMTerm] getName] ne "D" || ![[$register getMaster] isSequential]} continue
            $register setLocation [expr {round($x - [[$register getMaster] getWidth] / 2)}] \
                [expr {round($y - [[$register getMaster] getHeight] / 2)}]
            incr moved
        }
    }
}
puts "placement: $moved SRAM read registers put in front of their pins"
