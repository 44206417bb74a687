# Spare clusters for metal-only changes, sourced by the placement stage after global placement and
# before repair and legalization. doc/plan.rst (Spare cells) derives the node grid and the reach.

set spare_dbu [$block getDbUnitsPerMicron]
set spare_reach [expr {round($::env(SPARE_REACH_UM) * $spare_dbu)}]
# Grid nodes leave this much of the reach for the cluster's own size and for legalization
set spare_margin [expr {round(30.0 * $spare_dbu)}]
set row_height [expr {round($kit(row_height) * $spare_dbu)}]
set site_width [expr {round($kit(site_width) * $spare_dbu)}]

# Cluster contents: kind, master, count. The flop goes in the lower row with the ties and the diode,
# the gates in the row above it.
set spare_gates {
    nand2 sg13g2_nand2_1 2
    nor2 sg13g2_nor2_1 2
    inv2 sg13g2_inv_2 2
    a21oi sg13g2_a21oi_1 1
    o21ai sg13g2_o21ai_1 1
    mux2 sg13g2_mux2_1 1
    xor2 sg13g2_xor2_1 1
    buf4 sg13g2_buf_4 1
}
set spare_flop_master sg13g2_sdfrbp_1
set spare_lower [list flop $spare_flop_master 1 diode sg13g2_antennanp 1]
# Four ties of seven loads each, since Liberty's fanout limit of 8 holds on tie nets too. The last
# is a tie high, so that a change finds a constant 1 in the cluster (a used flop's RESET_B).
set spare_ties [list $kit(tie_low) $kit(tie_low) $kit(tie_low) $kit(tie_high)]
set spare_tie_loads 7

# Macros and the side of their signal pins
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set pin_y {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            set pin_box [$iterm getBBox]
            lappend pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        }
    }
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set faces [expr {[tcl::mathfunc::min {*}$pin_y] < $middle ? "south" : "north"}]
    lappend macros [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax] $faces]
}

# Rows that legalization may fill, after the floorplan cut them at the halos
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
}
set rows [lsort -integer -index 1 $rows]
foreach row $rows {
    dict lappend rows_at [lindex $row 1] $row
}

# Row extent inside a rectangle: {x0 y0 x1 y1}, or {} when no row lies there
proc row_extent {x0 y0 x1 y1} {
    set found {}
    foreach row $::rows {
        lassign $row rx0 ry0 rx1 ry1
        if {$ry0 < $y0 || $ry1 > $y1 || $rx1 <= $x0 || $rx0 >= $x1} {
            continue
        }
        set rx0 [expr {max($rx0, $x0)}]
        set rx1 [expr {min($rx1, $x1)}]
        if {$found eq ""} {
            set found [list $rx0 $ry0 $rx1 $ry1]
        } else {
            lassign $found fx0 fy0 fx1 fy1
            set found [list [expr {min($fx0, $rx0)}] [expr {min($fy0, $ry0)}] [expr {max($fx1, $rx1)}] [expr {max($fy1, $ry1)}]]
        }
    }
    return $found
}

# Regions. A channel lies between a macro whose pins face south and one below it whose pins face
# north, with no macro between them; channels at the same height that only a halo gap separates
# are one region. A strip is the core to the east or west of every macro.
set channels {}
foreach upper $macros {
    lassign $upper upper_inst ux0 uy0 ux1 uy1 upper_faces
    if {$upper_faces ne "south"} {
        continue
    }
    foreach lower $macros {
        lassign $lower lower_inst lx0 ly0 lx1 ly1 lower_faces
        set x0 [expr {max($ux0, $lx0)}]
        set x1 [expr {min($ux1, $lx1)}]
        if {$lower_faces ne "north" || $ly1 >= $uy0 || $x1 <= $x0} {
            continue
        }
        set between 0
        foreach other $macros {
            lassign $other other_inst ox0 oy0 ox1 oy1
            if {$oy0 >= $ly1 && $oy1 <= $uy0 && $ox1 > $x0 && $ox0 < $x1} {
                set between 1
            }
        }
        if {!$between} {
            lappend channels [list $x0 $ly1 $x1 $uy0]
        }
    }
}
set channels [lsort -integer -index 0 $channels]
set merged {}
foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    set last [lindex $merged end]
    if {$last ne "" && [lindex $last 1] == $y0 && [lindex $last 3] == $y1 && $x0 - [lindex $last 2] < 4 * $spare_margin} {
        lset merged end 2 $x1
    } else {
        lappend merged $channel
    }
}
set regions {}
foreach channel $merged {
    set extent [row_extent {*}$channel]
    if {$extent ne ""} {
        lappend regions [list channel {*}$extent]
    }
}
set core [$block getCoreArea]
set macro_x0 [tcl::mathfunc::min {*}[lmap macro $macros {lindex $macro 1}]]
set macro_x1 [tcl::mathfunc::max {*}[lmap macro $macros {lindex $macro 3}]]
foreach strip [list [list [$core xMin] [$core yMin] $macro_x0 [$core yMax]] [list $macro_x1 [$core yMin] [$core xMax] [$core yMax]]] {
    set extent [row_extent {*}$strip]
    if {$extent ne ""} {
        lappend regions [list strip {*}$extent]
    }
}

