source [file join [file dirname [info script]] common.tcl]

read_db $build/placed.odb
read_libraries
read_constraints func
set_wire_parasitics
set_dont_use $kit(dont_use)
set_max_fanout 8 [current_design]
set block [ord::get_db_block]
set scan_masters [dict values $kit(scan_twin)]

set dbu [$block getDbUnitsPerMicron]
set region [expr {round($::env(CTS_REGION_UM) * $dbu)}]
set group_limit $::env(CTS_GATE_LOADS)
set smallest_group 16

proc centre {members} {
    set sum_x 0
    set sum_y 0
    foreach member $members {
        incr sum_x [lindex $member 1]
        incr sum_y [lindex $member 2]
    }
    return [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

proc load_entry {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split loads into parts of equal count, halving along the longer side each time
proc split_loads {loads parts} {
    if {$parts <= 1 || [llength $loads] <= 1} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set loads [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
    set first_parts [expr {$parts / 2}]
    set first_count [expr {round(double([llength $loads]) * $first_parts / $parts)}]
    return [concat [split_loads [lrange $loads 0 [expr {$first_count - 1}]] $first_parts] \
        [split_loads [lrange $loads $first_count end] [expr {$parts - $first_parts}]]]
}

# Loads grouped by region, small groups joined to the nearest large one, large ones cut
proc region_groups {loads {region 0}} {
    if {!$region} {
        set region $::region
    }
    set groups {}
    foreach load $loads {
        lassign $load iterm x y
        dict lappend groups [list [expr {$x / $region}] [expr {$y / $region}]] $load
    }
    set large {}
    dict for {key members} $groups {
        if {[llength $members] >= $::smallest_group} {
            lappend large $key
        }
    }
    # Thinly spread registers: regions twice the size
    if {![llength $large]} {
        if {[llength $loads] >= $::smallest_group && [dict size $groups] > 1} {
            return [region_groups $loads [expr {2 * $region}]]
        }
        return [list $loads]
    }
    set merged {}
    dict for {key members} $groups {
        lassign [centre $members] x y
        set nearest ""
        foreach other $large {
            lassign [centre [dict get $groups $other]] other_x other_y
            set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $other
                set best $distance
            }
        }
        # Too far from every large group: a group of its own
        if {$best > $::env(CTS_MERGE_REGIONS) * $::region} {
            set nearest $key
        }
        dict lappend merged $nearest {*}$members
    }
    set result {}
    dict for {key members} $merged {
        set pieces [expr {([llength $members] + $::group_limit - 1) / $::group_limit}]
        lappend result {*}[split_loads $members $pieces]
    }
    return $result
}

proc clock_inst {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

set port_net [$block findNet core_clk]
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]

# Clock gates near their registers. Synthesis gives one gate per enable, and the registers of one
# enable can span the die (u_mrc.u_part_gate has 1,023 from x = 23 to 2,270 um). Each gate's
# registers are grouped by region, and each group gets a copy of the gate with the same enables,
# so every gated tree is local and small.
set gates {}
foreach iterm [$port_net getITerms] {
    if {[[$iterm getInst] getMaster] eq $gate_master} {
        lappend gates [$iterm getInst]
    }
}
set copies 0
foreach gate $gates {
    set loads {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [load_entry $iterm]
        }
    }
    set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} [region_groups $loads]]
    set index 0
    foreach members $groups {
        lassign [centre $members] x y
        set name "[$gate getName]_copy_$index"
        if {$index == 0} {
            $gate setLocation $x $y
        } else {
            set copy [clock_inst sg13g2_slgcp_1 $name $x $y]
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block ${name}_clock]
            [$copy findITerm GCLK] connect $net
            foreach member $members {
                [lindex $member 0] disconnect
                [lindex $member 0] connect $net
            }
            incr copies
        }
        incr index
    }
}

# Free-running registers in groups of the same size, each behind a buffer at its centre that
# stands in for the clock gate's delay
set free_loads {}
set heads {}
foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set master [[$iterm getInst] getMaster]
    if {$master eq $gate_master || [$master isBlock]} {
        lappend heads [load_entry $iterm]
    } else {
        lappend free_loads [load_entry $iterm]
    }
}
set free_heads 0
foreach members [region_groups $free_loads] {
    lassign [centre $members] x y
    set name clock_free_[incr free_heads]
    set head [clock_inst $::env(CTS_FREE_HEAD) $name $x $y]
    [$head findITerm A] connect $port_net
    set net [odb::dbNet_create $block ${name}_net]
    [$head findITerm X] connect $net
    foreach member $members {
        [lindex $member 0] disconnect
        [lindex $member 0] connect $net
    }
    lappend heads [load_entry [$head findITerm A]]
}
set gate_count [llength [lsearch -all -inline -exact [lmap head $heads {[[[lindex $head 0] getInst] getMaster] getName}] sg13g2_slgcp_1]]
puts "CTS: [llength $gates] clock gates, $copies copies; $free_heads groups of free-running registers; [llength $heads] heads"

