source [file join [file dirname [info script]] common.tcl]

read_db $build/final.odb

# Abstract: every layer the block uses is blocked whole, TopMetal2 stays free for the chip
write_abstract_lef -bloat_occupied_layers $build/handoff/$top.lef

# Netlist with supplies for the chip's LVS and power-aware simulation. Fill cells hold no devices
# and are left out, decaps and antenna diodes stay.
write_verilog -include_pwr_gnd -remove_cells $kit(fill) $build/handoff/${top}_pwr.v

puts "Handoff: abstract and netlist with supplies written"
