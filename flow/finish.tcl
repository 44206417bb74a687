source [file join [file dirname [info script]] common.tcl]

read_db $build/eco.odb
read_libraries
global_connect
set block [ord::get_db_block]

# Checks
check_placement -verbose

# Every signal net with two or more pins must have wires. FINISH_ALLOW_UNROUTED turns the error
# into a warning, to try the stage on a database that was never routed.
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    set message "Finish: [llength $unrouted] nets have no route, first [lrange $unrouted 0 4]"
    if {![info exists ::env(FINISH_ALLOW_UNROUTED)]} {
        error $message
    }
    puts "Warning: $message"
}

# Cells with no logic: fill, decap and antenna diodes
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
            lappend physical_only [$master getName]
        }
    }
}

# Constraints with the port budgets measured on the built tree
set ::clock_tree_built 1
read_constraints func

# Views, the database last: a write that fails leaves the stage out of date
write_def $build/final.def
write_verilog -remove_cells $physical_only $build/final.v
write_sdc -no_timestamp $build/final.sdc
write_db $build/final.odb

set left_out 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $physical_only} {
        incr left_out
    }
}
puts "Finish: [llength [$block getInsts]] instances, $left_out of them physical only and left out of the netlist"
