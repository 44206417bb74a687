source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]

# Netlist
read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
foreach lef $kit(macro_lefs) {
    read_lef $lef
}
read_libraries
read_verilog $build/synth.v
link_design $top
read_constraints func

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {round($value * $::dbu)}]
}

# Synthesis buffers
# ABC buffers for its own load model; repair_design buffers again where the placed loads need it.
# Without arguments remove_buffers strips every buffer, which is only right before the clock tree.
set buffers [llength [get_cells -quiet -filter "ref_name =~ sg13g2_buf_*" *]]
remove_buffers
puts "Floorplan: removed $buffers synthesis buffers"

# Core outline, fixed at RTL freeze: 6,096 sites by 430 rows (2,926.08 x 1,625.40 um). The plan
# derives it from the frozen synthesis at 52% utilization and 1.8:1.
set site_width [um $kit(site_width)]
set row_height [um $kit(row_height)]
set core_width [expr {6096 * $site_width}]
set core_height [expr {430 * $row_height}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "Floorplan: core %.2f x %.2f um, starting utilization (%.0f + %.0f) / %.0f = %.3f" \
    [expr {double($core_width) / $dbu}] [expr {double($core_height) / $dbu}] $cell_area $macro_area \
    [expr {double($core_width) * $core_height / $dbu / $dbu}] \
    [expr {($cell_area + $macro_area) * $dbu * $dbu / (double($core_width) * $core_height)}]]

# The margin keeps the core on the tracks' grid: a whole number of sites and rows
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $kit(site) \
    -die_area [list 0 0 [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]] \
    -core_area [list [expr {double($margin_x) / $dbu}] [expr {double($margin_y) / $dbu}] \
        [expr {double($margin_x + $core_width) / $dbu}] [expr {double($margin_y + $core_height) / $dbu}]]

foreach track $kit(tracks) {
    lassign $track layer x_offset x_pitch y_offset y_pitch
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# Macros
proc find_macro {master pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $master [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        set names [lmap inst $found {$inst getName}]
        error "Floorplan: one instance of $master named $pattern expected, found [llength $found]: $names"
    }
    return [lindex $found 0]
}

proc place {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "Floorplan: %-36s %-3s at (%.2f %.2f) to (%.2f %.2f)" [$inst getName] $orient \
        [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMin]) / $::dbu}] \
        [expr {double([$box xMax]) / $::dbu}] [expr {double([$box yMax]) / $::dbu}]]
}

proc snap {value step {round floor}} {
    return [expr {int([tcl::mathfunc::$round [expr {double($value) / $step}]]) * $step}]
}

# Halo of 30 um on every side: each pin edge carries up to 380 pins that need room to fan out on
# Metal2 and Metal3 before the first cells; 40 um would take another 30 um from the east strip.
set halo [um 30]

set estimate_master RM_IHPSG13_2P_512x32_*
set buffer_master RM_IHPSG13_1P_512x64_*
set antenna0 {}
set antenna1 {}
foreach half {lo hi} {
    lappend antenna0 [find_macro $estimate_master *u_chest0*$half*]
    lappend antenna1 [find_macro $estimate_master *u_chest1*$half*]
}
set slots {}
foreach slot {0 1 2 3} {
    lappend slots [find_macro $buffer_master *u_symbuf*slot$slot*]
}

set core [$block getCoreArea]
set x0 [$core xMin]
set y0 [$core yMin]
set x1 [$core xMax]
set y1 [$core yMax]
set estimate_width [[[lindex $antenna0 0] getMaster] getWidth]
set estimate_height [[[lindex $antenna0 0] getMaster] getHeight]
set buffer_width [[[lindex $slots 0] getMaster] getWidth]
set buffer_height [[[lindex $slots 0] getMaster] getHeight]

# One row: two estimate memories, the buffer column, then the east strip
set hi_x [expr {$x0 + [snap [expr {$estimate_width + $halo}] $site_width ceil]}]
set column_x [expr {$hi_x + [snap [expr {$estimate_width + $halo}] $site_width ceil]}]
set strip_x [expr {$column_x + $buffer_width + $halo}]
set east_strip [expr {double($x1 - $strip_x) / $dbu}]
puts [format "Floorplan: row %.2f um of macros and halos, core %.2f um, east strip %.2f um" \
    [expr {double($strip_x - $x0) / $dbu}] [expr {double($x1 - $x0) / $dbu}] $east_strip]
if {$east_strip < 150.0} {
    error [format "Floorplan: the macro row does not fit: east strip %.2f um, at least 150 um needed" $east_strip]
}

# West: antenna 0 along the north edge facing down, antenna 1 along the south edge facing up
set north_estimate_y [expr {$y0 + [snap [expr {$y1 - $y0 - $estimate_height}] $row_height]}]
set north_buffer_y [expr {$y0 + [snap [expr {$y1 - $y0 - $buffer_height}] $row_height]}]
place [lindex $antenna0 0] $x0 $north_estimate_y R0
place [lindex $antenna0 1] $hi_x $north_estimate_y R0
place [lindex $antenna1 0] $x0 $y0 MX
place [lindex $antenna1 1] $hi_x $y0 MX

# East: slots 0 and 1 on the edges, 2 and 3 back to back in the middle, pins towards the channels
set middle [expr {($y0 + $y1) / 2}]
set slot2_y [expr {$y0 + [snap [expr {$middle + $halo / 2 - $y0}] $row_height ceil]}]
set slot3_y [expr {$y0 + [snap [expr {$middle - $halo / 2 - $buffer_height - $y0}] $row_height]}]
place [lindex $slots 0] $column_x $north_buffer_y R0
place [lindex $slots 1] $column_x $y0 MX
place [lindex $slots 2] $column_x $slot2_y MX
place [lindex $slots 3] $column_x $slot3_y R0

set north_channel [expr {double($north_buffer_y - $slot2_y - $buffer_height) / $dbu}]
set south_channel [expr {double($slot3_y - $y0 - $buffer_height) / $dbu}]
set west_strip [expr {double($north_estimate_y - $y0 - 2 * $estimate_height) / $dbu}]
puts [format "Floorplan: channels north %.2f um, south %.2f um; west strip %.2f um" \
    $north_channel $south_channel $west_strip]
if {min($north_channel, $south_channel) < 3 * $halo / double($dbu)} {
    error "Floorplan: the channels between the buffer slots are narrower than three halos"
}

# Rows under the macros and their halos go
cut_rows -halo_width_x [expr {double($halo) / $dbu}] -halo_width_y [expr {double($halo) / $dbu}]

# Pins
proc pin_names {patterns} {
    return [lmap port [get_ports $patterns] {get_full_name $port}]
}
proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

set west [pin_names {core_clk core_rst_n sc_*}]
set east [pin_names {llr_* map_*}]
set north [pin_names {fab_clk fab_rst_n ahb_* irq}]
set south [pin_names {scan_en test_mode scan_in* scan_out*}]
set die_middle [expr {$die_height / 2}]
set west_span [um 150]
set_io_pin_constraint -pin_names $west \
    -region left:[microns [expr {$die_middle - $west_span}]]-[microns [expr {$die_middle + $west_span}]]
set_io_pin_constraint -pin_names $east -region right:*
set_io_pin_constraint -pin_names $north -region top:[microns $strip_x]-[microns $x1]
set_io_pin_constraint -pin_names $south -region bottom:[microns $strip_x]-[microns $x1]
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 2 -min_distance_in_tracks

# Scan flops, before the power grid: the swap needs a database without special wiring
replace_scan_flops

write_db $build/floorplan.odb
