# ECO 2, physical stage: OVERRUN is kept off while a burst reads its own symbol, on spare cells

set flow_dir [file dirname [info script]]
source [file join $flow_dir common.tcl]
source [file join $flow_dir eco1_splice.tcl]

# ECO 1's procedures (queries, cone simulation, spare clusters, routing and the checks) come from
# its own script, which stays as ECO 1 ran it. Only the proc commands are evaluated.
set script [open [file join $flow_dir eco1.tcl]]
set command ""
foreach line [split [read $script] "\n"] {
    append command $line "\n"
    if {[info complete $command]} {
        if {[regexp {^proc } $command]} {
            eval $command
        }
        set command ""
    }
}
close $script

set base $::env(ECO2_BASE)
set out $::env(ECO2_OUT)
set reports $out/reports
file mkdir $reports
set start [clock seconds]

read_db $base/final.odb
read_libraries
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::functions [dict create]

set placement_before [placement]
set start_def $out/eco2_start.def
write_def $start_def
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}
set inst_names [lmap inst [$block getInsts] {$inst getName}]
puts "ECO 2: start database $base/final.odb"

# The overrun register and the symbol bits
set overrun_flop [find_inst "u_symbuf.ev_overrun\$"]
set old_overrun [pin_net $overrun_flop D]
puts "ECO 2: [$overrun_flop getName] ([[$overrun_flop getMaster] getName]) <- [$old_overrun getName]\
      from [[[driver $old_overrun] getInst] getName]"
set symbol_flops {}
foreach bit {2 3} {
    foreach register {write_symbol burst_symbol} {
        set flop [find_inst "u_symbuf.$register\[$bit\]\$"]
        set symbol($register,$bit) [pin_net $flop Q]
        lappend symbol_flops $flop
        puts "ECO 2: $register\[$bit\] on [$symbol($register,$bit) getName] from [$flop getName]"
    }
}

# Timing at the start, through ECO 1's timing session on the overrun register's D input
set bits {overrun}
set flop_name(overrun) [$overrun_flop getName]
set start_timing [endpoint_timing $base/final.odb $out/eco2_start]
foreach corner {slow fast} {
    read_spef -corner $corner $out/eco2_start_$corner.spef
}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
puts "ECO 2: start database timed on extracted parasitics at [elapsed]"

# Spare clusters, by name and master
set spare_masters {
    nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv2 sg13g2_inv_2 a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1
    mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1 buf4 sg13g2_buf_4 flop sg13g2_sdfrbp_1 diode sg13g2_antennanp
    tie {sg13g2_tielo sg13g2_tiehi}
}
set clusters [dict create]
foreach name [lsearch -all -inline -glob $inst_names spare_*] {
    if {![regexp {^spare_([0-9]+)_([a-z0-9]+)_([0-9]+)$} $name -> cluster kind index]} {
        continue
    }
    set inst [$block findInst $name]
    if {![dict exists $spare_masters $kind] || [[$inst getMaster] getName] ni [dict get $spare_masters $kind]} {
        error "ECO 2: spare $name is a [[$inst getMaster] getName]"
    }
    dict lappend clusters $cluster $inst
}
if {![dict size $clusters]} {
    error "ECO 2: the database has no spare cells"
}

# Metal2 of the routed nets, binned by 20 um, for the free-output test of ECO 1's output_free
set bin [expr {20 * $dbu}]
set metal2 [[$block getTech] findLayer Metal2]
set metal2_bins [dict create]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia]} {
                if {[$shape getTechLayer] eq $metal2} {
                    add_metal2 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                }
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] eq $metal2} {
                    add_metal2 [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
                }
            }
        }
    }
}

# One cluster holds the whole change
set near [concat $symbol_flops [list $overrun_flop [[driver $old_overrun] getInst]]]
set cluster [nearest_cluster "the overrun register" $near {xor2 1 mux2 1 inv2 2 o21ai 1}]
puts "ECO 2: logic in cluster $cluster"

# The edit. The new D input is old AND (write_symbol[3:2] != burst_symbol[3:2]): bit 2 by the
# xor2, bit 3 by a mux2 that selects write_symbol[3] or its inverse by burst_symbol[3], and the
# AND with the old input by an o21ai and an inverter.
set used {}
set lifted {}
set differ(2) [gate $cluster xor2 [list A $symbol(write_symbol,2) B $symbol(burst_symbol,2)] eco2_differ_2]
set write_n(3) [gate $cluster inv2 [list A $symbol(write_symbol,3)] eco2_write_n_3]
set differ(3) [gate $cluster mux2 [list A0 $symbol(write_symbol,3) A1 $write_n(3) S $symbol(burst_symbol,3)] eco2_differ_3]
set overrun_n [gate $cluster o21ai [list A1 $differ(2) A2 $differ(3) B1 $old_overrun] eco2_overrun_n]
set new_overrun [gate $cluster inv2 [list A $overrun_n] eco2_overrun]
set iterm [$overrun_flop findITerm D]
$iterm disconnect
$iterm connect $new_overrun
foreach inst $used {
    $inst setDoNotTouch 1
}
foreach inst $used {
    puts "ECO 2: spare [$inst getName] ([[$inst getMaster] getName]):\
          [join [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial] ? [continue] : "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"}}] { }]"
}
puts "ECO 2: [llength $used] spare cells used, [llength $lifted] ties lifted"

