# Scratch routing session of ECO 1: routes the listed nets around every other net's wires

# The session reads the DEF, since detailed routing on the ECO's .odb crashed. Every net that is
# not listed becomes special with its shapes as special wires. The router then sees them as fixed
# metal and neither moves nor reroutes them. A wire type of FIXED or dont_touch on a regular net
# does not stop it.

source [file join [file dirname [info script]] common.tcl]

set def_in $::env(ECO1_ROUTE_DEF)
set def_out $::env(ECO1_ROUTED_DEF)
set reports $::env(ECO1_REPORTS)
set list_file [open $::env(ECO1_ROUTE_NETS)]
set route_nets [split [string trim [read $list_file]] "\n"]
close $list_file
set start [clock seconds]

read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
foreach lef $kit(macro_lefs) {
    read_lef $lef
}
read_def $def_in
set block [ord::get_db_block]

# Listed nets must exist and have no wire left
set listed [dict create]
foreach name $route_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "ECO 1 route: net $name is not in $def_in"
    }
    if {[$net getWire] ne "NULL"} {
        error "ECO 1 route: net $name still has a wire"
    }
    dict set listed $name 1
}

# Held nets become special. A RECT patch has no shape in the path iterator, so its offsets are
# read from the wire's raw data (opcode 14 and three operands) against the last point.
proc hold_net {net} {
    set wire [$net getWire]
    $net setSpecial
    if {$wire eq "NULL"} {
        return 0
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes 0
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != 12} {
        switch $opcode {
            0 - 1 {
                set layer [$decoder getLayer]
            }
            4 - 5 {
                lassign [$decoder getPoint] x y
            }
            8 {
                set at [$decoder getJunctionId]
                set offsets [lmap index {0 1 2 3} {$wire getData [expr {$at + $index}]}]
                lassign $offsets x1 y1 x2 y2
                odb::dbSBox_create $swire $layer [expr {$x + $x1}] [expr {$y + $y1}] \
                    [expr {$x + $x2}] [expr {$y + $y2}] NONE
                incr shapes
            }
            2 - 3 {
                error "ECO 1 route: net [$net getName] has a virtual or short path"
            }
        }
    }
    odb::dbWire_destroy $wire
    return $shapes
}

set held 0
set shapes 0
foreach net [$block getNets] {
    if {[dict exists $listed [$net getName]] || [$net isSpecial]} {
        continue
    }
    incr shapes [hold_net $net]
    incr held
}
puts "ECO 1 route: $held nets held as special wiring ($shapes shapes), [llength $route_nets] nets to route,\
      [expr {[clock seconds] - $start}] s"

# Routing
set_routing_layers -signal $kit(min_signal_layer)-$::env(MAX_ROUTING_LAYER) \
    -clock $kit(min_signal_layer)-$::env(MAX_ROUTING_LAYER)
global_route -verbose
puts "ECO 1 route: global route done, [expr {[clock seconds] - $start}] s"
set markers_file $reports/eco1_drt_violations.rpt
file delete -force $markers_file
detailed_route -droute_end_iter $::env(DRT_END_ITER) -output_drc $markers_file -verbose 1
puts "ECO 1 route: detailed route done, [expr {[clock seconds] - $start}] s"

set markers 0
if {[file exists $markers_file]} {
    set report [open $markers_file]
    set markers [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}
foreach name $route_nets {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        error "ECO 1 route: net $name has no wire after detailed route"
    }
}
if {$markers} {
    puts "ECO 1 route: $markers router markers, see $markers_file"
    error "ECO 1 route: $markers router markers"
}
write_def $def_out
puts "ECO 1 route: 0 router markers, [expr {[clock seconds] - $start}] s"
