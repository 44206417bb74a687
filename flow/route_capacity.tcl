# Global-route capacity, shared by the global route and the ECO stage's incremental routes

# Capacity held back per layer, as routing on this kit has needed it: the pin layer and the rails'
# neighbours most, the upper layers little
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# TopMetal1 tracks lie 2.28 um apart, but a minimum wire and its spacing take 3.28 um, so no two
# neighbouring tracks can both carry a wire. Counted at full capacity, the nets crossing the middle
# SRAM pair north to south were packed into a 60 um window over the macros, where the detailed
# router left nine shorts and spacing faults.
set_global_routing_layer_adjustment TopMetal1 0.5

# A supply strap pair and its spacing cover 13.3 um of TopMetal1, so the GCell column between the
# two straps has no track that a wire may use. The global router takes off only the tracks under
# the straps and still sent crossings of the middle SRAM pair there, where Metal5 is blocked and
# no jog is possible. The detailed router then ran them on Metal4 through the macros. Such columns
# get no TopMetal1 capacity.
proc strap_columns {block} {
    set tech [$block getTech]
    set layer [$tech findLayer TopMetal1]
    set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set keepouts {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] eq $layer} {
                    lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
                }
            }
        }
    }
    if {![llength $keepouts]} {
        error "Route capacity: no supply strap on TopMetal1"
    }

    lassign [[$block findTrackGrid $layer] getGridPatternX 0] first count step
    set free {}
    for {set i 0} {$i < $count} {incr i} {
        set x [expr {$first + $i * $step}]
        set blocked 0
        foreach keepout $keepouts {
            if {$x > [lindex $keepout 0] && $x < [lindex $keepout 1]} {
                set blocked 1
                break
            }
        }
        if {!$blocked} {
            lappend free $x
        }
    }

    # The global router's GCells are 15 Metal3 pitches square
    set gcell [expr {15 * [lindex [[$block findTrackGrid [$tech findLayer Metal3]] getGridPatternX 0] 2]}]
    set columns {}
    set width [[$block getDieArea] xMax]
    for {set x 0} {$x + $gcell <= $width} {incr x $gcell} {
        set used 0
        foreach track $free {
            if {$track >= $x && $track < $x + $gcell} {
                set used 1
                break
            }
        }
        if {!$used} {
            lappend columns $x
        }
    }
    return [list $gcell $columns]
}

# The region reaches half a GCell into each neighbour. The router scales the first and last
# GCells of a region by one minus the adjustment, which leaves them untouched at 1.0, so only the
# middle column loses its capacity.
set block [ord::get_db_block]
lassign [strap_columns $block] gcell strap_columns
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
foreach x $strap_columns {
    set_global_routing_region_adjustment [list [expr {($x - $gcell / 2.0) / $dbu}] [expr {[$die yMin] / double($dbu)}] \
        [expr {($x + 1.5 * $gcell) / $dbu}] [expr {[$die yMax] / double($dbu)}]] -layer TopMetal1 -adjustment 1.0
}
puts "Route capacity: [llength $strap_columns] TopMetal1 columns between supply straps closed, GCells of [expr {$gcell / double($dbu)}] um"

# The GCell grid that the router built must be the one assumed above
proc check_gcell_grid {block gcell} {
    set lines [[$block getGCellGrid] getGridX]
    if {[lindex $lines 1] - [lindex $lines 0] != $gcell} {
        error "Route capacity: GCells are [expr {[lindex $lines 1] - [lindex $lines 0]}] wide, not $gcell"
    }
}
