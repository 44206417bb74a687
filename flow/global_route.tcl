source [file join [file dirname [info script]] common.tcl]

read_db $build/cts.odb
read_libraries
set ::clock_tree_built 1
read_constraints func
set_wire_parasitics
set block [ord::get_db_block]

source [file join [file dirname [info script]] macro_diodes.tcl]

# Layers: TopMetal2 belongs to the chip
set_routing_layers -signal $kit(min_signal_layer)-$::env(MAX_ROUTING_LAYER) -clock $kit(min_signal_layer)-$::env(MAX_ROUTING_LAYER)

source [file join [file dirname [info script]] route_capacity.tcl]

# Non-default rules come off every net but the clock trunk. With the tree builder's rules on
# all its nets, the router spent three rounds of 50 congestion iterations on the clock nets
# alone, taking the rules off one net at a time.
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] ne "clock_trunk"} {
        $net setNonDefaultRule NULL
    }
}

set reports $build/reports
global_route -congestion_iterations 50 -congestion_report_file $reports/grt_congestion.rpt -allow_congestion -verbose
check_gcell_grid $block $gcell

# Timing on the routes' parasitics: setup first, then hold at the fast corner, and the moved
# cells' nets routed again
estimate_parasitics -global_routing
# scan_en and test_mode freed from case analysis, so that their nets are repaired too
set_max_transition $::env(MAX_SLEW) [current_design]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0.0 -repair_tns $::env(REPAIR_TNS) -skip_buffering
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0.0
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt

# Antennas: diodes while the rows still have room, so that the detailed router runs once. With
# layer changes (jumpers) as well, this check passed but the detailed routes broke the ratio on
# 44 nets, long Metal4 runs round the macro column: the router does not keep to a jumper's guide.
# A diode guards its net whatever the route.
repair_antennas -iterations 5 -ratio_margin 35 -diode_only
check_placement -verbose
check_antennas -report_file $reports/grt_antenna.rpt
global_connect
write_guides $build/route.guide
write_db $build/grt.odb

# Congestion map: per gcell, the fullest layer's usage over capacity
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
lappend xs [[$block getDieArea] xMax]
lappend ys [[$block getDieArea] yMax]
set layers [lmap name [lrange $kit(layers) 1 end-1] {[[ord::get_db] getTech] findLayer $name}]
set out [open $reports/grt_congestion.csv w]
puts $out "x0,y0,x1,y1,usage"
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set worst 0.0
        foreach layer $layers {
            set capacity [$grid getCapacity $layer $i $j]
            if {$capacity > 0} {
                set worst [expr {max($worst, double([$grid getUsage $layer $i $j]) / $capacity)}]
            }
        }
        puts $out [format "%.2f,%.2f,%.2f,%.2f,%.3f" [expr {double([lindex $xs $i]) / $dbu}] \
            [expr {double([lindex $ys $j]) / $dbu}] [expr {double([lindex $xs $i+1]) / $dbu}] \
            [expr {double([lindex $ys $j+1]) / $dbu}] $worst]
    }
}
close $out

# Timing on the routes' parasitics
estimate_parasitics -global_routing
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts [format "Global route: slow corner WNS %.3f ns, TNS %.3f ns; fast corner hold WNS %.3f ns, TNS %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $fast min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $reports/grt_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/grt_hold.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $reports/grt_endpoints.txt
report_failing_families slow $reports/grt_families.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.txt
