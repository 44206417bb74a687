# ECO 1, physical stage: STATE bits 4:2 read the pending map count, built from spare cells

set flow_dir [file dirname [info script]]
source [file join $flow_dir common.tcl]
source [file join $flow_dir eco1_splice.tcl]

set base $::env(ECO1_BASE)
set out $::env(ECO1_OUT)
set reports $out/reports
file mkdir $reports
set start [clock seconds]

proc elapsed {} {
    set seconds [expr {[clock seconds] - $::start}]
    format "%d:%02d" [expr {$seconds / 60}] [expr {$seconds % 60}]
}

read_db $base/final.odb
read_libraries
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Placement and connections at the start
proc placement {} {
    set found [dict create]
    foreach inst [$::block getInsts] {
        lassign [$inst getLocation] x y
        dict set found [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $found
}

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

set placement_before [placement]
set start_def $out/eco1_start.def
write_def $start_def
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}
set inst_names [lmap inst [$block getInsts] {$inst getName}]

# Queries: each must find exactly one object
proc one {what found} {
    if {[llength $found] != 1} {
        error "ECO 1: $what: [llength $found] found, exactly one expected ([lrange $found 0 4])"
    }
    return [lindex $found 0]
}

# By the name's start as the RTL gives it (u_cdc.rdata[2]$): the database escapes the brackets
proc find_inst {prefix} {
    set stored [string map {[ \\[ ] \\]} $prefix]
    set pattern [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $stored]*
    set name [one "instance $prefix*" [lsearch -all -inline -glob $::inst_names $pattern]]
    return [$::block findInst $name]
}

proc output_iterms {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}
}

proc output_iterms_of {inst} {
    lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}
}

proc driver {net} {
    one "driver of [$net getName]" [output_iterms $net]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "ECO 1: [$inst getName]/$pin is not connected"
    }
    return $net
}

