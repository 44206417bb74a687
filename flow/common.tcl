# Set-up shared by the OpenROAD stages

source $::env(KIT)
set build $::env(BUILD)
set top $::env(TOP)
set_thread_count $::env(NUM_THREADS)

proc read_libraries {} {
    global kit
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib $kit(libs,$corner) {
            read_liberty -corner $corner $lib
        }
    }
}

# A pattern in the SDC that matches nothing stops the read: OpenSTA would only warn.
proc read_constraints {mode} {
    set finders {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach finder $finders {
        rename ::$finder ::loose_$finder
        proc ::$finder {args} [string map [list FINDER $finder] {
            set found [::loose_FINDER {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "SDC: FINDER $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc [file join $::env(CONSTRAINTS_DIR) $mode.sdc]} message]
    foreach finder $finders {
        rename ::$finder {}
        rename ::loose_$finder ::$finder
    }
    if {$failed} {
        error $message
    }
}

proc set_wire_parasitics {} {
    global kit
    foreach corner {slow fast} {
        foreach layer $kit(layer_rc) {
            lassign $layer name resistance capacitance
            set_layer_rc -corner $corner -layer $name -resistance $resistance -capacitance $capacitance
        }
        set_wire_rc -corner $corner -signal -layers {Metal2 Metal3}
        set_wire_rc -corner $corner -clock -layers {Metal4 Metal5}
    }
}
