# Floorplan and scan targets, checked on a placed database (CHECK_ODB) with the flow's settings

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spare_flops.tcl]

set failures 0
proc fail {message} {
    puts "Check floorplan: FAIL $message"
    incr ::failures
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "Check floorplan: setting $name is missing"
    }
    return $::env($name)
}

proc number {name} {
    set value [setting $name]
    if {![string is double -strict $value]} {
        error "Check floorplan: setting $name = '$value' is not a number"
    }
    return $value
}

set odb_file [setting CHECK_ODB]
if {![file isfile $odb_file]} {
    error "Check floorplan: $odb_file is missing"
}
set utilization [number UTILIZATION]
set utilization_low [number UTILIZATION_LOW]
set utilization_high [number UTILIZATION_HIGH]
set halo_um [number MACRO_HALO]
set pin_halo_um [number MACRO_PIN_HALO]
set max_layer [setting MAX_ROUTING_LAYER]
set chip_layer TopMetal2

read_db $odb_file
foreach lib $kit(libs,slow) {
    read_liberty $lib
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "Check floorplan: $odb_file holds no block"
}
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}
proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# Macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [$inst getName] $inst
    }
}

# name, master, orientation, where; north and south mean on that core edge, middle between them
set macro_targets {
    u_chest0.u_ram.u_lo     RM_IHPSG13_2P_512x32_c2_bm_bist R0 north
    u_chest0.u_ram.u_hi     RM_IHPSG13_2P_512x32_c2_bm_bist R0 north
    u_chest1.u_ram.u_lo     RM_IHPSG13_2P_512x32_c2_bm_bist MX south
    u_chest1.u_ram.u_hi     RM_IHPSG13_2P_512x32_c2_bm_bist MX south
    u_symbuf.u_slot0.u_ram  RM_IHPSG13_1P_512x64_c2_bm_bist R0 north
    u_symbuf.u_slot1.u_ram  RM_IHPSG13_1P_512x64_c2_bm_bist MX south
    u_symbuf.u_slot2.u_ram  RM_IHPSG13_1P_512x64_c2_bm_bist MX middle
    u_symbuf.u_slot3.u_ram  RM_IHPSG13_1P_512x64_c2_bm_bist R0 middle
}
set row_height [dbu $kit(row_height)]
if {[dict size $macros] != [llength $macro_targets] / 4} {
    fail "[dict size $macros] macros in the block, [expr {[llength $macro_targets] / 4}] planned"
}
foreach {name master orient where} $macro_targets {
    if {![dict exists $macros $name]} {
        fail "macro $name is missing"
        continue
    }
    set inst [dict get $macros $name]
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] ne $master} {
        fail "macro $name is [[$inst getMaster] getName], not $master"
    }
    if {[$inst getOrient] ne $orient} {
        fail "macro $name is oriented [$inst getOrient], planned $orient"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set top_gap [expr {[$core yMax] - [$box yMax]}]
    set bottom_gap [expr {[$box yMin] - [$core yMin]}]
    switch $where {
        north {
            if {$top_gap < 0 || $top_gap >= $row_height} {
                fail "macro $name is [format %.2f [um $top_gap]] um below the north core edge"
            }
        }
        south {
            if {$bottom_gap != 0} {
                fail "macro $name is [format %.2f [um $bottom_gap]] um above the south core edge"
            }
        }
        middle {
            if {$top_gap < $row_height || $bottom_gap < $row_height} {
                fail "macro $name touches a core edge, planned in the middle"
            }
        }
    }
}
foreach {upper lower} {u_symbuf.u_slot2.u_ram u_symbuf.u_slot3.u_ram} {
    if {[dict exists $macros $upper] && [dict exists $macros $lower]
        && [[[dict get $macros $upper] getBBox] yMin] < [[[dict get $macros $lower] getBBox] yMax]} {
        fail "macro $upper is not above $lower"
    }
}