# Liberty functions, by master and output pin; an output whose function names anything but the
# cell's inputs (a register's IQ, a clock gate's int_GATE) ends a cone
set ::functions [dict create]
proc cell_function {master pin} {
    set key $master/$pin
    if {![dict exists $::functions $key]} {
        set port [lindex [get_lib_pins -quiet */$master/$pin] 0]
        set function [expr {$port eq "" ? "" : [$port function]}]
        set inputs [lmap port [get_lib_pins -quiet */$master/*] {
            expr {[get_property $port direction] eq "input" ? [get_name $port] : [continue]}
        }]
        foreach name [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function] {
            if {$name ni $inputs} {
                set function ""
            }
        }
        dict set ::functions $key $function
    }
    dict get $::functions $key
}

# Cone simulation. A value is a bit vector held in one integer, bit j standing for row j. Leaves
# are set by the caller; every other leaf (a register, a macro, a port) gets random bits.
proc simulate {net} {
    global values rows full
    set name [$net getName]
    if {[dict exists $values $name]} {
        return [dict get $values $name]
    }
    set drivers [output_iterms $net]
    set function ""
    if {[llength $drivers] == 1} {
        set iterm [lindex $drivers 0]
        set inst [$iterm getInst]
        set function [cell_function [[$inst getMaster] getName] [[$iterm getMTerm] getName]]
    }
    if {$function eq "0"} {
        set value 0
    } elseif {$function eq "1"} {
        set value $full
    } elseif {$function eq ""} {
        set value [random_bits $rows]
    } else {
        array set pin_value {}
        foreach name [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]] {
            set pin_value($name) [simulate [pin_net $inst $name]]
        }
        set expression [string map {! ~ * & + |} $function]
        regsub -all {[A-Za-z_][A-Za-z0-9_]*} $expression {$pin_value(&)} expression
        set value [expr "($expression) & \$full"]
    }
    dict set values [$net getName] $value
    return $value
}

proc random_bits {count} {
    set value 0
    for {set bit 0} {$bit < $count} {incr bit 30} {
        set value [expr {($value << 30) | int(rand() * 0x40000000)}]
    }
    expr {$value & $::full}
}

# Register bits and the read path into them
set bits {2 3 4}
# Word address of STATE (REG_STATE, byte offset 0x060)
set state_word 0x018
puts "ECO 1: start database $base/final.odb"
foreach bit $bits {
    set flop [find_inst "u_cdc.rdata\[$bit\]\$"]
    set hold [[driver [pin_net $flop D]] getInst]
    set hold_master [[$hold getMaster] getName]
    if {[cell_function $hold_master Y] ne "!((A1*A2)+B1)"} {
        error "ECO 1: the D input of [$flop getName] comes from $hold_master, not an a21oi hold gate"
    }
    # A1 is the register's own output inverted, A2 the inverted load enable
    set feedback [[driver [pin_net $hold A1]] getInst]
    if {[pin_net $feedback A] ne [pin_net $flop Q]} {
        error "ECO 1: [$hold getName]/A1 does not come from the inverted output of [$flop getName]"
    }
    set read($bit) [pin_net $hold B1]
    set hold_gate($bit) $hold
    set flop_name($bit) [$flop getName]
    set enable_n($bit) [pin_net $hold A2]
    puts "ECO 1: bit $bit: [$flop getName] ([[$flop getMaster] getName]) <- [$hold getName] ($hold_master);\
          read data [$read($bit) getName] from [[[driver $read($bit)] getInst] getName], load enable inverted on [$enable_n($bit) getName]"
}

foreach count {0 1 2} bit $bits {
    set flop [find_inst "u_maptab.pending\[$count\]\$"]
    set pending($bit) [pin_net $flop Q]
    set pending_flop($bit) $flop
    puts "ECO 1: bit $bit takes [$flop getName] ([$pending($bit) getName])"
}

# Timing on extracted parasitics, at the slow corner for setup and the fast one for hold. Each
# database is extracted in a session of its own, as in the ECO stage, which also times the
# register's D inputs; the start database so gives the slack before the change.
proc endpoint_timing {odb stem} {
    global flow_dir out bits flop_name
    set script [open $stem.tcl w]
    puts $script "source [file normalize [file join $flow_dir common.tcl]]"
    puts $script "source [file normalize [file join $flow_dir extract.tcl]]"
    puts $script "read_db [file normalize $odb]"
    puts $script "write_corner_spefs [file normalize $stem]"
    puts $script "read_libraries"
    puts $script "foreach corner {slow fast} { read_spef -corner \$corner [file normalize $stem]_\$corner.spef }"
    puts $script "set ::clock_tree_built 1"
    puts $script "read_constraints func"
    puts $script "set_propagated_clock \[all_clocks\]"
    foreach bit $bits {
        set pin [list $flop_name($bit)/D]
        puts $script "puts \"ECO 1 timing: $bit \[format %.3f \[get_property \[lindex \[find_timing_paths -path_delay max -scenes slow -to $pin\] 0\] slack\]\] \[format %.3f \[get_property \[lindex \[find_timing_paths -path_delay min -scenes fast -to $pin\] 0\] slack\]\]\""
    }
    foreach corner {slow fast} {
        puts $script "puts \"ECO 1 timing: block_$corner \[format %.3f \[sta::time_sta_ui \[sta::worst_slack_scene \[sta::find_scene $corner\] max\]\]\] \[format %.3f \[sta::time_sta_ui \[sta::worst_slack_scene \[sta::find_scene $corner\] min\]\]\]\""
    }
    close $script
    if {[catch {exec [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}] -no_init -no_splash -exit \
                     -threads $::env(NUM_THREADS) $stem.tcl > $out/logs/[file tail $stem]_timing.log 2>@1}]} {
        error "ECO 1: extraction and timing failed, see $out/logs/[file tail $stem]_timing.log"
    }
    set log [open $out/logs/[file tail $stem]_timing.log]
    set found [dict create]
    foreach {line key setup hold} [regexp -all -line -inline {^ECO 1 timing: (\S+) (\S+) (\S+)$} [read $log]] {
        dict set found $key [list $setup $hold]
    }
    close $log
    file delete $stem.tcl
    if {[dict size $found] != [llength $bits] + 2} {
        error "ECO 1: the timing session gave [dict size $found] figures, see $out/logs/[file tail $stem]_timing.log"
    }
    return $found
}

# The start database's timing, for the choice of decode nets below and for the report
set start_timing [endpoint_timing $base/final.odb $out/eco1_start]
foreach corner {slow fast} {
    read_spef -corner $corner $out/eco1_start_$corner.spef
}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
puts "ECO 1: start database timed on extracted parasitics at [elapsed]"

set address_nets {}
for {set index 0} {$index < 10} {incr index} {
    lappend address_nets [pin_net [find_inst "u_cdc.address\[$index\]\$"] Q]
}
puts "ECO 1: address register outputs [lmap net $address_nets {$net getName}]"

# Every address over 16 random states of the rest of the design, then STATE alone over 1024 more:
# the load enable depends on three registers, so few of the first rows load at STATE. Row j < 16384
# holds word address j % 1024.
set copies 16
set rows [expr {1024 * ($copies + 1)}]
set full [expr {(1 << $rows) - 1}]
set word_full [expr {(1 << 1024) - 1}]
set address_values {}
for {set index 0} {$index < 10} {incr index} {
    set word 0
    for {set address 0} {$address < 1024} {incr address} {
        if {$address >> $index & 1} {
            set word [expr {$word | (1 << $address)}]
        }
    }
    set value [expr {$state_word >> $index & 1 ? $word_full : 0}]
    for {set copy 0} {$copy < $copies} {incr copy} {
        set value [expr {$value << 1024 | $word}]
    }
    lappend address_values $value
}
set state_rows [expr {$word_full << (1024 * $copies)}]
for {set row $state_word} {$row < 1024 * $copies} {incr row 1024} {
    set state_rows [expr {$state_rows | (1 << $row)}]
}

proc address_leaves {} {
    set leaves [dict create]
    foreach net $::address_nets value $::address_values {
        dict set leaves [$net getName] $value
    }
    return $leaves
}

# The hold gates' read input must be the inverted read data gated by the load: 0 whenever the
# enable is off, and the load itself at STATE, where bits 4:2 read 0 today
expr {srand(1)}
set values [address_leaves]
foreach bit $bits {
    set load($bit) [expr {~[simulate $enable_n($bit)] & $full}]
    set old($bit) [simulate $read($bit)]
    if {$old($bit) & ~$load($bit)} {
        error "ECO 1: [$read($bit) getName] is not 0 while the load enable is off"
    }
    if {($old($bit) ^ $load($bit)) & $state_rows} {
        error "ECO 1: [$read($bit) getName] at STATE is not the load enable: bit $bit does not read 0 there"
    }
}
puts "ECO 1: read inputs checked on the netlist: the load gates them, and STATE reads 0 on bits 4:2"
set old_values $values

# Address decode: every net that depends on the address registers alone, as a 1024-bit table
set tables [dict create]
foreach net $address_nets value $address_values {
    dict set tables [$net getName] [expr {$value & $word_full}]
}
proc decode_value {inst pin} {
    set function [cell_function [[$inst getMaster] getName] $pin]
    if {$function in {"" 0 1}} {
        return ""
    }
    array set pin_value {}
    foreach name [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]] {
        set net [pin_net $inst $name]
        set input_function ""
        set drivers [output_iterms $net]
        if {[llength $drivers] == 1} {
            set iterm [lindex $drivers 0]
            set input_function [cell_function [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
        }
        if {[dict exists $::tables [$net getName]]} {
            set pin_value($name) [dict get $::tables [$net getName]]
        } elseif {$input_function in {0 1}} {
            set pin_value($name) [expr {$input_function ? $::word_full : 0}]
        } else {
            return ""
        }
    }
    set expression [string map {! ~ * & + |} $function]
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $expression {$pin_value(&)} expression
    expr "($expression) & \$::word_full"
}
set queue $address_nets
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach sink [$net getITerms] {
        if {[$sink isOutputSignal]} {
            continue
        }
        foreach iterm [output_iterms_of [$sink getInst]] {
            set output [$iterm getNet]
            if {$output eq "NULL" || [dict exists $tables [$output getName]]} {
                continue
            }
            set value [decode_value [$iterm getInst] [[$iterm getMTerm] getName]]
            if {$value ne ""} {
                dict set tables [$output getName] $value
                lappend queue $output
            }
        }
    }
}
set functions_by_table [dict create]
dict for {name table} $tables {
    dict lappend functions_by_table $table $name
}
puts "ECO 1: [dict size $tables] nets depend on the address registers alone, [dict size $functions_by_table] functions"

# STATE select, both polarities, from the fewest 2-input spare gates over those nets. One gate
# level is tried over every pair, and a second level for each target: an xor2 by lookup, a nor2
# (to S) or a nand2 (to its inverse) by trial.
set state [expr {1 << $state_word}]
set state_n [expr {$word_full ^ $state}]
set existing [dict keys $functions_by_table]
set level1 [dict create]
for {set i 0} {$i < [llength $existing]} {incr i} {
    set a [lindex $existing $i]
    for {set j [expr {$i + 1}]} {$j < [llength $existing]} {incr j} {
        set b [lindex $existing $j]
        foreach kind {nand2 nor2 xor2} value [list [expr {~($a & $b) & $word_full}] \
                                                 [expr {~($a | $b) & $word_full}] [expr {$a ^ $b}]] {
            if {![dict exists $functions_by_table $value] && ![dict exists $level1 $value]} {
                dict set level1 $value [list $kind $a $b]
            }
        }
    }
}

# Recipes: a list of gates {kind input input output}, inputs and outputs being tables
proc recipes {target} {
    global functions_by_table level1 existing state word_full
    set found {}
    if {[dict exists $functions_by_table $target]} {
        lappend found {}
    }
    if {[dict exists $level1 $target]} {
        lappend found [list [concat [dict get $level1 $target] $target]]
    }
    set contains [expr {($target & $state) != 0}]
    foreach {first gate} [concat [dict get $level1] [join [lmap table $existing {list $table {}}]]] {
        set prefix [expr {$gate eq "" ? {} : [list [concat $gate $first]]}]
        if {[dict exists $functions_by_table [expr {$first ^ $target}]]} {
            lappend found [concat $prefix [list [list xor2 $first [expr {$first ^ $target}] $target]]]
        }
        if {$gate eq ""} {
            continue
        }
        if {$contains && !($first & $state)} {
            foreach other $existing {
                if {!($other & $state) && (($first | $other) ^ $word_full) == $target} {
                    lappend found [concat $prefix [list [list nor2 $first $other $target]]]
                }
            }
        }
        if {!$contains && ($first & $state)} {
            foreach other $existing {
                if {($other & $state) && (~($first & $other) & $word_full) == $target} {
                    lappend found [concat $prefix [list [list nand2 $first $other $target]]]
                }
            }
        }
    }
    return $found
}

# Gates left for the select in the logic cluster, after the bits' own gates
set select_budget {nand2 2 nor2 1 xor2 1}
set best {}
foreach positive [recipes $state] {
    foreach negative [recipes $state_n] {
        set gates [lsort -unique [concat $positive $negative]]
        set kinds [dict create]
        foreach gate $gates {
            dict incr kinds [lindex $gate 0]
        }
        set fits 1
        dict for {kind count} $kinds {
            if {![dict exists $select_budget $kind] || $count > [dict get $select_budget $kind]} {
                set fits 0
            }
        }
        if {$fits && ($best eq "" || [llength $gates] < [llength $best])} {
            set best $gates
        }
    }
}
if {$best eq ""} {
    error "ECO 1: no STATE select of at most two gate levels fits the spare gates"
}

proc addresses {table} {
    set found {}
    for {set address 0} {$address < 1024 && [llength $found] < 6} {incr address} {
        if {$table >> $address & 1} {
            lappend found [format 0x%03x $address]
        }
    }
    return $found
}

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
        error "ECO 1: spare $name is a [[$inst getMaster] getName]"
    }
    dict lappend clusters $cluster $inst
}
if {![dict size $clusters]} {
    error "ECO 1: the database has no spare cells"
}

proc centre {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [$inst getLocation] at_x at_y
        set x [expr {$x + $at_x}]
        set y [expr {$y + $at_y}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# An open output of a spare has no wire to keep its pin reachable, and the routed design may cover
# it with Metal2 of other nets, as it did on two spares of a first try on release 1.2: the router
# then left shorts at the pin. A spare is taken only if each of its outputs has a place for a Via1
# whose Metal2 pad keeps the spacing to every other net's Metal2. The shapes are binned by 20 um.
set bin [expr {20 * $dbu}]
set metal2 [[$block getTech] findLayer Metal2]
set metal2_bins [dict create]
proc add_metal2 {x0 y0 x1 y1} {
    global bin metal2_bins
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
        for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
            dict lappend metal2_bins "$i $j" [list $x0 $y0 $x1 $y1]
        }
    }
}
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

proc metal2_free {x0 y0 x1 y1} {
    global bin metal2_bins
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
        for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
            if {![dict exists $metal2_bins "$i $j"]} {
                continue
            }
            foreach box [dict get $metal2_bins "$i $j"] {
                lassign $box a b c d
                if {$a < $x1 && $c > $x0 && $b < $y1 && $d > $y0} {
                    return 0
                }
            }
        }
    }
    return 1
}

# Via1 centres on the pin's Metal1 where a pad of 0.21 x 0.29 um fits, either way round, tried
# every 0.05 um; the Metal2 pad (0.20 x 0.29 um) and 0.21 um of spacing around it must be clear
proc output_free {inst} {
    lassign [$inst getLocation] left bottom
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    foreach iterm [output_iterms_of $inst] {
        set free 0
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
                if {$orient in {MX R180}} {
                    lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
                }
                if {$orient in {MY R180}} {
                    lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
                }
                foreach {half_x half_y} {105 145 145 105} {
                    for {set x [expr {$x0 + $half_x}]} {!$free && $x <= $x1 - $half_x} {incr x 50} {
                        for {set y [expr {$y0 + $half_y}]} {!$free && $y <= $y1 - $half_y} {incr y 50} {
                            set at_x [expr {$left + $x}]
                            set at_y [expr {$bottom + $y}]
                            set free [metal2_free [expr {$at_x - 310}] [expr {$at_y - 355}] [expr {$at_x + 310}] [expr {$at_y + 355}]]
                        }
                    }
                }
            }
        }
        if {!$free} {
            return 0
        }
    }
    return 1
}

# The nearest cluster, by the summed distance to some cells, that holds the spares needed
# ({kind count ...}) with free outputs; the clusters passed over are printed
proc nearest_cluster {what insts {needed {}}} {
    global clusters dbu
    set scores {}
    dict for {cluster cells} $clusters {
        lassign [centre $cells] x y
        set distance 0.0
        foreach inst $insts {
            lassign [$inst getLocation] at_x at_y
            set distance [expr {$distance + abs($x - $at_x) + abs($y - $at_y)}]
        }
        lappend scores [list [expr {$distance / [llength $insts] / $dbu}] $cluster]
    }
    set shown {}
    foreach score [lsort -real -index 0 $scores] {
        lassign $score distance cluster
        set short {}
        foreach {kind count} $needed {
            set free [llength [lmap inst [dict get $clusters $cluster] {
                expr {[string match spare_${cluster}_${kind}_* [$inst getName]] && [output_free $inst] ? $inst : [continue]}
            }]]
            if {$free < $count} {
                lappend short $kind
            }
        }
        lappend shown [format "%s (%.0f um%s)" $cluster $distance [expr {[llength $short] ? ", covered: $short" : ""}]]
        if {![llength $short]} {
            puts "ECO 1: nearest cluster to $what: [join $shown {, }]"
            return $cluster
        }
    }
    error "ECO 1: no cluster has the spares for $what: [join $shown {, }]"
}

set read_side {}
foreach bit $bits {
    lappend read_side $hold_gate($bit) [[driver $read($bit)] getInst]
}
set logic_needed {inv2 2 a21oi 1 o21ai 1 nor2 1 mux2 1}
foreach gate $best {
    set kind [lindex $gate 0]
    set position [lsearch -exact $logic_needed $kind]
    if {$position >= 0 && $position % 2 == 0} {
        lset logic_needed $position+1 [expr {[lindex $logic_needed $position+1] + 1}]
    } else {
        lappend logic_needed $kind 1
    }
}
set logic_cluster [nearest_cluster "the read path" $read_side $logic_needed]
set count_cluster [nearest_cluster "the pending count" [lmap bit $bits {set pending_flop($bit)}] {buf4 1 inv2 2}]
if {$logic_cluster eq $count_cluster} {
    error "ECO 1: one cluster ($logic_cluster) is nearest to both ends"
}
puts "ECO 1: logic in cluster $logic_cluster, count drivers in cluster $count_cluster"

# Spare cells are taken in name order; each must still have every input on its cluster's ties.
# The database refuses connections to a dont_touch instance, so a spare in use loses it until its
# pins are connected; the spare report wants it back on every spare gate, used or not.
proc take {cluster kind} {
    global clusters taken
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $clusters $cluster]] {
        set name [$inst getName]
        if {![string match spare_${cluster}_${kind}_* $name] || [info exists taken($name)] || ![output_free $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_${cluster}_tie_*_net [$net getName]])} {
                error "ECO 1: spare $name/[[$iterm getMTerm] getName] is not on a tie of its cluster"
            }
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                error "ECO 1: spare $name drives [$net getName]"
            }
        }
        set taken($name) 1
        $inst setDoNotTouch 0
        return $inst
    }
    error "ECO 1: cluster $cluster has no free $kind"
}

# Connections. A spare input leaves its tie net and goes to the given net; an output gets a new net.
set lifted {}
proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    if {$tie ne "NULL"} {
        lappend ::lifted "[$inst getName]/$pin from [$tie getName]"
        touch $tie {$iterm disconnect}
    }
    touch $net {$iterm connect $net}
}

# The spare ties are dont_touch nets: such a net is opened for one edit and closed again
proc touch {net script} {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    uplevel 1 $script
    $net setDoNotTouch $kept
}

proc drive {inst pin name} {
    set net [odb::dbNet_create $::block $name]
    [$inst findITerm $pin] connect $net
    return $net
}

# Nets of the select. A branch to the logic cluster loads the copy's driver, and on release 1.2 a
# nor3_1 with one load, on the fabric read path, lost 1.1 ns to its 320 um branch. Each copy of a
# function is judged by its setup slack at the start less its driver's resistance times the
# branch's wire and pin capacitance. A copy that gains a pin is also routed again whole among
# fixed neighbours, and a buf_2 copy with six loads left a marker there, so of the copies that
# keep 1 ns of that slack the one with the fewest pins is taken.
lassign [centre [dict get $clusters $logic_cluster]] logic_x logic_y
set wire_capacitance [lindex [lsearch -inline -index 0 $kit(layer_rc) Metal3] 2]
set tap_margin 1.0
proc nearest_net {table} {
    global block dbu logic_x logic_y wire_capacitance chosen_nets tap_margin
    if {[dict exists $chosen_nets $table]} {
        return [dict get $chosen_nets $table]
    }
    set copies {}
    foreach name [dict get $::functions_by_table $table] {
        set net [$block findNet $name]
        set distance 1e30
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {min($distance, (abs($x - $logic_x) + abs($y - $logic_y)) / double($dbu))}]
        }
        set iterm [driver $net]
        set port [lindex [get_lib_pins -quiet */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]] 0]
        set resistance [expr {$port eq "" ? 0.0 : [get_property $port drive_resistance]}]
        set added [expr {$resistance * ($distance * $wire_capacitance + 0.005)}]
        set path [lindex [find_timing_paths -path_delay max -scenes slow -through [get_nets $name] -group_path_count 1] 0]
        set slack [expr {$path eq "" ? 10.0 : [get_property $path slack]}]
        set pins [llength [$net getITerms]]
        # Copies that keep the margin sort by pins, the others after them by what they keep
        set rank [expr {$slack - $added >= $tap_margin ? $pins : 1000 - ($slack - $added)}]
        lappend copies [list $rank $net $slack $added $distance $pins [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]]
    }
    set copies [lsort -real -index 0 $copies]
    foreach copy $copies {
        lassign $copy rank net slack added distance pins driver master
        puts [format "ECO 1: decode candidate %s from %s (%s): %d pins, %.0f um from the cluster, slack %+.3f ns less %.3f ns for the branch%s" \
            [$net getName] $driver $master $pins $distance $slack $added [expr {$copy eq [lindex $copies 0] ? ", taken" : ""}]]
    }
    set net [lindex $copies 0 1]
    dict set chosen_nets $table $net
    return $net
}
set chosen_nets [dict create]

