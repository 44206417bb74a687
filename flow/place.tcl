source [file join [file dirname [info script]] common.tcl]

read_db $build/global.odb
read_libraries
read_constraints func
set_wire_parasitics
set_dont_use $kit(dont_use)
# Liberty's fanout limit, which sign-off holds on every net
set_max_fanout 8 [current_design]

# Ties near their loads, buffers at the ports, then slew, load and fanout
set library [get_name [lindex [get_libs *] 0]]
repair_tie_fanout -separation 5 $library/[lindex $kit(tie_low) 0]/[lindex $kit(tie_low) 1]
repair_tie_fanout -separation 5 $library/[lindex $kit(tie_high) 0]/[lindex $kit(tie_high) 1]
buffer_ports -buffer_cell $kit(driver)
estimate_parasitics -placement
repair_design

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Reports
set reports $build/reports
file mkdir $reports
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set wns [sta::worst_slack_scene $slow max]
set tns [sta::total_negative_slack_scene_cmd $slow max]
set hold [sta::worst_slack_scene $fast min]
puts [format "Place: slow corner WNS %.3f ns, TNS %.3f ns; fast corner hold WNS %.3f ns" \
    [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $reports/place_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $reports/place_hold.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $reports/place_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
tee -file $reports/place_area.txt {report_design_area}

write_db $build/placed.odb
write_def $build/placed.def
