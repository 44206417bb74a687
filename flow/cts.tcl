source [file join [file dirname [info script]] common.tcl]

read_db $build/placed.odb
read_libraries
read_constraints func
set_wire_parasitics
set_dont_use $kit(dont_use)
set_max_fanout 8 [current_design]
set block [ord::get_db_block]
set scan_masters [dict values $kit(scan_twin)]

# SRAM clocks: off the net while the tree is built, hung higher up the tree afterwards
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend sram_clocks $iterm
            $iterm disconnect
        }
    }
}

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

# Clock tree: IHP allows a fanout of 8, clock nets included
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
clock_tree_synthesis -buf_list $clock_buffers -root_buf sg13g2_buf_16 \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# The net feeding the driver of this one, or "" at the clock port
proc net_above {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            foreach pin {A CLK} {
                set input [$driver findITerm $pin]
                if {$input ne "NULL" && $input ne "" && [$input getNet] ne "NULL"} {
                    return [$input getNet]
                }
            }
            error "CTS: clock driver [$driver getName] has no clock input"
        }
    }
    return ""
}

# Whether a clock gate drives the net
proc gated {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc clock_arrival {iterm} {
    return [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Each SRAM clock pin goes on the lowest net of the free-running tree above the earliest of its read
# registers that has room under the fanout limit, and climbs while it still arrives after them.
# Nets behind a clock gate are never taken: the SRAM needs every edge.
report_worst_slack -max
set sram_report {}
foreach iterm $sram_clocks {
    set macro [$iterm getInst]
    set earliest ""
    foreach flop [read_flops $macro] {
        set clock_pin [$flop findITerm CLK]
        set arrival [clock_arrival $clock_pin]
        if {$earliest eq "" || $arrival < $earliest} {
            set earliest $arrival
            set net [$clock_pin getNet]
        }
    }
    set chain {}
    while {$net ne ""} {
        lappend chain $net
        set net [net_above $net]
    }
    set free 1
    for {set i 0} {$i < [llength $chain]} {incr i} {
        if {[gated [lindex $chain $i]]} {
            set free [expr {$i + 1}]
        }
    }
    foreach net [lrange $chain $free end] {
        if {[load_count $net] >= 8} {
            continue
        }
        $iterm connect $net
        estimate_parasitics -placement
        if {[clock_arrival $iterm] <= $earliest} {
            break
        }
        $iterm disconnect
    }
    if {[$iterm getNet] eq "NULL"} {
        error "CTS: no free-running tree net clocks [$macro getName]/[[$iterm getMTerm] getName] before its read registers"
    }
    lappend sram_report [list [$macro getName]/[[$iterm getMTerm] getName] [[$iterm getNet] getName]]
}

# Long clock wires. Registers of one gated clock can lie far apart (the combiner's control bits
# are pulled towards the buffer slots), and the tree left leaf nets of 0.9 to 1.5 mm behind a
# single buffer, with 290 ps of slew at the typical corner against 150 ps. The wires are cut
# into lengths of at most CLOCK_WIRE_UM with buffers.
repair_clock_nets -max_wire_length $::env(CLOCK_WIRE_UM)
estimate_parasitics -placement

# Useful skew. Each estimator's rotation products (12 x 7 bits) fill the cycle, and the tree
# clocks their gate's branch about 0.6 ns before the branch of the registers that feed them. Their
# outputs have over 1.6 ns to spare, so four buffers delay that gate's clock.
foreach gate {u_chest0.u_turn_gate.u_cell u_chest1.u_turn_gate.u_cell} {
    for {set i 1} {$i <= 4} {incr i} {
        set pin [get_pins $gate/CLK]
        insert_buffer -buffer_cell sg13g2_buf_1 -net [get_nets -of_objects $pin] -load_pins $pin \
            -buffer_name ${gate}_skew_$i -net_name ${gate}_skew_net
    }
}
estimate_parasitics -placement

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

# Reports
set reports $build/reports
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts [format "CTS: slow corner WNS %.3f ns, TNS %.3f ns; fast corner hold WNS %.3f ns, TNS %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $fast min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]
set out [open $reports/cts_sram_clocks.txt w]
puts $out [format "%-32s %-24s %9s %9s %7s" pin net arrival registers lead]
foreach row $sram_report {
    lassign $row pin net
    set name [lindex [split $pin /] 0]
    set iterm [[$block findInst $name] findITerm [lindex [split $pin /] 1]]
    set arrival [clock_arrival $iterm]
    set earliest [tcl::mathfunc::min {*}[lmap flop [read_flops [$block findInst $name]] {clock_arrival [$flop findITerm CLK]}]]
    puts $out [format "%-32s %-24s %9.3f %9.3f %7.3f" $pin $net $arrival $earliest [expr {$earliest - $arrival}]]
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
