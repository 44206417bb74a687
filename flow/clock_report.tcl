# Utilization, clock arrival at the port registers and insertion delay, measured on CLOCK_ODB

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spare_flops.tcl]

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "Clock check: setting $name is missing"
    }
    return $::env($name)
}

proc number {name} {
    set value [setting $name]
    if {![string is double -strict $value]} {
        error "Clock check: setting $name = '$value' is not a number"
    }
    return $value
}

set report_file [setting CLOCK_REPORT]
file mkdir [file dirname $report_file]
set report [open $report_file w]
set failures 0

# Report lines go to the log and to the report file
proc say {line} {
    puts $line
    puts $::report $line
}

proc fail {message} {
    say "Clock check: FAIL $message"
    incr ::failures
}

# For a figure that cannot be measured at all
proc stop {message} {
    fail $message
    close $::report
    exit 1
}

set odb_file [setting CLOCK_ODB]
set skew_bound [number CLOCK_PORT_SKEW_PS]
set insertion_clock [setting CLOCK_INSERTION_CLOCK]
set insertion_mean_bound [number CLOCK_INSERTION_MEAN_NS]
set insertion_spread_bound [number CLOCK_INSERTION_SPREAD_NS]
set utilization_low [number UTILIZATION_LOW]
set utilization_high [number UTILIZATION_HIGH]
if {![file isfile $odb_file]} {
    stop "$odb_file is missing"
}
say "Database: $odb_file"

read_db $odb_file
read_libraries
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "$odb_file holds no block"
}