# The edit
set used {}
proc gate {cluster kind inputs output} {
    set inst [take $cluster $kind]
    lappend ::used $inst
    foreach {pin net} $inputs {
        connect $inst $pin $net
    }
    set out_pin [[lindex [output_iterms_of $inst] 0] getMTerm]
    drive $inst [$out_pin getName] $output
}

# Select gates, each once its inputs exist
set select_nets [dict create]
set index 0
set waiting $best
while {[llength $waiting]} {
    set later {}
    foreach gate $waiting {
        lassign $gate kind first second output
        set ready 1
        set inputs {}
        foreach pin {A B} table [list $first $second] {
            if {[dict exists $select_nets $table]} {
                lappend inputs $pin [dict get $select_nets $table]
            } elseif {[dict exists $functions_by_table $table]} {
                lappend inputs $pin [nearest_net $table]
            } else {
                set ready 0
            }
        }
        if {!$ready} {
            lappend later $gate
            continue
        }
        set name [expr {$output == $state ? "eco1_state" : $output == $state_n ? "eco1_state_n" : "eco1_select_[incr index]"}]
        dict set select_nets $output [gate $logic_cluster $kind $inputs $name]
    }
    set waiting $later
}
set select [dict get $select_nets $state]
set select_n [dict get $select_nets $state_n]
foreach gate $best {
    lassign $gate kind first second output
    puts "ECO 1: select gate: [[dict get $select_nets $output] getName] = $kind\
          ([lmap table [list $first $second] {expr {[dict exists $select_nets $table] ? [[dict get $select_nets $table] getName] : [[nearest_net $table] getName]}}]),\
          addresses [addresses $output][expr {[llength [addresses $output]] > 5 ? " ..." : ""}]"
}

