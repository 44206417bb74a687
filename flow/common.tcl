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

# Register or port a path pin belongs to, with bit indices folded
proc path_family {pin} {
    set name [get_full_name $pin]
    regsub {/[^/]*$} $name {} name
    regsub {\$_.*$} $name {} name
    regsub -all {\\?\[[0-9]+\\?\]} $name {[*]} name
    return $name
}

# Failing setup paths grouped by start and end register: worst slack, endpoint count and the depth of the worst
proc report_failing_families {scene file} {
    set families {}
    foreach path_end [find_timing_paths -path_delay max -scenes $scene -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack] {
        set start [get_property $path_end startpoint]
        set key [list [get_name [get_property $path_end startpoint_clock]] [get_name [get_property $path_end endpoint_clock]] \
            [path_family $start] [path_family [get_property $path_end endpoint]]]
        if {[dict exists $families $key]} {
            dict with families $key {incr count}
            continue
        }
        set logic 0
        set buffers 0
        set arrival 0.0
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {[get_property $pin direction] ne "output" || $pin eq $start || [get_property $pin is_port]} {
                continue
            }
            if {[regexp {^sg13g2_(buf|inv|dlygate)} [get_property [get_cells -of_objects $pin] ref_name]]} {
                incr buffers
            } else {
                incr logic
            }
        }
        dict set families $key [dict create slack [get_property $path_end slack] count 1 \
            logic $logic buffers $buffers arrival $arrival]
    }
    set out [open $file w]
    puts $out [format "%-9s %-9s %8s %6s %5s %5s %8s  %s" from to slack ends logic bufs arrival "start -> end"]
    dict for {key row} $families {
        lassign $key from to start end
        dict with row {
            puts $out [format "%-9s %-9s %8.3f %6d %5d %5d %8.3f  %s -> %s" $from $to $slack $count $logic $buffers $arrival $start $end]
        }
    }
    close $out
}