# Keep-outs: no row and no standard cell within the halo. The pins of every macro are on its
# bottom edge, which MX turns to the north.
set keepouts {}
dict for {name inst} $macros {
    set box [$inst getBBox]
    set halo [dbu $halo_um]
    set pin_halo [dbu $pin_halo_um]
    set south $halo
    set north $halo
    if {[$inst getOrient] eq "MX"} {
        set north $pin_halo
    } else {
        set south $pin_halo
    }
    lappend keepouts [list $name [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $south}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $north}]]
}
proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach keepout $keepouts {
        lassign $keepout name x0 y0 x1 y1
        if {[overlaps $box $x0 $y0 $x1 $y1]} {
            fail "row [$row getName] reaches into the keep-out of $name"
        }
    }
}
set cell_area 0.0
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout name x0 y0 x1 y1
        if {[overlaps $box $x0 $y0 $x1 $y1]} {
            incr intruders
            if {$intruders <= 10} {
                fail "cell [$inst getName] lies in the keep-out of $name"
            }
        }
    }
}
if {$intruders > 10} {
    fail "[expr {$intruders - 10}] more cells in macro keep-outs"
}

# Utilization and shape
set macro_area 0.0
dict for {name inst} $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Check floorplan: core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.3f (target %.2f, band %.2f to %.2f)" \
    $core_width $core_height $cell_area $macro_area $placed_utilization $utilization $utilization_low $utilization_high]
if {$utilization < $utilization_low || $utilization > $utilization_high} {
    fail "the flow's UTILIZATION $utilization lies outside the band"
}
if {$placed_utilization < $utilization_low || $placed_utilization > $utilization_high} {
    fail [format "utilization %.3f lies outside %.2f to %.2f" $placed_utilization $utilization_low $utilization_high]
}
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - 1.8) > 0.01} {
    fail [format "core aspect %.3f, planned 1.8" $aspect]
}

# Pins: the east strip starts one halo east of the buffer column
set strip_x 0
set west_low [$core yMin]
set west_high [$core yMax]
dict for {name inst} $macros {
    set box [$inst getBBox]
    set strip_x [expr {max($strip_x, [$box xMax] + [dbu $halo_um])}]
    if {[string match u_chest1.* $name]} {
        set west_low [expr {max($west_low, [$box yMax])}]
    } elseif {[string match u_chest0.* $name]} {
        set west_high [expr {min($west_high, [$box yMin])}]
    }
}

# pattern, edge, stretch of that edge
set pin_targets {
    core_clk    west  strip
    core_rst_n  west  strip
    sc_*        west  strip
    llr_*       east  any
    map_*       east  any
    fab_*       north east
    ahb_*       north east
    irq         north east
    scan_*      south east
    test_mode   south east
}
set misplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set target {}
    foreach {pattern edge stretch} $pin_targets {
        if {[string match $pattern $name]} {
            set target [list $edge $stretch]
            break
        }
    }
    if {$target eq {}} {
        fail "port $name has no planned edge"
        continue
    }
    lassign $target edge stretch
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail "port $name has no pin shape"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set found [expr {
        [$box xMin] <= [$die xMin] ? "west" :
        [$box xMax] >= [$die xMax] ? "east" :
        [$box yMax] >= [$die yMax] ? "north" :
        [$box yMin] <= [$die yMin] ? "south" : "inside"}]
    set where_ok [expr {$found eq $edge}]
    if {$where_ok && $stretch eq "east"} {
        set where_ok [expr {$x >= $strip_x}]
    } elseif {$where_ok && $stretch eq "strip"} {
        set where_ok [expr {$y >= $west_low && $y <= $west_high}]
    }
    foreach shape [[lindex $pins 0] getBoxes] {
        if {[[$shape getTechLayer] getName] eq $chip_layer} {
            fail "port $name has a pin on $chip_layer"
        }
    }
    if {!$where_ok} {
        incr misplaced
        if {$misplaced <= 10} {
            fail [format "port %s at (%.2f %.2f) on the %s edge, planned %s (%s)" $name [um $x] [um $y] $found $edge $stretch]
        }
    }
}
if {$misplaced > 10} {
    fail "[expr {$misplaced - 10}] more ports off their planned edge"
}

# Scan chains: nine, traced from scan_in to scan_out through buffers and delay cells
proc driven_loads {net} {
    set loads {}
    set ports {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            } else {
                lappend loads $iterm
            }
        }
    }
    return [list $loads $ports]
}