# Count drivers beside the map table. The long nets up to the read path start from a buf_4 for bit
# 2 and from the cluster's two inverters for bits 3 and 4, whose gates take the inverted count.
set count_net(2) [gate $count_cluster buf4 [list A $pending(2)] eco1_count_2]
set count_net(3) [gate $count_cluster inv2 [list A $pending(3)] eco1_count_n_3]
set count_net(4) [gate $count_cluster inv2 [list A $pending(4)] eco1_count_n_4]

# Each bit's read input becomes read AND NOT (STATE AND count). At STATE the old input equals the
# load enable, so the register loads the count there and keeps its hold.
# Bit 2's return to its hold gate is some 250 um long, and on release 1.2 its a21oi_1 drove it with
# a 0.55 ns slew, so the cluster's buf_4 drives it where that spare is free.
set read_n [gate $logic_cluster inv2 [list A $read(2)] eco1_read_n_2]
set return_buffers [lmap inst [dict get $clusters $logic_cluster] {
    expr {[string match spare_${logic_cluster}_buf4_* [$inst getName]] && [output_free $inst] ? $inst : [continue]}
}]
if {[llength $return_buffers]} {
    set merged [gate $logic_cluster a21oi [list A1 $select A2 $count_net(2) B1 $read_n] eco1_merge_2]
    set new_read(2) [gate $logic_cluster buf4 [list A $merged] eco1_read_2]
} else {
    puts "ECO 1: cluster $logic_cluster has no free buf_4, so the a21oi drives bit 2's return"
    set new_read(2) [gate $logic_cluster a21oi [list A1 $select A2 $count_net(2) B1 $read_n] eco1_read_2]
}

