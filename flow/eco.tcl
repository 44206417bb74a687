# ECO after detailed routing: setup by sizing and hold by delay cells, timed on extracted parasitics

# Nothing here calls estimate_parasitics: every figure and every choice of endpoints comes from
# OpenRCX, extracted as sign-off extracts. While the resizer works, the nets it has just cut or
# made are seen through its own wire RC estimate, and each round is judged again on a fresh
# extraction.

set flow_dir [file dirname [info script]]
source [file join $flow_dir common.tcl]

proc env_or {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set reports $build/reports
file mkdir $reports
set hold_margin [env_or ECO_HOLD_MARGIN 0.025]
set ::setup_margin [env_or ECO_SETUP_MARGIN 0.05]
# Slack that the stage must reach in every scene before it stops, below the margins it repairs to
set ::setup_floor [env_or ECO_SETUP_FLOOR 0.0]
set ::hold_floor [env_or ECO_HOLD_FLOOR 0.0]
set rounds [env_or ECO_ROUNDS 2]
set top_layer [env_or MAX_ROUTING_LAYER $kit(max_signal_layer)]
set ::eco_modes {func shift}
set ::eco_corners {slow fast}
set ::eco_scenes {}
foreach mode $::eco_modes {
    foreach corner $::eco_corners {
        lappend ::eco_scenes ${mode}_$corner
    }
}
set ::eco_start [clock seconds]

proc elapsed {} {
    set seconds [expr {[clock seconds] - $::eco_start}]
    format "%d:%02d" [expr {$seconds / 60}] [expr {$seconds % 60}]
}

# The corner's Liberty as sign-off times it. Sign-off reads the standard cells from the flow kit's
# platform ($FLOW_HOME/platforms/ihp-sg13g2/lib, revision 0.1.3, one pin capacitance for early and
# late), where the kit set-up names the PDK's files (0.1.4, a capacitance range). On this block the
# ranges alone moved hold by 62 ps and setup by 330 ps at the slow corner, so the stage times the cells
# by sign-off's files when they are there. The SRAM views time the same in both places.
proc timing_libraries {corner} {
    global kit
    set found {}
    foreach lib $kit(libs,$corner) {
        if {[info exists ::env(FLOW_HOME)] && [string match sg13g2_stdcell_* [file tail $lib]]} {
            set view [file join $::env(FLOW_HOME) platforms ihp-sg13g2 lib [file tail $lib]]
            if {[file exists $view]} {
                set lib $view
            } else {
                puts "Warning: ECO: $view is missing; [file tail $lib] is timed from the kit set-up's copy"
            }
        }
        lappend found $lib
    }
    return $found
}

# Modes and scenes. This OpenROAD holds both modes in one session (OpenSTA 3, a scene being a mode
# at a corner), and one repair then sees func and shift at both corners. It took three turns that
# its documentation does not give:
# - define_scene needs its mode to exist, so set_mode creates both first; define_corners and
#   read_liberty -corner cannot be mixed with scenes, so the libraries are read plainly and each
#   scene names its files.
# - Once scenes exist, neither set_mode nor read_sdc -mode moves the command mode (set_scene fails
#   with 'invalid command name set_scene_cmd'); sta::set_cmd_scene does, and read_constraints then
#   fills that mode.
# - The sign-off SDC helper records the ports that have an input delay with a reference pin for the
#   whole session, and the second mode's clocks are other objects, so the helper took shift's
#   budgets for replacements and stopped. Each mode starts that record afresh.
proc load_timing {db spef_stem} {
    global kit
    foreach corner $::eco_corners {
        foreach lib [timing_libraries $corner] {
            read_liberty $lib
        }
    }
    read_corner_spefs $db $spef_stem
    foreach mode $::eco_modes {
        set_mode $mode
    }
    foreach mode $::eco_modes {
        foreach corner $::eco_corners {
            define_scene ${mode}_$corner -mode $mode -liberty [timing_libraries $corner] -spef $corner
        }
    }
    # Port budgets are measured on the built tree, at extracted parasitics, as sign-off reads them
    set ::clock_tree_built 1
    foreach mode $::eco_modes {
        sta::set_cmd_scene [sta::find_scene ${mode}_slow]
        if {[namespace exists ::clock_arrival]} {
            set ::clock_arrival::referenced {}
        }
        read_constraints $mode
        set_propagated_clock [all_clocks]
        sta::set_analysis_type_cmd on_chip_variation
    }
    # Sign-off's hold figure takes removal and clock-gating hold checks in
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    set_dont_use $kit(dont_use)
}

# OpenRCX as sign-off runs it, one SPEF per corner, in an OpenROAD session of its own on a written
# database. Extraction re-orders the paths of every wire in the database it runs on, and the router
# then reads a routed block as 812,000 violations (1,440 without it) and never recovers. It also reads
# a turn into an extended point as a diagonal and stops (DRT-1010), which the SRAM pin stubs show on
# about 640 nets. This session's wires therefore stay as the router wrote them, one segment per path.
# A second read of a name annotates the nets again.
proc read_corner_spefs {db stem} {
    set script $stem.tcl
    set out [open $script w]
    puts $out "source [file normalize [file join $::flow_dir common.tcl]]"
    puts $out "source [file normalize [file join $::flow_dir extract.tcl]]"
    puts $out "read_db [file normalize $db]"
    puts $out "write_corner_spefs [file normalize $stem]"
    close $out
    exec [env_or OPENROAD openroad] -no_init -no_splash -exit -threads $::env(NUM_THREADS) $script >@ stdout 2>@ stderr
    file delete $script
    foreach corner $::eco_corners {
        read_spef -name $corner ${stem}_$corner.spef
    }
}

proc scene_slack {scene side} {
    sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]
}