proc clock_port {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm ""
        foreach pin {CLK A} {
            set candidate [$driver findITerm $pin]
            if {$candidate ne "NULL" && $candidate ne ""} {
                set iterm $candidate
                break
            }
        }
        if {$iterm eq ""} {
            return ""
        }
    }
    return ""
}

set scan_masters [dict values $kit(scan_twin)]
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk fab_clk}
set first_stages {}
foreach sync {u_core_state_sync u_irq_sync u_cdc.u_request_sync u_cdc.u_acknowledge_sync u_core_rst u_fab_rst} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match "$sync.stage1*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "synchronizer $sync: [llength $found] first-stage flops found, 1 expected"
    }
    lappend first_stages {*}$found
}

set on_chain [dict create]
set index 0
foreach clock $chain_clocks {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        fail "chain $index: no scan_in\[$index\]"
        incr index
        continue
    }
    set net [$scan_in getNet]
    set length 0
    set last ""
    while {1} {
        lassign [driven_loads $net] loads ports
        set next {}
        foreach iterm $loads {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend next [$iterm getInst]
            }
        }
        if {[llength $next] == 0 && [llength $ports] == 1 && [lindex $ports 0] eq "scan_out\[$index\]"} {
            break
        }
        if {[llength $next] != 1 || [llength $ports]} {
            fail "chain $index breaks after [expr {$last eq "" ? "scan_in" : [$last getName]}]: [llength $next] scan inputs and ports {$ports} follow"
            set last ""
            break
        }
        set flop [lindex $next 0]
        if {[dict exists $on_chain [$flop getName]]} {
            fail "chain $index passes [$flop getName] twice"
            set last ""
            break
        }
        dict set on_chain [$flop getName] $index
        set domain [clock_port $flop]
        if {$domain ne $clock} {
            fail "chain $index, planned on $clock, has [$flop getName] on '$domain'"
        }
        set last $flop
        incr length
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL"} {
            fail "chain $index: [$flop getName] has no Q net"
            set last ""
            break
        }
    }
    if {$last ne ""} {
        if {$last in $first_stages} {
            fail "chain $index ends on the synchronizer first stage [$last getName]"
        }
        puts "Check floorplan: chain $index on $clock: $length flops, ends at [$last getName]"
    }
    incr index
}
if {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {
    fail "more than [llength $chain_clocks] scan inputs"
}

set registers 0
set off_chain 0
set spare_flops 0
foreach cell [all_registers -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master] || [[$inst getMaster] isBlock]} {
        continue
    }
    if {[tied_spare $inst] && ![dict exists $on_chain [$inst getName]]} {
        incr spare_flops
        continue
    }
    incr registers
    if {$master ni $scan_masters} {
        fail "register [$inst getName] is $master, not a scan flop"
    } elseif {![dict exists $on_chain [$inst getName]]} {
        incr off_chain
        if {$off_chain <= 10} {
            fail "scan flop [$inst getName] is on no chain"
        }
    }
}
if {$off_chain > 10} {
    fail "[expr {$off_chain - 10}] more scan flops on no chain"
}
if {$registers != [dict size $on_chain]} {
    fail "[dict size $on_chain] flops on chains, $registers registers"
}
if {$spare_flops} {
    puts "Check floorplan: $spare_flops spare flops with every input tied, left off the chains"
}

# Routing layers: signals up to TopMetal1, nothing on TopMetal2
if {$max_layer ne "TopMetal1" || $kit(max_signal_layer) ne "TopMetal1"} {
    fail "signal layers end at $max_layer (flow) and $kit(max_signal_layer) (kit), planned TopMetal1"
}
if {[$tech findLayer $chip_layer] eq "NULL"} {
    error "Check floorplan: the technology has no $chip_layer"
}
foreach grid [$block getTrackGrids] {
    if {[[$grid getTechLayer] getName] eq $chip_layer} {
        fail "$chip_layer has routing tracks"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                continue
            }
            if {[[$shape getTechLayer] getName] eq $chip_layer} {
                fail "supply net [$net getName] has wiring on $chip_layer"
                break
            }
        }
    }
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] eq $chip_layer} {
            fail "net [$net getName] is routed on $chip_layer"
            break
        }
    }
}

if {$failures} {
    puts "Check floorplan: $failures failures in $odb_file"
    exit 1
}
puts "Check floorplan: $odb_file meets the floorplan and scan targets"