set read_n [gate $logic_cluster o21ai [list A1 $select_n A2 $count_net(3) B1 $read(3)] eco1_read_n_3]
set new_read(3) [gate $logic_cluster inv2 [list A $read_n] eco1_read_3]

# The mux's A1 stays on a tie low: it gives the 0 that STATE with a count bit set loads
set clear [gate $logic_cluster nor2 [list A $select_n B $count_net(4)] eco1_clear_4]
set low_ties [lmap inst [dict get $clusters $logic_cluster] {
    expr {[[$inst getMaster] getName] eq "sg13g2_tielo" ? [[$inst findITerm L_LO] getNet] : [continue]}
}]
set low_ties [lsort -command {apply {{a b} {expr {[llength [$a getITerms]] - [llength [$b getITerms]]}}}} $low_ties]
set new_read(4) [gate $logic_cluster mux2 [list A0 $read(4) S $clear] eco1_read_4]
set mux [lindex $used end]
if {[[$mux findITerm A1] getNet] ni $low_ties} {
    connect $mux A1 [lindex $low_ties 0]
}

foreach bit $bits {
    set iterm [$hold_gate($bit) findITerm B1]
    $iterm disconnect
    $iterm connect $new_read($bit)
}
foreach inst $used {
    $inst setDoNotTouch 1
}
foreach inst $used {
    puts "ECO 1: spare [$inst getName] ([[$inst getMaster] getName]):\
          [join [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial] ? [continue] : "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"}}] { }]"
}
puts "ECO 1: [llength $used] spare cells used, [llength $lifted] ties lifted"