proc scene_tns {scene side} {
    sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]
}

# Endpoints whose hold slack is below limit in some scene: {name pin}
proc hold_endpoints {limit} {
    set found [dict create]
    foreach scene $::eco_scenes {
        foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
                              -endpoint_path_count 1 -slack_max $limit] {
            if {[get_property $path_end slack] < $limit} {
                set pin [get_property $path_end endpoint]
                dict set found [get_full_name $pin] $pin
            }
        }
    }
    return $found
}

proc worst_at {pin side} {
    set worst 1e30
    foreach scene $::eco_scenes {
        foreach path_end [find_timing_paths -path_delay $side -scenes $scene -to $pin \
                              -group_path_count 1 -endpoint_path_count 1] {
            set worst [expr {min($worst, [get_property $path_end slack])}]
        }
    }
    return $worst
}

proc report_figures {when} {
    foreach mode $::eco_modes {
        set ends {}
        foreach corner $::eco_corners {
            lappend ends [llength [dict keys [hold_endpoints_in ${mode}_$corner]]]
        }
        puts [format "ECO: %s, %s: slow setup WNS %.4f ns, TNS %.4f ns; hold WNS %.4f ns, TNS %.4f ns at slow, %.4f ns, %.4f ns at fast; %d and %d endpoints fail hold" \
            $when $mode [scene_slack ${mode}_slow max] [scene_tns ${mode}_slow max] \
            [scene_slack ${mode}_slow min] [scene_tns ${mode}_slow min] \
            [scene_slack ${mode}_fast min] [scene_tns ${mode}_fast min] {*}$ends]
    }
}

proc hold_endpoints_in {scene} {
    set found [dict create]
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
                          -endpoint_path_count 1 -slack_max 0.0] {
        if {[get_property $path_end slack] < 0.0} {
            dict set found [get_full_name [get_property $path_end endpoint]] 1
        }
    }
    return $found
}

proc hold_met {} {
    foreach scene $::eco_scenes {
        if {[scene_slack $scene min] < $::hold_floor} {
            return 0
        }
    }
    return 1
}

proc setup_met {} {
    foreach scene $::eco_scenes {
        if {[scene_slack $scene max] < $::setup_floor} {
            return 0
        }
    }
    return 1
}

