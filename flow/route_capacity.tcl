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

# The region adjustment holds only the first global route. In one build a net that the antenna and
# timing repairs routed again incrementally crossed the middle SRAM pair in a closed column, and the
# detailed router left it between the two straps of a pair, too close to both. Straps closer than a
# wire and two spacings are therefore joined by a TopMetal1 obstruction over them and their gap,
# which every route sees. It covers no track on which a wire could legally run.
proc strap_obstructions {block} {
    set tech [$block getTech]
    set layer [$tech findLayer TopMetal1]
    set narrow [expr {[$layer getWidth] + 2 * [$layer getSpacing]}]
    set straps {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] eq $layer && [$box getDY] > [$box getDX]} {
                    lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    set existing {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer} {
            lappend existing [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set made 0
    set straps [lsort -integer -index 0 $straps]
    set group {}
    foreach strap [concat $straps [list {}]] {
        set last [lindex $group end]
        if {$strap ne "" && $last ne "" && [lindex $strap 0] - [lindex $last 2] < $narrow
            && [lindex $strap 1] < [lindex $last 3] && [lindex $strap 3] > [lindex $last 1]} {
            lappend group $strap
            continue
        }
        if {[llength $group] > 1} {
            set y0 [tcl::mathfunc::max {*}[lmap member $group {lindex $member 1}]]
            set y1 [tcl::mathfunc::min {*}[lmap member $group {lindex $member 3}]]
            set box [list [lindex $group 0 0] $y0 [lindex $group end 2] $y1]
            if {$box ni $existing} {
                odb::dbObstruction_create $block $layer {*}$box
                incr made
            }
        }
        set group [list $strap]
    }
    return $made
}
puts "Route capacity: [strap_obstructions $block] TopMetal1 obstructions over strap pairs made"

# The GCell grid that the router built must be the one assumed above
proc check_gcell_grid {block gcell} {
    set lines [[$block getGCellGrid] getGridX]
    if {[lindex $lines 1] - [lindex $lines 0] != $gcell} {
        error "Route capacity: GCells are [expr {[lindex $lines 1] - [lindex $lines 0]}] wide, not $gcell"
    }
}
