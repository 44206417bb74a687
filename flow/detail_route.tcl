source [file join [file dirname [info script]] common.tcl]

read_db $build/grt.odb
read_libraries
set ::clock_tree_built 1
read_constraints func
set_wire_parasitics
set block [ord::get_db_block]
set reports $build/reports

# Filler before routing, so the router sees every row full. Plain fill only: the decap cells break M1.b.
filler_placement $kit(fill)
check_placement -verbose
global_connect

set_routing_layers -signal $kit(min_signal_layer)-$::env(MAX_ROUTING_LAYER) -clock $kit(min_signal_layer)-$::env(MAX_ROUTING_LAYER)
# The router stops after DRT_END_ITER rounds: on this block the markers fell from 24,000 to about
# 250 in ten rounds and then stayed between 150 and 400 at 7 to 14 minutes a round.
file delete -force $reports/drt_violations.rpt
detailed_route -droute_end_iter $::env(DRT_END_ITER) \
    -output_drc $reports/drt_violations.rpt -verbose 1

# Antennas are repaired at global route. Where the detailed routes still break the ratio, one
# round puts in diodes and routes again: each round reruns the router's first passes.
set violations [check_antennas -report_file $reports/drt_antenna.rpt]
puts "Detailed route: $violations nets over the antenna ratio"
if {$violations > 0} {
    remove_fillers
    repair_antennas -iterations 5 -ratio_margin 10
    filler_placement $kit(fill)
    check_placement -verbose
    global_connect
    detailed_route -droute_end_iter $::env(DRT_END_ITER) \
        -output_drc $reports/drt_violations.rpt -verbose 1
    set violations [check_antennas -report_file $reports/drt_antenna.rpt]
    puts "Detailed route: $violations nets over the antenna ratio after one round of diodes"
}
global_connect

# Gate: no router marker and no antenna net. A failed route is kept as route_failed.odb for study,
# and the stage fails.
set markers 0
set report [open $reports/drt_violations.rpt]
while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $report
puts "Detailed route: $markers router markers"
if {$markers > 0 || $violations > 0} {
    write_db $build/route_failed.odb
    error "Detailed route: $markers router markers and $violations antenna nets are left"
}
file delete -force $build/route_failed.odb
write_db $build/route.odb

# Timing on the placement estimate of the routed nets; sign-off extracts its own parasitics
estimate_parasitics -global_routing
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts [format "Detailed route: slow corner WNS %.3f ns, TNS %.3f ns; fast corner hold WNS %.3f ns, TNS %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $fast min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]