# Function on the netlist: the new read inputs against the intended ones, over every address and
# the same random states as before
set values $old_values
foreach net [list $select $select_n] expected [list $state_rows [expr {~$state_rows & $full}]] {
    if {[simulate $net] != $expected} {
        error "ECO 1: [$net getName] is not the STATE select"
    }
}
foreach bit $bits {
    set count_value [simulate $pending($bit)]
    set intended [expr {($state_rows & $load($bit) & ~$count_value) | (~$state_rows & $old($bit)) & $full}]
    if {[simulate $new_read($bit)] != $intended} {
        error "ECO 1: [$new_read($bit) getName] is not the intended read input"
    }
}
puts "ECO 1: function checked on the netlist: bits 4:2 load the count at STATE and the old read data\
      at the other 1023 addresses, over $copies random states and [expr {$rows - 1024 * $copies}] more at STATE"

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

# Layers and vias of a wire, and its centre-line length in um
proc wire_use {wire} {
    set layers {}
    set vias {}
    set length 0
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        lappend layers [[$path cget -layer] getName]
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                lappend vias [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}]
            } else {
                lappend layers [[$shape getTechLayer] getName]
                set dx [$shape getDX]
                set dy [$shape getDY]
                incr length [expr {max($dx, $dy) - min($dx, $dy)}]
            }
        }
    }
    list [lsort -unique $layers] [lsort -unique $vias] [expr {$length / double($::dbu)}]
}

# The changed nets lose their wires. Those left with one pin need none.
set old_layers {}
set old_vias {}
set route_nets {}
set old_length [dict create]
# The old wire's layers, vias and length are kept for the report before it goes
proc keep_old_wire {net} {
    global old_layers old_vias old_length
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return
    }
    if {![dict exists $old_length [$net getName]]} {
        lassign [wire_use $wire] layers vias length
        lappend old_layers {*}$layers
        lappend old_vias {*}$vias
        dict set old_length [$net getName] $length
    }
    odb::dbWire_destroy $wire
}

dict for {name reason} $changed {
    set net [$block findNet $name]
    keep_old_wire $net
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        lappend route_nets $name
    }
}
puts "ECO 1: [dict size $changed] nets changed pins, [llength $route_nets] of them to route at [elapsed]"

# Scratch routing session on a written DEF. Returns 0 when the router left markers.
proc route_session {names tag} {
    global out reports flow_dir
    set patched_def $out/eco1_patched_$tag.def
    set list_file [open $out/eco1_route_nets_$tag.txt w]
    puts $list_file [join $names "\n"]
    close $list_file
    write_def $patched_def
    set ::env(ECO1_ROUTE_DEF) $patched_def
    set ::env(ECO1_ROUTE_NETS) $out/eco1_route_nets_$tag.txt
    set ::env(ECO1_ROUTED_DEF) $out/eco1_routed.def
    set ::env(ECO1_REPORTS) $reports
    file delete -force $out/eco1_routed.def
    set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
    set log_file $out/logs/eco1_route_$tag.log
    set failed [catch {exec $openroad -no_init -no_splash -exit -threads $::env(NUM_THREADS) \
                           [file join $flow_dir eco1_route.tcl] > $log_file 2>@1}]
    set log [open $log_file]
    set text [read $log]
    close $log
    set markers [expr {$failed && [regexp {ECO 1 route: [0-9]+ router markers} $text]}]
    foreach line [split $text "\n"] {
        if {[string match "ECO 1 route:*" $line] || (!$markers && [string match "Error:*" $line])} {
            puts $line
        }
    }
    file delete $patched_def
    if {$markers} {
        return 0
    }
    if {$failed} {
        error "ECO 1: the routing session failed, see $log_file"
    }
    return 1
}

# Routes the nets and splices their wires into this database; returns the nets routed. A marker
# that the router cannot clear against a held net releases that net too, once, and the list gives
# it as the reason: a neighbour tie of a lifted tie, or a design net beside a new Metal2 branch.
proc route_and_splice {names tag} {
    global out reports block changed
    if {![route_session $names $tag]} {
        set released {}
        set report [open $reports/eco1_drt_violations.rpt]
        foreach {line sources} [regexp -all -line -inline {^\s*srcs:(.*)$} [read $report]] {
            set nets [lmap source [regexp -all -inline {net:\S+} $sources] {string range $source 4 end}]
            foreach name $nets {
                if {$name ni $names} {
                    lappend released $name
                    dict set changed $name "routed again: a marker against [join [lmap other $nets {expr {$other eq $name ? [continue] : $other}}] {, }]"
                }
            }
        }
        close $report
        set released [lsort -unique $released]
        if {![llength $released]} {
            error "ECO 1: the router left markers between the change's own nets, see $reports/eco1_drt_violations.rpt"
        }
        puts "ECO 1: markers against held nets: $released; routing once more with them"
        foreach name $released {
            keep_old_wire [$block findNet $name]
        }
        lappend names {*}$released
        if {![route_session $names ${tag}_again]} {
            error "ECO 1: the router still left markers, see $reports/eco1_drt_violations.rpt"
        }
    }
    set routed [read_routed_def $out/eco1_routed.def]
    foreach name $names {
        copy_wire [$routed findNet $name] [$block findNet $name]
    }
    odb::dbDatabase_destroy [$routed getDataBase]
    file delete $out/eco1_routed.def
    puts "ECO 1: [llength $names] wires spliced from the routing session at [elapsed]"
    return $names
}

