source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
set handoff $build/handoff

# One corner per session: with several corners loaded, the model of the fast corner takes its
# clock to output from the slow one, and the hold misses at the top level are hidden.
read_db $build/final.odb
foreach lib $kit(libs,$corner) {
    read_liberty $lib
}
read_sdc $build/model.sdc
read_spef $handoff/${top}_$corner.spef

write_timing_model -library_name ${top}_$corner -cell_name $top $handoff/${top}_$corner.lib

puts [format "Handoff: %s corner, setup WNS %.3f ns, hold WNS %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