# repair_timing can leave a few endpoints in a round (RSZ-0064). Each one left gets a delay cell in
# front of its pin, the smallest that clears the margin without costing setup, in every scene.
proc mend_hold {margin} {
    set cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
    set mended 0
    dict for {name pin} [hold_endpoints $::hold_floor] {
        if {[get_property $pin is_port]} {
            puts "Warning: ECO: hold at output $name is left to the port budget"
            continue
        }
        set hold [worst_at $pin min]
        set setup [worst_at $pin max]
        # The largest cell adds about 0.5 ns at the slow corner
        if {$setup < 0.6 - $hold} {
            puts [format "Warning: ECO: %s keeps hold %.4f ns: setup slack %.4f ns leaves no room for a delay cell" \
                $name $hold $setup]
            continue
        }
        set index [incr ::eco_mended]
        set buffer [insert_buffer -load_pins $pin -buffer_cell [lindex $cells 0] \
                        -buffer_name eco_hold_$index -net_name eco_hold_net_$index]
        set kept [lindex $cells 0]
        foreach cell [lrange $cells 1 end] {
            if {[worst_at $pin min] >= $margin} {
                break
            }
            replace_cell $buffer $cell
            if {[worst_at $pin max] < 0.0} {
                replace_cell $buffer $kept
                break
            }
            set kept $cell
        }
        puts [format "ECO: %s: %s before %s, hold %.4f ns, setup %.4f ns in the resizer's view" \
            $name [get_full_name $buffer] $kept [worst_at $pin min] [worst_at $pin max]]
        incr mended
    }
    return $mended
}

# Sizing can leave an endpoint whose worst path has a weak gate driving a long wire, which sizing
# cannot mend where the kit has no larger cell of that function. The gate with the slowest output
# transition on that path gets a buffer beside it, so that it drives a short wire and the buffer
# drives the long one. The endpoints are taken from the extracted parasitics read last.
proc mend_setup {} {
    global block
    set cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
    set micron [$block getDbUnitsPerMicron]
    set mended 0

    # Every path is read before the first buffer goes in: an insertion frees the path ends that
    # find_timing_paths returned, and reading the next one crashed the stage (signal 6 in
    # sta::Properties::getProperty) when two endpoints needed a buffer in one round.
    set failing [dict create]
    foreach scene $::eco_scenes {
        foreach path_end [find_timing_paths -path_delay max -scenes $scene -group_path_count 1000 \
                              -endpoint_path_count 1 -slack_max $::setup_floor] {
            set endpoint [get_property $path_end endpoint]
            set name [get_full_name $endpoint]
            if {[get_property $path_end slack] >= $::setup_floor || [dict exists $failing $name]} {
                continue
            }
            set driver ""
            set slowest 0.3
            foreach point [get_property $path_end points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
                    continue
                }
                set slew [get_property $pin slew_max]
                if {$slew > $slowest} {
                    set slowest $slew
                    set driver $pin
                }
            }
            dict set failing $name [list $endpoint $driver $slowest]
        }
    }

    dict for {name found} $failing {
        lassign $found endpoint driver slowest
        set before [worst_at $endpoint max]
        if {$driver eq ""} {
            puts [format "Warning: ECO: %s keeps setup %.4f ns: no output on its path is slower than 0.3 ns" \
                $name $before]
            continue
        }
        set inst [[sta::sta_to_db_pin $driver] getInst]
        lassign [$inst getLocation] x y
        set index [incr ::eco_setup_buffers]
        set buffer [insert_buffer -net [get_nets -of_objects $driver] -buffer_cell [lindex $cells 0] \
                        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
                        -buffer_name eco_setup_$index -net_name eco_setup_net_$index]
        set kept [lindex $cells 0]
        set best [worst_at $endpoint max]
        foreach cell [lrange $cells 1 end] {
            replace_cell $buffer $cell
            set slack [worst_at $endpoint max]
            if {$slack > $best} {
                set best $slack
                set kept $cell
            }
        }
        replace_cell $buffer $kept
        puts [format "ECO: %s: %s after %s (output transition %.3f ns), setup %.4f ns before, %.4f ns in the resizer's view" \
            $name [get_full_name $buffer] [get_full_name $driver] $slowest $before $best]
        incr mended
    }
    return $mended
}