# Utilization of the core by logic cells and macros, without fill, decap and antenna diodes
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set physical_only 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[regexp {^(CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
        incr physical_only
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
say ""
say [format "%-28s %12.0f um2 (%d physical-only cells left out)" "Standard cells" $cell_area $physical_only]
say [format "%-28s %12.0f um2" "Macros" $macro_area]
say [format "%-28s %12.0f um2 (%.2f x %.2f um)" "Core" $core_area \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
say [format "%-28s %12.3f (window %.2f to %.2f)" "Utilization" $utilization $utilization_low $utilization_high]
if {$utilization < $utilization_low || $utilization > $utilization_high} {
    fail [format "utilization %.3f lies outside %.2f to %.2f" $utilization $utilization_low $utilization_high]
}

# Timing with the built tree
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

# Parasitics from SPEF at both corners, or else estimated from the placement
set spef(slow) [expr {[info exists ::env(CLOCK_SPEF_SLOW)] ? $::env(CLOCK_SPEF_SLOW) : ""}]
set spef(fast) [expr {[info exists ::env(CLOCK_SPEF_FAST)] ? $::env(CLOCK_SPEF_FAST) : ""}]
say ""
if {$spef(slow) eq "" && $spef(fast) eq ""} {
    set_wire_parasitics
    estimate_parasitics -placement
    say "Parasitics: estimated from the placement"
} elseif {$spef(slow) eq "" || $spef(fast) eq ""} {
    stop "CLOCK_SPEF_SLOW and CLOCK_SPEF_FAST must be given together"
} else {
    foreach corner {slow fast} {
        if {![file isfile $spef($corner)]} {
            stop "$spef($corner) is missing"
        }
        read_spef -corner $corner $spef($corner)
        say "Parasitics: $corner corner from $spef($corner)"
    }
}
# The path iterators below find no arrivals until the timing has been updated
report_worst_slack -max

# Arrival of the rising edge at a clock pin, {clock {corner ns}}. The early and late arrivals
# differ by the derates, so the midpoint is taken, as the SDC does for its reference pin.
proc clock_arrivals {pin} {
    set times {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
                set edge [[sta::find_clock $clock] time rise]
                dict lappend times [list $clock $corner] [expr {[$path arrival] - $edge}]
            }
        }
        $paths finish
    }
    set found {}
    dict for {key values} $times {
        set middle [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
        dict set found {*}$key [sta::time_sta_ui $middle]
    }
    return $found
}

# Clock pins of registers and SRAMs
set arrivals {}
set clock_pin {}
set sinks {}
set unclocked {}
set spare_flops 0
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $pin]
    if {[tied_spare [sta::sta_to_db_inst $cell]]} {
        incr spare_flops
        continue
    }
    set kind registers
    if {[get_property $cell ref_name] in $kit(macros)} {
        set kind [get_property $pin lib_pin_name]
    } else {
        dict set clock_pin [get_full_name $cell] $name
    }
    set found [clock_arrivals $pin]
    if {![dict size $found]} {
        lappend unclocked $name
        continue
    }
    dict set arrivals $name $found
    dict for {clock corners} $found {
        dict lappend sinks [list $clock $kind] $name
    }
}
if {$spare_flops} {
    say "Spare flops with every input tied, no clock sinks: $spare_flops"
}
foreach name [lrange $unclocked 0 9] {
    fail "$name has no arrival of a rising clock edge"
}
if {[llength $unclocked] > 10} {
    fail "[expr {[llength $unclocked] - 10}] more clock pins have no arrival"
}

# Insertion delay per clock and sink kind
proc statistics {values} {
    set total [tcl::mathop::+ {*}$values]
    return [list [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] \
        [tcl::mathfunc::max {*}$values] [llength $values]]
}

say ""
say "Insertion delay, rising edge midway between early and late (ns)"
say [format "%-10s %-10s %-6s %7s %8s %8s %8s" clock sinks corner pins min mean max]
set mean {}
set spread {}
set clocks [lsort [lmap clock [all_clocks] {get_property $clock name}]]
foreach clock $clocks {
    if {![dict exists $sinks [list $clock registers]]} {
        stop "no register is clocked by $clock"
    }
    foreach kind {registers A_CLK B_CLK} {
        if {![dict exists $sinks [list $clock $kind]]} {
            continue
        }
        foreach corner {slow fast} {
            set values {}
            foreach name [dict get $sinks [list $clock $kind]] {
                if {[dict exists $arrivals $name $clock $corner]} {
                    lappend values [dict get $arrivals $name $clock $corner]
                }
            }
            if {![llength $values]} {
                stop "$kind of $clock have no arrival at the $corner corner"
            }
            lassign [statistics $values] least average most count
            if {$kind eq "registers"} {
                dict set mean $clock $corner $average
                dict set spread $clock $corner [expr {$most - $least}]
            }
            say [format "%-10s %-10s %-6s %7d %8.3f %8.3f %8.3f" $clock $kind $corner $count $least $average $most]
        }
    }
}

# Register insertion bars at the slow corner
if {![dict exists $mean $insertion_clock slow]} {
    stop "no register insertion of $insertion_clock at the slow corner"
}
set average [dict get $mean $insertion_clock slow]
set width [dict get $spread $insertion_clock slow]
say [format "%s registers at the slow corner: mean %.3f ns (bar %.2f), max minus min %.3f ns (bar %.2f)" \
    $insertion_clock $average $insertion_mean_bound $width $insertion_spread_bound]
if {$average > $insertion_mean_bound} {
    fail [format "mean register insertion of %s is %.3f ns, over %.2f ns" $insertion_clock $average $insertion_mean_bound]
}
if {$width > $insertion_spread_bound} {
    fail [format "register insertion of %s spreads over %.3f ns, more than %.2f ns" $insertion_clock $width $insertion_spread_bound]
}

# Port groups and the ports left out of them
set port_groups {
    sc_*        core_clk input
    map_*       core_clk input
    llr_*       core_clk output
    ahb_*       fab_clk  input
    {ahb_* irq} fab_clk  output
}
set left_out {scan_* test_mode core_rst_n fab_rst_n}

say ""
say [format "Port registers at the slow corner, offset from the mean register arrival (ps, bound %.0f)" $skew_bound]
say [format "%-12s %-6s %-9s %9s %8s %9s %9s  %s" ports dir clock registers "mean ns" earliest latest "farthest register"]
set grouped {}
foreach {patterns clock direction} $port_groups {
    set ports [get_ports -quiet -filter "direction == $direction" $patterns]
    if {![llength $ports]} {
        stop "no $direction port matches $patterns"
    }
    foreach port $ports {
        dict set grouped [get_full_name $port] 1
    }

    # First register behind each input, last register before each output
    if {$direction eq "input"} {
        set pins [get_fanout -from $ports -endpoints_only -flat]
    } else {
        set pins [get_fanin -to $ports -startpoints_only -flat]
    }
    set registers {}
    foreach pin $pins {
        if {[get_property $pin is_port]} {
            continue
        }
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $clock_pin $cell]} {
            dict set registers [dict get $clock_pin $cell] 1
        }
    }
    if {![dict size $registers]} {
        stop "no register found at the $direction ports $patterns"
    }

    set average [dict get $mean $clock slow]
    set offsets {}
    foreach name [dict keys $registers] {
        if {![dict exists $arrivals $name $clock slow]} {
            fail "$name at the ports $patterns is not clocked by $clock"
            continue
        }
        lappend offsets [list [expr {1000 * ([dict get $arrivals $name $clock slow] - $average)}] $name]
    }
    if {![llength $offsets]} {
        continue
    }
    set offsets [lsort -real -index 0 $offsets]
    set earliest [lindex $offsets 0 0]
    set latest [lindex $offsets end 0]
    set farthest [lindex $offsets [expr {abs($earliest) > abs($latest) ? 0 : "end"}] 1]
    say [format "%-12s %-6s %-9s %9d %8.3f %+9.0f %+9.0f  %s" $patterns $direction $clock [llength $offsets] \
        $average $earliest $latest $farthest]
    set beyond {}
    foreach entry $offsets {
        if {abs([lindex $entry 0]) > $skew_bound} {
            lappend beyond [list [expr {abs([lindex $entry 0])}] {*}$entry]
        }
    }
    set beyond [lsort -real -decreasing -index 0 $beyond]
    foreach entry [lrange $beyond 0 4] {
        lassign $entry distance offset name
        fail [format "%s at the ports %s is %+.0f ps from the mean arrival of %s" $name $patterns $offset $clock]
    }
    if {[llength $beyond] > 5} {
        fail "[expr {[llength $beyond] - 5}] more registers at the ports $patterns lie beyond $skew_bound ps"
    }
}

# Every other port must be a clock or one of those left out
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[dict exists $grouped $name] || $name in $clock_ports || [get_property $port direction] ni {input output inout}} {
        continue
    }
    set excluded 0
    foreach pattern $left_out {
        if {[string match $pattern $name]} {
            set excluded 1
        }
    }
    if {!$excluded} {
        fail "port $name belongs to no port group"
    }
}
say "Left out of the port groups: [join $left_out {, }] (scan and reset ports) and the clock ports [join $clock_ports {, }]"

say ""
if {$failures} {
    say "Clock check: FAIL, [expr {$failures == 1 ? "1 failure" : "$failures failures"}] in $odb_file"
    close $report
    exit 1
}
say "Clock check: PASS"
close $report
