source [file join [file dirname [info script]] common.tcl]

set mode $::env(MODE)
set handoff $build/handoff

# The port budgets take their reference registers from the extracted clock tree, as sign-off does
read_db $build/final.odb
read_libraries
foreach corner {slow fast} {
    read_spef -corner $corner $handoff/${top}_$corner.spef
}
set ::clock_tree_built 1
read_constraints $mode

write_sdc -no_timestamp $handoff/${top}_$mode.sdc
puts "Handoff: constraints of mode $mode written"
