source [file join [file dirname [info script]] common.tcl]

read_db $build/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Signal pins by bus: edge, layer, bits and their span along the edge
set buses {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    regsub {\[[0-9]+\]$} $name {} bus
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box xMin] == [$die xMin]} {
                set edge west
                set at [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            } elseif {[$box xMax] == [$die xMax]} {
                set edge east
                set at [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            } elseif {[$box yMin] == [$die yMin]} {
                set edge south
                set at [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            } else {
                set edge north
                set at [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            }
            dict lappend buses [list $bus [$bterm getIoType] $edge $layer] $at
        }
    }
}

set out [open $::env(PIN_MAP) w]
puts $out [format "%-14s %-6s %4s %-5s %-9s %9s %9s" bus dir bits edge layer from_um to_um]
foreach key [lsort -index 0 [dict keys $buses]] {
    lassign $key bus direction edge layer
    set places [lsort -real [dict get $buses $key]]
    puts $out [format "%-14s %-6s %4d %-5s %-9s %9.2f %9.2f" $bus $direction [llength $places] $edge $layer \
        [lindex $places 0] [lindex $places end]]
}

# Supply straps
puts $out ""
puts $out [format "%-4s %-9s %6s %9s %9s %9s %9s %9s" net layer straps width_um first_x last_x bottom_y top_y]
foreach net {VDD VSS} {
    set straps {}
    foreach bpin [[$block findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] {
            lappend straps [list [[$box getTechLayer] getName] [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
    }
    set straps [lsort -integer -index 1 $straps]
    set layers [lsort -unique [lmap strap $straps {lindex $strap 0}]]
    set widths [lsort -unique [lmap strap $straps {expr {([lindex $strap 2] - [lindex $strap 1]) / double($dbu)}}]]
    set bottom [tcl::mathfunc::min {*}[lmap strap $straps {lindex $strap 3}]]
    set top [tcl::mathfunc::max {*}[lmap strap $straps {lindex $strap 4}]]
    puts $out [format "%-4s %-9s %6d %9s %9.2f %9.2f %9.2f %9.2f" $net [join $layers ,] [llength $straps] [join $widths ,] \
        [expr {[lindex $straps 0 1] / double($dbu)}] [expr {[lindex $straps end 1] / double($dbu)}] \
        [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}]]
}
close $out
puts "Handoff: pin map of [dict size $buses] buses written"