# Pins whose transition is within fraction of their limit in some scene: {pin name}. A rerouted
# net can move a transition by a few ps, and in one run an SRAM write enable that had passed before
# ended 0.3 ps over its 0.595 ns limit.
proc slew_pins {fraction} {
    set found [dict create]
    foreach scene $::eco_scenes {
        sta::redirect_string_begin
        report_check_types -max_slew -max_count 200 -scenes $scene -digits 4
        set text [sta::redirect_string_end]
        foreach line [split $text "\n"] {
            if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> name limit slew slack]
                && $slack < $fraction * $limit} {
                dict set found $name $slack
            }
        }
    }
    return $found
}

proc slew_met {} {
    expr {[dict size [slew_pins 0.0]] == 0}
}

# The driver of each pin near its transition limit goes up in drive strength until the pin has
# slew_margin of its limit to spare. Where it is the largest cell of its kind, a buffer goes beside it.
set ::slew_margin 0.05
proc mend_slew {} {
    set mended 0
    dict for {name slack} [slew_pins $::slew_margin] {
        # A bus pin of a macro is found by its plain name, a bracket in a cell's name only escaped
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        }
        set net [get_nets -of_objects $pin]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1 || [get_property $driver is_port]} {
            puts "Warning: ECO: $name keeps transition slack [format %.4f $slack] ns: no single cell drives it"
            continue
        }
        set inst [get_cells -of_objects $driver]
        set master [get_property $inst ref_name]
        if {![regexp {^(.*_)(\d+)$} $master -> stem strength]} {
            puts "Warning: ECO: $name keeps transition slack [format %.4f $slack] ns: $master has no drive strength"
            continue
        }
        set larger {}
        foreach cell [get_lib_cells */${stem}*] {
            set cell_name [get_name $cell]
            if {[regexp {^(.*_)(\d+)$} $cell_name -> cell_stem size] && $cell_stem eq $stem && $size > $strength
                && [lsearch -exact $::kit(dont_use) $cell_name] < 0} {
                lappend larger [list $size $cell_name]
            }
        }
        set kept $master
        foreach size_cell [lsort -integer -index 0 -unique $larger] {
            set kept [lindex $size_cell 1]
            replace_cell $inst $kept
            if {![dict exists [slew_pins $::slew_margin] $name]} {
                break
            }
        }
        incr mended
        if {$kept ne $master} {
            puts "ECO: $name: [get_full_name $inst] from $master to $kept (transition slack [format %.4f $slack] ns before)"
            continue
        }

        # The largest of its kind already: a buffer beside it drives the wire
        set micron [[ord::get_db_block] getDbUnitsPerMicron]
        lassign [[sta::sta_to_db_inst $inst] getLocation] x y
        set index [incr ::eco_slew_buffers]
        set buffer [insert_buffer -net $net -buffer_cell sg13g2_buf_4 \
                        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
                        -buffer_name eco_slew_$index -net_name eco_slew_net_$index]
        puts "ECO: $name: [get_full_name $buffer] after [get_full_name $inst] ($master, transition slack [format %.4f $slack] ns before)"
    }
    return $mended
}
set ::eco_slew_buffers 0

proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        lappend nets $net
    }
    return $nets
}