# Function on the netlist over 4,096 random states: the new input against old AND the bits' difference
set rows 4096
set full [expr {(1 << $rows) - 1}]
set values [dict create]
set intended [expr {[simulate $old_overrun] & (([simulate $symbol(write_symbol,2)] ^ [simulate $symbol(burst_symbol,2)])
                                                | ([simulate $symbol(write_symbol,3)] ^ [simulate $symbol(burst_symbol,3)]))}]
if {[simulate $new_overrun] != $intended} {
    error "ECO 2: [$new_overrun getName] is not the intended overrun input"
}
if {$intended == 0 || $intended == [simulate $old_overrun]} {
    error "ECO 2: the function check drew no state that tells the new input from the old"
}
puts "ECO 2: function checked on the netlist over $rows random states"

# Nets whose pins changed, with what changed
set changed [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    set pins [net_pins $net]
    set before [expr {[dict exists $pins_before $name] ? [dict get $pins_before $name] : {}}]
    if {$pins eq $before} {
        continue
    }
    set added [lmap pin $pins {expr {$pin in $before ? [continue] : $pin}}]
    set removed [lmap pin $before {expr {$pin in $pins ? [continue] : $pin}}]
    set reason [expr {[dict exists $pins_before $name] ? "" : "new net; "}]
    append reason [join [concat [lmap pin $added {string cat + $pin}] [lmap pin $removed {string cat - $pin}]] " "]
    dict set changed $name $reason
}

# The changed nets lose their wires, then are routed among the held ones and spliced back
set old_layers {}
set old_vias {}
set route_nets {}
set old_length [dict create]
dict for {name reason} $changed {
    set net [$block findNet $name]
    keep_old_wire $net
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        lappend route_nets $name
    }
}
puts "ECO 2: [dict size $changed] nets changed pins, [llength $route_nets] of them to route at [elapsed]"

# A first session finds the held nets that the new wires cannot pass. On ECO 1's database the
# o21ai's output lay under another net's Metal2, and write_symbol[2]'s new branch met a
# neighbour's at Metal2 spacing. Each net named in a marker beside a routed one is released once,
# and routed again with the change.
if {![route_session $route_nets probe]} {
    set released {}
    set report [open $reports/eco1_drt_violations.rpt]
    foreach {line sources} [regexp -all -line -inline {^\s*srcs:(.*)$} [read $report]] {
        set nets [lmap source [regexp -all -inline {net:\S+} $sources] {string range $source 4 end}]
        foreach name $nets {
            if {$name ni $route_nets} {
                lappend released $name
                dict set changed $name "routed again: a marker against [join [lmap other $nets {expr {$other eq $name ? [continue] : $other}}] {, }]"
            }
        }
    }
    close $report
    set released [lsort -unique $released]
    if {![llength $released]} {
        error "ECO 2: the router left markers between the change's own nets, see $reports/eco1_drt_violations.rpt"
    }
    puts "ECO 2: markers against held nets: $released; they are routed with the change"
    foreach name $released {
        keep_old_wire [$block findNet $name]
    }
    lappend route_nets {*}$released
}
set route_nets [route_and_splice $route_nets route]

set antenna_result "no net over the ratio"
set violating [antenna_nets $route_nets]
if {[llength $violating]} {
    error "ECO 2: over the antenna ratio after routing: $violating"
}
puts "ECO 2: antennas: $antenna_result"

# Checks: no cell added, removed or moved, and every net but the rerouted ones wired as before
set placement_after [placement]
set moved [moved_instances $placement_before $placement_after]
if {[llength $moved]} {
    error "ECO 2: [llength $moved] instances added, removed or moved: [lrange $moved 0 9]"
}
puts "ECO 2: placement check: [dict size $placement_after] instances, names, masters, places and orientations as at the start"

