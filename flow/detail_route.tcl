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
# The router stops after DRT_END_ITER rounds. Before the obstructions over the SRAMs its markers
# stayed between 150 and 400 from the tenth round on; with them it ended clean after four.
file delete -force $reports/drt_violations.rpt
detailed_route -droute_end_iter $::env(DRT_END_ITER) \
    -output_drc $reports/drt_violations.rpt -verbose 1

# Router markers and the nets they name, from the router's report
proc read_markers {file} {
    set markers 0
    set nets {}
    set report [open $file]
    while {[gets $report line] >= 0} {
        set line [string trim $line]
        if {[string match "violation type:*" $line]} {
            incr markers
        }
        if {[string match "srcs:*" $line]} {
            foreach source [lrange [regexp -all -inline {\S+} $line] 1 end] {
                if {[string match "net:*" $source] && $source ni {net:VDD net:VSS}} {
                    lappend nets [string range $source 4 end]
                }
            }
        }
    }
    close $report
    return [list $markers [lsort -unique $nets]]
}

proc route_again {} {
    global kit reports
    filler_placement $kit(fill)
    check_placement -verbose
    global_connect
    file delete -force $reports/drt_violations.rpt
    detailed_route -droute_end_iter $::env(DRT_END_ITER) \
        -output_drc $reports/drt_violations.rpt -verbose 1
}

# Antennas are repaired at global route. Where the detailed routes still break the ratio, diodes
# go in and the router runs again, at most three times: each round reruns the router's first
# passes. Two rounds took release 1.1 from 38 nets to none, but left 2 of 34 in one release 1.2
# build. Diodes only: a jumper needs new guides, and one net with a jumper was routed across an
# SRAM through the Metal4 obstruction.
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $reports/drt_antenna.rpt]
    puts "Detailed route: $violations nets over the antenna ratio before round $round"
    if {$violations == 0} {
        break
    }
    remove_fillers
    repair_antennas -iterations 5 -ratio_margin 30 -diode_only
    route_again
}
set violations [check_antennas -report_file $reports/drt_antenna.rpt]

# Markers left: the nets they name lose their wires and are routed once more
lassign [read_markers $reports/drt_violations.rpt] markers nets
if {$markers > 0} {
    puts "Detailed route: $markers router markers on [llength $nets] nets, routed again: [lrange $nets 0 9]"
    remove_fillers
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "Detailed route: marker net $name is not in the database"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    route_again
    lassign [read_markers $reports/drt_violations.rpt] markers nets
    set violations [check_antennas -report_file $reports/drt_antenna.rpt]
}
global_connect

# Gate: no router marker and no antenna net. A failed route is kept as route_failed.odb for study,
# and the stage fails.
puts "Detailed route: $markers router markers, $violations nets over the antenna ratio"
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