# Trees of taps. Every level splits its loads into at most tap_fanout parts of equal count, and
# each part gets a tap at its centre, so every load is the same number of taps down. A tap is
# sized by the span it drives: buf_16 over 500 um, buf_8 over 100 um, buf_4 below.
set tap_fanout 8
set tap_count 0
set top_taps {}
proc build_taps {net loads levels prefix} {
    global tap_fanout tap_count block dbu
    if {$levels <= 1} {
        foreach load $loads {
            [lindex $load 0] disconnect
            [lindex $load 0] connect $net
        }
        return
    }
    set below [expr {int(pow($tap_fanout, $levels - 1))}]
    set parts [expr {min($tap_fanout, ([llength $loads] + $below - 1) / $below)}]
    foreach group [split_loads $loads $parts] {
        if {![llength $group]} {
            continue
        }
        set xs [lmap load $group {lindex $load 1}]
        set ys [lmap load $group {lindex $load 2}]
        set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
        set master [expr {$span > 500 ? "sg13g2_buf_16" : ($span > 100 ? "sg13g2_buf_8" : "sg13g2_buf_4")}]
        lassign [centre $group] x y
        set name ${prefix}_[incr tap_count]
        set tap [clock_inst $master $name $x $y]
        [$tap findITerm A] connect $net
        set tap_net [odb::dbNet_create $block ${name}_net]
        [$tap findITerm X] connect $tap_net
        build_taps $tap_net $group [expr {$levels - 1} ] $prefix
    }
}

# Local trees: below every gate and free-running head one buffer and then leaf buffers of at most
# eight registers, two levels for every group of up to CTS_GATE_LOADS registers
foreach head $heads {
    set inst [[lindex $head 0] getInst]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set net [[$inst findITerm [expr {[$inst getMaster] eq $gate_master ? "GCLK" : "X"}]] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [load_entry $iterm] : [continue]}}]
    build_taps $net $loads 3 clock_leaf
}
puts "CTS: $tap_count local buffers"

# Distribution tree from a root at the centre of the heads
set local_count $tap_count
set depth 0
for {set reach 1} {$reach < [llength $heads]} {set reach [expr {$reach * $tap_fanout}]} {
    incr depth
}
# The root stands at the clock pin, so the port's driver sees a short stub and the root drives
# the trunk
set pin_box [[lindex [$port_net getBTerms] 0] getBBox]
set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set root [clock_inst sg13g2_buf_16 clock_root $x $y]
foreach head $heads {
    [lindex $head 0] disconnect
}
[$root findITerm A] connect $port_net
set root_net [odb::dbNet_create $block clock_root_net]
[$root findITerm X] connect $root_net
build_taps $root_net $heads $depth clock_tap
puts "CTS: root at ([expr {$x / $dbu}], [expr {$y / $dbu}]) um, [expr {$tap_count - $local_count}] taps, $depth levels to the heads"

# Fabric clock: 101 registers near the north edge, a root at its pin and the same two levels of
# taps. The tree builder's root drove 16 clusters, twice the fanout limit.
set fabric_net [$block findNet fab_clk]
set fabric_loads [lmap iterm [$fabric_net getITerms] {expr {[$iterm isInputSignal] ? [load_entry $iterm] : [continue]}}]
set pin_box [[lindex [$fabric_net getBTerms] 0] getBBox]
set fabric_root [clock_inst sg13g2_buf_8 clock_fabric_root \
    [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
foreach load $fabric_loads {
    [lindex $load 0] disconnect
}
[$fabric_root findITerm A] connect $fabric_net
set fabric_root_net [odb::dbNet_create $block clock_fabric_root_net]
[$fabric_root findITerm X] connect $fabric_root_net
build_taps $fabric_root_net $fabric_loads 3 clock_fabric

# Repeaters on the distribution wires. The buf_16 taps drive up to CLOCK_TRUNK_UM of Metal4 and
# Metal5 within the slew bar, so the trunk is cut less often than the local nets.
estimate_parasitics -placement
repair_clock_nets -max_wire_length $::env(CLOCK_TRUNK_UM)

# Trunk rule: double width and spacing on the root and first taps
set trunk_nets {}
create_ndr -name clock_trunk -width {Metal2 0.40 Metal3 0.40 Metal4 0.40 Metal5 0.40 TopMetal1 1.64} \
    -spacing {Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42 TopMetal1 1.64}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend trunk_nets [[[$iterm getInst] findITerm X] getNet]
    }
}
foreach net [concat $port_net $root_net $trunk_nets] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max