set new_layers {}
set new_vias {}
set rerouted {}
dict for {name reason} $changed {
    set net [$block findNet $name]
    set length [expr {[dict exists $old_length $name] ? [format "%.1f um" [dict get $old_length $name]] : "none"}]
    if {[$net getWire] eq "NULL"} {
        lappend rerouted [format "%-24s %s; wire %s, now none (one pin left)" $name $reason $length]
        continue
    }
    lassign [wire_use [$net getWire]] layers vias new_length
    lappend new_layers {*}$layers
    lappend new_vias {*}$vias
    lappend rerouted [format "%-24s %s; wire %s, now %.1f um on %s" $name $reason $length $new_length [join $layers ,]]
}
set change_layers [lsort -unique [concat $old_layers $new_layers]]
set change_vias [lsort -unique [concat $old_vias $new_vias]]
foreach line $rerouted {
    puts "ECO 2:   $line"
}
foreach name $change_vias {
    set via [[$block getTech] findVia $name]
    if {$via eq "NULL"} {
        set via [$block findVia $name]
    }
    foreach box [$via getBoxes] {
        lappend change_layers [[$box getTechLayer] getName]
    }
}
set change_layers [lsort -unique $change_layers]
set all_layers [lmap layer [[$block getTech] getLayers] {expr {[$layer getType] in {ROUTING CUT} ? [$layer getName] : [continue]}}]
set untouched [lmap layer $all_layers {expr {$layer in $change_layers ? [continue] : $layer}}]
puts "ECO 2: layers with wires or cuts of the change: [join $change_layers {, }]; untouched: [join $untouched {, }]"

set final_def $out/eco2_final.def
write_def $final_def
lassign [unchanged_wiring $start_def $final_def $changed] compared differ_nets
if {[llength $differ_nets]} {
    error "ECO 2: [llength $differ_nets] nets outside the change are wired differently: [lrange $differ_nets 0 9]"
}
set wiring_result "$compared unchanged nets compared in the DEF, all wired as at the start; components, pins, special nets and vias identical"
puts "ECO 2: wiring check: $wiring_result"

set extract_odb $out/eco2_extract.odb
write_db $extract_odb
set end_timing [endpoint_timing $extract_odb $out/eco2]
file delete $extract_odb {*}[glob -nocomplain $out/eco2_start_*.spef]
set endpoint_table {}
foreach key {overrun block_slow block_fast} {
    lassign [dict get $start_timing $key] setup_before hold_before
    lassign [dict get $end_timing $key] setup_after hold_after
    set what [expr {[string match block_* $key] ? "whole block, func, [string range $key 6 end]" : "[string map {\\ {}} $flop_name($key)]/D"}]
    lappend endpoint_table [format "%-34s setup %+7.3f -> %+7.3f ns, hold %+7.3f -> %+7.3f ns" $what \
        $setup_before $setup_after $hold_before $hold_after]
    if {$setup_after < 0 || $hold_after < 0} {
        puts "Warning: ECO 2: $what fails timing after the change: setup $setup_after ns, hold $hold_after ns"
    }
}
foreach line $endpoint_table {
    puts "ECO 2: before -> after: $line"
}

# Report
set report [open $reports/eco2.txt w]
puts $report "ECO 2 on $base/final.odb: u_symbuf.ev_overrun loads old AND (write_symbol\[3:2\] != burst_symbol\[3:2\])"
puts $report "\nCells used ([llength $used], cluster $cluster)"
foreach inst $used {
    puts $report "  [$inst getName] ([[$inst getMaster] getName]):\
        [join [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial] ? [continue] : "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"}}] { }]"
}
puts $report "\nTies lifted ([llength $lifted])"
foreach line $lifted {
    puts $report "  $line"
}
puts $report "\nNets rerouted ([llength $rerouted])"
foreach line $rerouted {
    puts $report "  $line"
}
puts $report "\nLayers of the change: [join $change_layers {, }]"
puts $report "Vias of the change: [join $change_vias {, }]"
puts $report "New wiring: layers [join [lsort -unique $new_layers] {, }]; vias [join [lsort -unique $new_vias] {, }]"
puts $report "\nOverrun register and whole block, before -> after"
foreach line $endpoint_table {
    puts $report "  $line"
}
puts $report "\nAntennas: $antenna_result"
puts $report "Placement: [dict size $placement_after] instances, none added, removed or moved"
puts $report "Wiring: $wiring_result"
puts $report "Function: the overrun input is the old one AND the difference of the symbol bits, over $rows random states"
close $report

set used_file [open $reports/eco2_spares_used.txt w]
puts $used_file [join [lmap inst $used {$inst getName}] "\n"]
close $used_file

# Views as the finish stage writes them, the database last
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
            lappend physical_only [$master getName]
        }
    }
}
file rename -force $final_def $out/final.def
write_verilog -remove_cells $physical_only $out/final.v
write_sdc -no_timestamp $out/final.sdc
write_db $out/final.odb
file delete $start_def
puts "ECO 2: done at [elapsed]"