# One round: repair on the parasitics read last, legalize, route the changes and extract again.
# Returns the number of cells it inserted or resized.
proc eco_round {round} {
    global block hold_margin reports
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }

    remove_fillers
    global_route -start_incremental

    # From the second round, the endpoints still failing on the fresh extraction are mended first.
    # The resizer reads a net it has touched through its wire estimate, and in one run it took an
    # endpoint for mended (0.025 ns) that the extraction after routing read at -0.021 ns, with no
    # cell inserted on its path.
    set ::eco_mended 0
    set ::eco_setup_buffers 0
    if {$round > 1} {
        mend_setup
        mend_hold $hold_margin
    }
    set ::eco_slew_mended [mend_slew]

    # Setup first, by sizing and pin swaps only, so that no new wire crosses the block
    repair_timing -setup -setup_margin $::setup_margin -skip_buffering -verbose
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
    set hold_cells [rsz::hold_buffer_count]
    for {set pass 1} {$pass <= 3 && [llength [dict keys [hold_endpoints $::hold_floor]]]} {incr pass} {
        mend_hold $hold_margin
    }

    # New and resized cells; the others are held in place while these are legalized
    set changed {}
    set names [dict create]
    set kinds [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $before $name]} {
            dict incr kinds "$master new"
        } elseif {[dict get $before $name] ne $master} {
            dict incr kinds "$master resized"
        } else {
            continue
        }
        lappend changed $inst
        dict set names $name 1
    }
    set summary [join [lmap {kind count} $kinds {string cat "$count $kind"}] ", "]
    puts "ECO: round $round: repair_timing inserted $hold_cells hold cells, $::eco_setup_buffers buffers went\
          on setup paths, $::eco_mended delay cells on hold endpoints and $::eco_slew_mended drivers went up for\
          transitions: [llength $changed] cells in all ([expr {$summary eq "" ? "none" : $summary}]) at [elapsed]"
    if {![llength $changed]} {
        global_route -end_incremental
        filler_placement $::kit(fill)
        global_connect
        return 0
    }

    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set failed [catch {detailed_placement} message]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    if {$failed} {
        error $message
    }
    check_placement -verbose

    # Wires of every net whose pins changed or moved. The resizer already dropped the wires of the
    # nets it cut; the others go here.
    set nets [dict create]
    foreach inst $changed {
        foreach net [signal_nets $inst] {
            dict set nets [$net getName] $net
        }
    }
    # The router also routes the clock trunk's non-default-rule nets again in every round, and reads
    # their old wires back with a gap behind the tapered stub at the driver pin: on the clean build
    # of 91d7feb clock_root_net and net11534 were left open with no router marker. Without a wire
    # they are routed whole from their guides.
    foreach net [rule_nets] {
        dict set nets [$net getName] $net
    }
    set destroyed 0
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    global_route -end_incremental
    puts "ECO: round $round: [dict size $nets] nets to route again ($destroyed wires removed here) at [elapsed]"

    route_changes $round
    filler_placement $::kit(fill)
    global_connect
    return [llength $changed]
}

proc rule_nets {} {
    lmap net [$::block getNets] {expr {[$net getNonDefaultRule] ne "NULL" ? $net : [continue]}}
}

proc drop_wires {nets} {
    set dropped 0
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr dropped
        }
    }
    return $dropped
}