# Balance. The root at the pin reaches the western heads first, so a head whose registers arrive
# more than CTS_WINDOW ahead of the latest register gets buffers in front of it, as many as keep
# its own latest register no later than that one.
proc clock_arrival {iterm} {
    return [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}
proc register_clocks {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend pins {*}[register_clocks [[$inst findITerm X] getNet]]
        } else {
            lappend pins $iterm
        }
    }
    return $pins
}
set window $::env(CTS_WINDOW)
set pad_step $::env(CTS_PAD_STEP)
set spans {}
foreach head $heads {
    set iterm [lindex $head 0]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set net [[$inst findITerm [expr {[$inst getMaster] eq $gate_master ? "GCLK" : "X"}]] getNet]
    set arrivals [lmap pin [register_clocks $net] {clock_arrival $pin}]
    lappend spans [list $iterm [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
set latest [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 2}]]
set padded 0
set pads 0
foreach span $spans {
    lassign $span iterm early late
    set count [expr {min(int(ceil(($latest - $window - $early) / $pad_step)), int(floor(($latest - $late) / $pad_step)))}]
    if {$count <= 0} {
        continue
    }
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    for {set i 1} {$i <= $count} {incr i} {
        set name clock_pad_[incr pads]
        insert_buffer -buffer_cell $::env(CTS_PAD_BUF) -net [get_nets -of_objects $pin] -load_pins $pin \
            -buffer_name $name -net_name ${name}_net
    }
    incr padded
}
estimate_parasitics -placement
puts [format "CTS: latest register %.3f ns before balancing; %d heads padded with %d buffers" $latest $padded $pads]

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Slew and load of the nets the tree moved, then setup, then hold at the fast corner with a margin
# scan_en and test_mode freed from case analysis, so that their nets are repaired too
set_max_transition $::env(MAX_SLEW) [current_design]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS) -skip_buffering
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0.0

# Legal placement. Legalizing moves cells next to new hold buffers and opens some hold
# paths again, so hold is repaired once more on the legal placement.
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0.0
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Registers that take each SRAM's read data: through buffers and at most two gates
proc read_flops {macro} {
    set flops {}
    set queue {}
    set seen {}
    foreach iterm [$macro getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [list [$iterm getNet] 0]
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net depth
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$master in $::scan_masters} {
                if {[[$iterm getMTerm] getName] eq "D" && $inst ni $flops} {
                    lappend flops $inst
                }
                continue
            }
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            set next [expr {[regexp {^sg13g2_(buf|dlygate)} $master] ? $depth : $depth + 1}]
            if {$next > 2} {
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [list [$out getNet] $next]
                }
            }
        }
    }
    if {![llength $flops]} {
        error "CTS: no read register found behind [$macro getName]"
    }
    return $flops
}

# Reports
set reports $build/reports
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts [format "CTS: slow corner WNS %.3f ns, TNS %.3f ns; fast corner hold WNS %.3f ns, TNS %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $fast min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]
set out [open $reports/cts_sram_clocks.txt w]
puts $out [format "%-32s %9s %9s %7s" pin arrival registers lead]
foreach head $heads {
    set iterm [lindex $head 0]
    set macro [$iterm getInst]
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set pin [$macro getName]/[[$iterm getMTerm] getName]
    set arrival [clock_arrival $iterm]
    set earliest [tcl::mathfunc::min {*}[lmap flop [read_flops $macro] {clock_arrival [$flop findITerm CLK]}]]
    puts $out [format "%-32s %9.3f %9.3f %7.3f" $pin $arrival $earliest [expr {$earliest - $arrival}]]
    if {$arrival > $earliest} {
        puts "CTS: $pin is clocked [format %.3f [expr {$arrival - $earliest}]] ns after its read registers"
    }
}
close $out
report_clock_skew -setup -scenes slow > $reports/cts_skew.txt
report_clock_skew -hold -scenes fast >> $reports/cts_skew.txt
report_clock_latency -scenes slow > $reports/cts_latency.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $reports/cts_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/cts_hold.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $reports/cts_endpoints.txt
report_failing_families slow $reports/cts_families.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
tee -file $reports/cts_area.txt {report_design_area}

global_connect
write_db $build/cts.odb
