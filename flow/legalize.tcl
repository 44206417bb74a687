# Global placement legalized without repair, for the checks that CI runs before routing

source [file join [file dirname [info script]] common.tcl]

read_db $build/global.odb
detailed_placement
check_placement -verbose
write_db $build/legal.odb
puts "Legalize: [llength [[ord::get_db_block] getInsts]] instances in rows"