# Detailed routing as the detailed-route stage runs it. A route can stop with DRT-1231 (a pin without
# access point) or DRT-1010 (a wire read back as a diagonal). The net it names loses its wire and the
# router runs once more.
proc route_changes {round} {
    global block reports
    for {set attempt 1} {1} {incr attempt} {
        file delete -force $reports/eco_drt_violations.rpt
        utl::teeStringBegin
        set failed [catch {detailed_route -droute_end_iter $::env(DRT_END_ITER) \
                               -output_drc $reports/eco_drt_violations.rpt -verbose 1} message]
        set text [utl::teeStringEnd]
        if {!$failed} {
            puts "ECO: round $round: detailed route done at [elapsed]"
            return
        }
        set nets {}
        foreach {line name} [regexp -all -line -inline {Pin (\S+) does not have access point} $text] {
            set iterm [$block findITerm $name]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
        foreach {line name} [regexp -all -line -inline {Unsupported non-orthogonal wire .* on net (\S+)} $text] {
            set net [$block findNet $name]
            if {$net ne "NULL"} {
                lappend nets $net
            }
        }
        set dropped [drop_wires [lsort -unique $nets]]
        if {!([string match *DRT-1231* $message] || [string match *DRT-1010* $message]) || !$dropped
            || $attempt >= 2} {
            error $message
        }
        puts "ECO: round $round: $message stopped the router; $dropped more nets routed again at [elapsed]"
    }
}

proc count_markers {file} {
    set markers 0
    if {![file exists $file]} {
        return 0
    }
    set report [open $file]
    while {[gets $report line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $report
    return $markers
}

read_db $build/route.odb
set block [ord::get_db_block]
set_routing_layers -signal $kit(min_signal_layer)-$top_layer -clock $kit(min_signal_layer)-$top_layer
source [file join $flow_dir route_capacity.tcl]
load_timing $build/route.odb $build/eco_before
puts "ECO: timed on extracted parasitics at [elapsed]"
report_figures before

# Wire RC for the resizer's own estimates: repair_timing -setup refuses to run without it
# (RSZ-0089). Timing itself stays on the extracted parasitics.
foreach layer $kit(layer_rc) {
    lassign $layer name resistance capacitance
    set_layer_rc -layer $name -resistance $resistance -capacitance $capacitance
}
set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal4 Metal5}

set changed 0
set routed 0
for {set round 1} {$round <= $rounds} {incr round} {
    if {$round > 1 && [hold_met] && [setup_met] && [slew_met]} {
        break
    }
    set count [eco_round $round]
    incr changed $count
    if {!$count} {
        break
    }
    incr routed
    write_db $build/eco_routed.odb
    read_corner_spefs $build/eco_routed.odb $build/eco_after
    report_figures "after round $round"
}

# Antennas: diodes only, as at detailed route, at most two rounds. In one run a tie net to eight
# BIST byte-mask pins of an estimate SRAM, routed again by the stage, still read 236 against 200 on
# Metal3 after one diode at a ratio margin of 10.
set markers [count_markers $reports/eco_drt_violations.rpt]
set violations 0
if {$routed} {
    for {set round 1} {$round <= 2} {incr round} {
        set violations [check_antennas -report_file $reports/eco_antenna.rpt]
        puts "ECO: $violations nets over the antenna ratio before diode round $round"
        if {$violations == 0} {
            break
        }
        remove_fillers
        repair_antennas -iterations 5 -ratio_margin 30 -diode_only
        filler_placement $kit(fill)
        check_placement -verbose
        global_connect
        drop_wires [rule_nets]
        route_changes "antenna $round"
        set markers [count_markers $reports/eco_drt_violations.rpt]
        write_db $build/eco_routed.odb
        read_corner_spefs $build/eco_routed.odb $build/eco_after
        report_figures "after diode round $round"
    }
    set violations [check_antennas -report_file $reports/eco_antenna.rpt]
    puts "ECO: $violations nets over the antenna ratio"
    global_connect
}
puts "ECO: $changed cells inserted or resized in $routed routed rounds; $markers router markers at [elapsed]"
if {![hold_met]} {
    puts "Warning: ECO: hold is still below [format %.3f $::hold_floor] ns on the extracted parasitics"
}
if {![setup_met]} {
    puts "Warning: ECO: setup is still below [format %.3f $::setup_floor] ns on the extracted parasitics"
}
if {![slew_met]} {
    puts "Warning: ECO: [dict size [slew_pins 0.0]] pins are over their transition limit on the extracted parasitics"
}

# Gate: no router marker and no antenna net
file delete -force $build/eco_routed.odb
if {$markers > 0 || $violations > 0} {
    write_db $build/eco_failed.odb
    set message "ECO: $markers router markers and $violations antenna nets are left"
    if {![info exists ::env(ECO_GATE_WARN)]} {
        error $message
    }
    puts "Warning: $message; eco_failed.odb written, eco.odb not"
} else {
    file delete -force $build/eco_failed.odb
    write_db $build/eco.odb
}