# Nearest row point for a cluster of width w, two rows high: {x y orient_lower orient_upper}
proc cluster_site {x y width} {
    set best ""
    set best_distance 0
    foreach row $::rows {
        lassign $row rx0 ry0 rx1 ry1 orient
        if {$rx1 - $rx0 < $width} {
            continue
        }
        set cx [expr {min(max($x - $width / 2, $rx0), $rx1 - $width)}]
        set cx [expr {$rx0 + ($cx - $rx0) / $::site_width * $::site_width}]
        # The row above must hold the gates over the same span
        set upper ""
        if {[dict exists $::rows_at $ry1]} {
            foreach above [dict get $::rows_at $ry1] {
                lassign $above ax0 ay0 ax1 ay1 above_orient
                if {$ax0 <= $cx && $ax1 >= $cx + $width} {
                    set upper $above_orient
                    break
                }
            }
        }
        if {$upper eq ""} {
            continue
        }
        set distance [expr {abs($cx + $width / 2 - $x) + abs($ry1 - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $cx $ry0 $orient $upper]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "Spares: no pair of rows holds a cluster near ([expr {$x / $::spare_dbu}], [expr {$y / $::spare_dbu}])"
    }
    return $best
}

set db [ord::get_db]
set cluster_width 0
foreach {kind master count} $spare_gates {
    incr cluster_width [expr {$count * [[$db findMaster $master] getWidth]}]
}
set lower_width 0
foreach tie $spare_ties {
    incr lower_width [[$db findMaster [lindex $tie 0]] getWidth]
}
foreach {kind master count} $spare_lower {
    incr lower_width [expr {$count * [[$db findMaster $master] getWidth]}]
}
set cluster_width [expr {max($cluster_width, $lower_width)}]

# Node grid of each region: the fewest nodes whose cell half-diagonal, half the column pitch plus
# half the row pitch, stays within the reach less the margin. A channel gets two rows at least.
set nodes {}
set limit [expr {$spare_reach - $spare_margin}]
foreach region $regions {
    lassign $region kind x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set best ""
    for {set node_rows [expr {$kind eq "channel" ? 2 : 1}]} {$node_rows <= 20} {incr node_rows} {
        set room [expr {$limit - $height / (2.0 * $node_rows)}]
        if {$room <= 0} {
            continue
        }
        set node_columns [expr {int(ceil($width / (2.0 * $room)))}]
        if {$best eq "" || $node_rows * $node_columns < [lindex $best 0] * [lindex $best 1]} {
            set best [list $node_rows $node_columns]
        }
    }
    lassign $best node_rows node_columns
    puts [format "Spares: %s %.0f x %.0f um at (%.0f, %.0f): %d x %d nodes" $kind \
        [expr {$width / double($spare_dbu)}] [expr {$height / double($spare_dbu)}] \
        [expr {$x0 / double($spare_dbu)}] [expr {$y0 / double($spare_dbu)}] $node_columns $node_rows]
    for {set row 0} {$row < $node_rows} {incr row} {
        for {set column 0} {$column < $node_columns} {incr column} {
            lappend nodes [list [expr {$x0 + round(($column + 0.5) * $width / $node_columns)}] \
                               [expr {$y0 + round(($row + 0.5) * $height / $node_rows)}]]
        }
    }
}

# Each node to the nearest row point that holds a cluster: nodes in a halo or a closed channel move
set sites [lmap node $nodes {cluster_site {*}$node $cluster_width}]

# Reach on row centre lines sampled every 10 um on every third row; a point left beyond the limit
# gets a cluster of its own. The spare report measures the routed database more finely.
set samples {}
set index 0
foreach row $rows {
    lassign $row rx0 ry0 rx1 ry1
    if {[incr index] % 3} {
        continue
    }
    for {set x $rx0} {$x <= $rx1} {incr x [expr {10 * $spare_dbu}]} {
        lappend samples [list $x [expr {($ry0 + $ry1) / 2}]]
    }
}
proc site_centre {site} {
    lassign $site x y
    list [expr {$x + $::cluster_width / 2}] [expr {$y + $::row_height}]
}
set nearest {}
foreach sample $samples {
    lassign $sample sx sy
    set distance 1e30
    foreach site $sites {
        lassign [site_centre $site] cx cy
        set distance [expr {min($distance, abs($sx - $cx) + abs($sy - $cy))}]
    }
    lappend nearest $distance
}
set added 0
while {1} {
    set worst [tcl::mathfunc::max {*}$nearest]
    if {$worst <= $limit} {
        break
    }
    set sample [lindex $samples [lsearch -exact $nearest $worst]]
    set site [cluster_site {*}$sample $cluster_width]
    lappend sites $site
    incr added
    lassign [site_centre $site] cx cy
    set index 0
    foreach sample $samples {
        lassign $sample sx sy
        lset nearest $index [expr {min([lindex $nearest $index], abs($sx - $cx) + abs($sy - $cy))}]
        incr index
    }
}
puts [format "Spares: %d grid nodes and %d more for gaps, sampled reach %.1f um" [llength $nodes] $added \
    [expr {[tcl::mathfunc::max {*}$nearest] / double($spare_dbu)}]]

# Cells. Gates go in the upper row, flop, ties and diode in the lower one, on whole sites in the
# rows' orientation, and every input goes to one of the cluster's ties. Every spare is FIXED where
# it is made, so legalization works around it (FIRM is the database's name for DEF FIXED). Gates
# and ties are dont_touch as well; the flop is not, because a dont_touch flop stops the tree builder.
set ::spare_insts {}
proc spare_cell {name master x y orient} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend ::spare_insts $inst
    return $inst
}
set cluster 0
set cells 0
set area 0.0
foreach site $sites {
    lassign $site x y lower_orient upper_orient
    set inputs {}
    set gate_x $x
    foreach {kind master count} $spare_gates {
        for {set n 0} {$n < $count} {incr n} {
            set inst [spare_cell spare_${cluster}_${kind}_$n $master $gate_x [expr {$y + $row_height}] $upper_orient]
            incr gate_x [[$inst getMaster] getWidth]
            lappend inputs $inst
        }
    }
    set lower_x $x
    foreach {kind master count} $spare_lower {
        for {set n 0} {$n < $count} {incr n} {
            set inst [spare_cell spare_${cluster}_${kind}_$n $master $lower_x $y $lower_orient]
            incr lower_x [[$inst getMaster] getWidth]
            lappend inputs $inst
        }
    }
    set pins {}
    foreach inst $inputs {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend pins $iterm
            }
        }
    }
    if {[llength $pins] > [llength $spare_ties] * $spare_tie_loads} {
        error "Spares: [llength $pins] inputs in a cluster, more than its ties can take"
    }
    set n 0
    foreach tie_kind $spare_ties {
        lassign $tie_kind tie_master tie_port
        set tie [spare_cell spare_${cluster}_tie_$n $tie_master $lower_x $y $lower_orient]
        incr lower_x [[$tie getMaster] getWidth]
        set net [odb::dbNet_create $block spare_${cluster}_tie_${n}_net]
        [$tie findITerm $tie_port] connect $net
        foreach iterm [lrange $pins [expr {$n * $spare_tie_loads}] [expr {($n + 1) * $spare_tie_loads - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        incr n
    }
    incr cluster
}
# Supplies before dont_touch: global_connect skips dont_touch cells, and in one build every spare
# gate, tie and diode was left with its VDD and VSS pins on no net
global_connect
foreach inst $::spare_insts {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "Spares: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        }
    }
    if {[[$inst getMaster] getName] ne $spare_flop_master} {
        $inst setDoNotTouch 1
    }
}
foreach inst $::spare_insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $spare_dbu / $spare_dbu}]
}
puts [format "Spares: %d clusters, %d cells, %.0f um2" $cluster [llength $::spare_insts] $area]