set route_nets [route_and_splice $route_nets route]

# Antennas on the routed nets. A net over the ratio gets the diode of the cluster nearest to its
# inputs, where the charge is taken, and it and the diode's tie net are routed again; no cell is
# added.
proc antenna_nets {names} {
    set found {}
    foreach name $names {
        if {[check_antennas -net $name] > 0} {
            lappend found $name
        }
    }
    return $found
}
set antenna_result "no net over the ratio"
set violating [antenna_nets $route_nets]
if {[llength $violating]} {
    puts "ECO 1: over the antenna ratio: $violating"
    set over [llength $violating]
    set again {}
    set diodes {}
    foreach name $violating {
        set net [$block findNet $name]
        set inputs [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
        set cluster [nearest_cluster "the inputs of $name" $inputs]
        set diode [take $cluster diode]
        set tie [[$diode findITerm A] getNet]
        connect $diode A $net
        $diode setDoNotTouch 1
        lappend used $diode
        dict set changed $name "[dict get $changed $name] +[$diode getName]/A (antenna)"
        set reason [expr {[dict exists $changed [$tie getName]] ? "[dict get $changed [$tie getName]] " : ""}]
        dict set changed [$tie getName] "$reason-[$diode getName]/A"
        keep_old_wire $net
        keep_old_wire $tie
        lappend diodes "[$diode getName] on $name"
        lappend again $name
        if {[llength [$tie getITerms]] >= 2} {
            lappend again [$tie getName]
        }
    }
    set again [route_and_splice [lsort -unique $again] antenna]
    lappend route_nets {*}[lmap name $again {expr {$name in $route_nets ? [continue] : $name}}]
    set violating [antenna_nets $route_nets]
    if {[llength $violating]} {
        error "ECO 1: still over the antenna ratio after the diodes: $violating"
    }
    set antenna_result "$over nets over the ratio after routing, repaired by [join $diodes {, }]; none over it after"
}
puts "ECO 1: antennas: $antenna_result"

# Checks: no cell added, removed or moved, and every net but the rerouted ones wired as before
proc moved_instances {before after} {
    set moved {}
    dict for {name place} $before {
        if {![dict exists $after $name] || [dict get $after $name] ne $place} {
            lappend moved $name
        }
    }
    dict for {name place} $after {
        if {![dict exists $before $name]} {
            lappend moved $name
        }
    }
    return $moved
}
set placement_after [placement]
set moved [moved_instances $placement_before $placement_after]
if {[llength $moved]} {
    error "ECO 1: [llength $moved] instances added, removed or moved: [lrange $moved 0 9]"
}
puts "ECO 1: placement check: [dict size $placement_after] instances, names, masters, places and orientations as at the start"

# Everything outside the NETS section, and each net's entry, compared as written
proc def_parts {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set begin [string first "\nNETS " $text]
    set end [string first "\nEND NETS" $text]
    if {$begin < 0 || $end < 0} {
        error "ECO 1: $file has no NETS section"
    }
    set body [string range $text [string first "\n" $text [expr {$begin + 1}]] $end-1]
    set entries [dict create]
    foreach entry [lrange [split [string map [list "\n    - " \x01] $body] \x01] 1 end] {
        dict set entries [string range $entry 0 [string first " " $entry]-1] $entry
    }
    list [string range $text 0 $begin] [string range $text $end end] $entries
}

proc unchanged_wiring {start_def final_def changed} {
    lassign [def_parts $start_def] start_head start_tail start_nets
    lassign [def_parts $final_def] final_head final_tail final_nets
    set differ {}
    if {$start_head ne $final_head || $start_tail ne $final_tail} {
        lappend differ "(outside NETS)"
    }
    set compared 0
    dict for {name entry} $start_nets {
        if {[dict exists $changed $name]} {
            continue
        }
        incr compared
        if {![dict exists $final_nets $name] || [dict get $final_nets $name] ne $entry} {
            lappend differ $name
        }
    }
    dict for {name entry} $final_nets {
        if {![dict exists $start_nets $name] && ![dict exists $changed $name]} {
            lappend differ $name
        }
    }
    list $compared $differ
}

# Rerouted nets and the layers and vias the change touched: the old wires of the changed nets
# and the new ones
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
puts "ECO 1: rerouted nets:"
foreach line $rerouted {
    puts "ECO 1:   $line"
}
puts "ECO 1: layers of the change: [join $change_layers {, }]; vias: [join $change_vias {, }]"
puts "ECO 1: new wiring alone: layers [join [lsort -unique $new_layers] {, }]; vias [join [lsort -unique $new_vias] {, }]"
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
puts "ECO 1: layers with wires or cuts of the change: [join $change_layers {, }]; untouched: [join $untouched {, }]"

set final_def $out/eco1_final.def
write_def $final_def
lassign [unchanged_wiring $start_def $final_def $changed] compared differ
if {[llength $differ]} {
    error "ECO 1: [llength $differ] nets outside the change are wired differently: [lrange $differ 0 9]"
}
set wiring_result "$compared unchanged nets compared in the DEF, all wired as at the start; components, pins, special nets and vias identical"
puts "ECO 1: wiring check: $wiring_result"

set extract_odb $out/eco1_extract.odb
write_db $extract_odb
set end_timing [endpoint_timing $extract_odb $out/eco1]
file delete $extract_odb {*}[glob -nocomplain $out/eco1_start_*.spef]
set endpoint_table {}
foreach key [concat $bits block_slow block_fast] {
    lassign [dict get $start_timing $key] setup_before hold_before
    lassign [dict get $end_timing $key] setup_after hold_after
    set what [expr {[string match block_* $key] ? "whole block, func, [string range $key 6 end]" : "[string map {\\ {}} $flop_name($key)]/D"}]
    lappend endpoint_table [format "%-34s setup %+7.3f -> %+7.3f ns, hold %+7.3f -> %+7.3f ns" $what \
        $setup_before $setup_after $hold_before $hold_after]
}
foreach line $endpoint_table {
    puts "ECO 1: before -> after: $line"
}
foreach key [concat $bits block_slow block_fast] {
    lassign [dict get $end_timing $key] setup hold
    if {$setup < 0 || $hold < 0} {
        puts "Warning: ECO 1: [expr {[string match block_* $key] ? "the block at the [string range $key 6 end] corner" : "bit $key"}] fails timing after the change:\
              setup $setup ns, hold $hold ns"
    }
}

# The constraints stay as read at the start; the new parasitics replace the start's
foreach corner {slow fast} {
    read_spef -corner $corner $out/eco1_$corner.spef
}

set timing {}
set timing_file $reports/eco1_paths.rpt
file delete -force $timing_file
foreach net [list $count_net(2) $count_net(3) $count_net(4) $select $select_n] {
    set through [get_nets [$net getName]]
    set setup [lindex [find_timing_paths -path_delay max -scenes slow -through $through -group_path_count 1] 0]
    if {$setup eq ""} {
        error "ECO 1: no timed path through [$net getName]"
    }
    set setup_slack [get_property $setup slack]
    set endpoint [get_full_name [get_property $setup endpoint]]
    set startpoint [get_full_name [get_property $setup startpoint]]
    # The select starts on the fabric clock, whose crossings into the core clock have no hold check
    set hold [lindex [find_timing_paths -path_delay min -scenes fast -through $through -group_path_count 1] 0]
    set hold_slack [expr {$hold eq "" ? "" : [get_property $hold slack]}]
    lappend timing [format "%-16s setup %+.3f ns (slow), hold %s (fast), to %s from %s" [$net getName] $setup_slack \
        [expr {$hold_slack eq "" ? "not checked" : [format "%+.3f ns" $hold_slack]}] $endpoint $startpoint]
    report_checks -path_delay max -scenes slow -through $through -fields {slew capacitance fanout} >> $timing_file
    report_checks -path_delay min -scenes fast -through $through -fields {slew capacitance fanout} >> $timing_file
    if {$setup_slack < 0 || ($hold_slack ne "" && $hold_slack < 0)} {
        puts "Warning: ECO 1: a path through [$net getName] fails: setup $setup_slack, hold $hold_slack"
    }
}
foreach line $timing {
    puts "ECO 1: timing through $line"
}

# Existing nets that were routed again
set existing_timing {}
foreach name $route_nets {
    if {[string match eco1_* $name] || [string match spare_*_tie_*_net $name]} {
        continue
    }
    set setup [lindex [find_timing_paths -path_delay max -scenes slow -through [get_nets $name] -group_path_count 1] 0]
    set setup_slack [expr {$setup eq "" ? "" : [get_property $setup slack]}]
    set hold [lindex [find_timing_paths -path_delay min -scenes fast -through [get_nets $name] -group_path_count 1] 0]
    set hold_slack [expr {$hold eq "" ? "" : [get_property $hold slack]}]
    lappend existing_timing [format "%-24s setup %s, hold %s" $name \
        [expr {$setup_slack eq "" ? "not checked" : [format "%+.3f ns" $setup_slack]}] \
        [expr {$hold_slack eq "" ? "not checked" : [format "%+.3f ns" $hold_slack]}]]
}
foreach line $existing_timing {
    puts "ECO 1: timing through $line"
}

# Report
set report [open $reports/eco1.txt w]
puts $report "ECO 1 on $base/final.odb: STATE (word address $state_word) bits 4:2 read u_maptab.pending\[2:0\]"
puts $report "\nCells used ([llength $used], clusters $logic_cluster and $count_cluster)"
foreach inst $used {
    puts $report "  [$inst getName] ([[$inst getMaster] getName]):\
        [join [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial] ? [continue] : "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"}}] { }]"
}
puts $report "\nSTATE select"
foreach gate $best {
    lassign $gate kind first second output
    puts $report "  [[dict get $select_nets $output] getName] = $kind\
        ([lmap table [list $first $second] {expr {[dict exists $select_nets $table] ? [[dict get $select_nets $table] getName] : [[nearest_net $table] getName]}}]),\
        addresses [addresses $output]"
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
puts $report "\nNew paths on extracted parasitics (setup at slow, hold at fast)"
foreach line $timing {
    puts $report "  $line"
}
puts $report "Existing nets routed again"
foreach line $existing_timing {
    puts $report "  $line"
}
puts $report "Read data register and whole block, before -> after"
foreach line $endpoint_table {
    puts $report "  $line"
}
puts $report "\nAntennas: $antenna_result"
puts $report "Placement: [dict size $placement_after] instances, none added, removed or moved"
puts $report "Wiring: $wiring_result"
puts $report "Function: bits 4:2 load the count at STATE and the old read data at every other address"
close $report

# Spares in use, one a line, as the spare report takes them
set used_file [open $reports/eco1_spares_used.txt w]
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
puts "ECO 1: done at [elapsed]"
