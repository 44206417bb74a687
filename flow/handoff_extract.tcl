source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] extract.tcl]

read_db $build/final.odb
write_corner_spefs $build/handoff/$top

puts "Handoff: parasitics of the slow, typical and fast corners written"
