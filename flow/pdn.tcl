source [file join [file dirname [info script]] common.tcl]

read_db $build/floorplan.odb

# Supplies: the SRAMs' array supply runs from VDD too
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Core grid: Metal1 rails fed from TopMetal1 straps, which are also the block's pins. The core has
# no Metal5 straps of its own. Laid over a rail and joined to it, each strap got a via stack down to
# Metal1 along its whole length, a wall across every vertical Metal2 and Metal4 track each 45 um,
# and all of global routing's vertical overflow sat on those walls. Laid between rails, they leave
# no room for the rails' stacks to TopMetal1.
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 4.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs: Metal5 straps across their upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells $kit(macros) -voltage_domains Core -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 25.2 -offset 6.3
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Signal routing keeps off Metal4 and Metal5 over the SRAMs. The macros leave about a tenth of
# Metal4 open between their supply pins and obstructions, and the detailed router took those gaps
# and the room between our Metal5 straps for nets crossing the middle pair, then could not clear
# the shorts against the supplies. Crossing nets now use TopMetal1 or go round the macros.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set margin [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
set blocked 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach name {Metal4 Metal5} {
        odb::dbObstruction_create $block [$tech findLayer $name] \
            [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
        incr blocked
    }
}
puts "Grid: $blocked routing obstructions over the SRAMs on Metal4 and Metal5"

write_db $build/pdn.odb
