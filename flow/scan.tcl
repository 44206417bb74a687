# Scan: swap flops for their scan twins at the floorplan, stitch chains by location after global placement

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set block [$inst getBlock]
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc replace_scan_flops {} {
    global kit
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $kit(scan_twin) $master]} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block [$db findMaster [dict get $kit(scan_twin) $master]] $name]
        dict for {pin net} $nets {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SCE] connect $enable
        # Until the chains are stitched, each flop shifts in its own output rather than a floating input
        [$flop findITerm SCD] connect [pin_net $flop Q]
        incr swapped
    }

    set plain {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(dfr|dll|dlh)} $master]} {
            lappend plain "[$inst getName] ($master)"
        }
    }
    if {[llength $plain]} {
        error "Scan: no scan twin for [llength $plain] registers: [lrange $plain 0 9]"
    }
    puts "Scan: $swapped flops replaced by scan flops"
}

# The clock port behind a register's clock pin, through clock gates and buffers
proc clock_source {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {A CLK}} {
                lappend inputs $pin
            }
        }
        if {[llength $inputs] != 1} {
            error "Scan: clock of [[$iterm getInst] getName] passes [$inst getName], neither buffer nor clock gate"
        }
        set iterm [lindex $inputs 0]
    }
}

# A flop whose output only feeds other flops' data pins may be a synchronizer's first stage:
# a chain must not end there, or scan_out would load the synchronizer.
proc feeds_only_flops {flop} {
    set net [[$flop findITerm Q] getNet]
    if {[llength [$net getBTerms]]} {
        return 0
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            continue
        }
        if {$pin ne "D"} {
            return 0
        }
        incr loads
    }
    return [expr {$loads > 0}]
}

# Chains: horizontal bands of equal count, each walked as a serpentine of 20 um strips
proc order_chains {flops count} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set strip [expr {20 * $dbu}]
    set by_y [lsort -integer -index 2 $flops]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * [llength $by_y] / $count}]
        set last [expr {($chain + 1) * [llength $by_y] / $count - 1}]
        set band [lrange $by_y $first $last]
        set bottom [lindex $band 0 2]
        set keyed {}
        foreach entry $band {
            lassign $entry inst x y
            set row [expr {($y - $bottom) / $strip}]
            lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
        }
        set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

        set end [expr {[llength $ordered] - 1}]
        while {$end >= 0 && [feeds_only_flops [lindex $ordered $end]]} {
            incr end -1
        }
        if {$end < 0} {
            error "Scan: chain $chain has no flop that may end it"
        }
        set tail [lindex $ordered $end]
        set ordered [linsert [lreplace $ordered $end $end] end $tail]
        lappend chains $ordered
    }
    return $chains
}

proc connect_chain {flops index} {
    set block [ord::get_db_block]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "Scan: no port scan_in\[$index\] or scan_out\[$index\]"
    }

    set previous [$scan_in getNet]
    foreach flop $flops {
        set pin [$flop findITerm SCD]
        $pin disconnect
        $pin connect $previous
        set previous [pin_net $flop Q]
    }

    # scan_out was tied low until now
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
        set loads 0
        set drivers {}
        foreach iterm [$tied getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {!$loads} {
            foreach inst $drivers {
                odb::dbInst_destroy $inst
            }
            odb::dbNet_destroy $tied
        }
    }
}

proc stitch_scan_chains {domains} {
    global kit
    set block [ord::get_db_block]
    set scan_masters [dict values $kit(scan_twin)]
    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $scan_masters} {
            continue
        }
        set clock [clock_source [$inst findITerm CLK]]
        if {![dict exists $domains $clock]} {
            error "Scan: [$inst getName] is clocked from '$clock', which has no chain"
        }
        lassign [$inst getLocation] x y
        dict lappend flops $clock [list $inst $x $y]
    }

    set index 0
    dict for {clock count} $domains {
        if {![dict exists $flops $clock]} {
            error "Scan: no flops on $clock"
        }
        set chains [order_chains [dict get $flops $clock] $count]
        foreach chain $chains {
            connect_chain $chain $index
            puts [format "Scan: chain %d on %s: %d flops, ends at %s" $index $clock [llength $chain] \
                [[lindex $chain end] getName]]
            incr index
        }
    }
}
