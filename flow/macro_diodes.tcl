# Diodes at the SRAM boundary. check_antennas sees neither the metal inside an SRAM nor the gates
# behind its inputs, and the SRAM's own wire takes up to 41% of the ratio, so every SRAM input gets
# a diode in the nearest row below its pin, and every gate that an SRAM output drives gets one
# beside it. A diode on each pin keeps the net guarded whatever route it later takes.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

# Rows left once the macros and their halos were cut out
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc nearest_row_point {rows x y} {
    set best {}
    set best_distance {}
    foreach row $rows {
        lassign $row x0 y0 x1 y1
        set px [expr {min(max($x, $x0), $x1)}]
        set py [expr {min(max($y, $y0), $y1)}]
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $px $py $y0]
            set best_distance $distance
        }
    }
    return $best
}

proc add_diode {net x y} {
    global block diode_master diode_count
    set diode [odb::dbInst_create $block $diode_master "macro_diode_$diode_count"]
    incr diode_count
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
}

set diode_count 0
set sram_inputs 0
set driven_gates 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }

        # SRAM input: the diode goes in the row nearest the pin
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            lassign [nearest_row_point $rows $x $y] row_x row_y row_bottom
            add_diode $net $row_x $row_bottom
            incr sram_inputs
            continue
        }

        # SRAM output: a diode at each gate it drives
        if {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [[$load getInst] getMaster] eq $diode_master} {
                    continue
                }
                if {[[[$load getInst] getMaster] isBlock]} {
                    error "Diodes: [$inst getName]/[[$iterm getMTerm] getName] drives another macro"
                }
                set location [[$load getInst] getLocation]
                add_diode $net [lindex $location 0] [lindex $location 1]
                incr driven_gates
            }
        }
    }
}
puts "Diodes: $diode_count at the SRAMs, $sram_inputs beside SRAM inputs and $driven_gates beside gates that SRAMs drive"

global_connect
detailed_placement
check_placement -verbose
