# ECO 1: wires of routed nets from the scratch session's DEF into the ECO database

# The routed DEF goes into a database of its own, and each net's wire is copied opcode by opcode.
# Tcl has no binding for a RECT's offsets, so they come from the wire's raw data: the RECT opcode
# holds the first and the three operands after it the others.
proc read_routed_def {def_file} {
    global kit
    set db [odb::dbDatabase_create]
    foreach lef [list $kit(tech_lef) $kit(cell_lef) {*}$kit(macro_lefs)] {
        odb::read_lef $db $lef
    }
    set chip [odb::read_def [$db getTech] $def_file]
    if {$chip eq "NULL"} {
        error "ECO 1 splice: $def_file could not be read"
    }
    return [$chip getBlock]
}

proc copy_wire {from to} {
    set block [$to getBlock]
    set tech [$block getTech]
    set wire [$from getWire]
    if {[$to getWire] ne "NULL"} {
        error "ECO 1 splice: [$to getName] already has a wire"
    }
    set decoder [odb::dbWireDecoder]
    set encoder [odb::dbWireEncoder]
    $decoder begin $wire
    $encoder begin [odb::dbWire_create $to]
    set junctions [dict create]
    while {[set opcode [$decoder next]] != 12} {
        set id [$decoder getJunctionId]
        switch $opcode {
            0 {
                set layer [$tech findLayer [[$decoder getLayer] getName]]
                set type [$decoder getWireType]
                if {[$decoder peek] == 11} {
                    error "ECO 1 splice: [$from getName] has a wire with a non-default rule"
                }
                $encoder newPath $layer $type
            }
            1 {
                set type [$decoder getWireType]
                if {[$decoder peek] == 11} {
                    error "ECO 1 splice: [$from getName] has a wire with a non-default rule"
                }
                $encoder newPath [dict get $junctions [$decoder getJunctionValue]] $type
            }
            4 {
                lassign [$decoder getPoint] x y
                dict set junctions $id [$encoder addPoint $x $y]
            }
            5 {
                lassign [$decoder getPoint_ext] x y extension
                dict set junctions $id [$encoder addPoint $x $y $extension]
            }
            6 {
                set via [$block findVia [[$decoder getVia] getName]]
                if {$via eq "NULL"} {
                    error "ECO 1 splice: via [[$decoder getVia] getName] of [$from getName] is not in the database"
                }
                dict set junctions $id [$encoder addVia $via]
            }
            7 {
                dict set junctions $id [$encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]]
            }
            8 {
                set offsets [lmap index {0 1 2 3} {$wire getData [expr {$id + $index}]}]
                $encoder addRect {*}$offsets
            }
            9 {
                set iterm [$decoder getITerm]
                $encoder addITerm [$block findITerm "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
            10 {
                $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
            }
            default {
                error "ECO 1 splice: opcode $opcode in the wire of [$from getName]"
            }
        }
    }
    $encoder end
}
