source [file join [file dirname [info script]] common.tcl]

read_db $build/global.odb
read_libraries
read_constraints func
set_wire_parasitics
set_dont_use $kit(dont_use)
# Liberty's fanout limit, which sign-off holds on every net
set_max_fanout 8 [current_design]
set block [ord::get_db_block]

# Read registers in front of their SRAM pins. Global placement pulls each one towards the logic its
# output feeds, and one register of slot 2 ended 230 um from its pin, over the macro output's
# 64 fF limit. Each goes to the first row past the halo, at its pin's x, and legalization spreads them.
# They move before the ties are shared, since those without a reset take a tie on RESET_B.
set scan_masters [dict values $kit(scan_twin)]
set halo [expr {round(30.0 * [$block getDbUnitsPerMicron])}]
set moved 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set macro_box [$macro getBBox]
    set pins_up [expr {[$macro getOrient] eq "MX"}]
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set flops {}
        foreach load [[$iterm getNet] getITerms] {
            set inst [$load getInst]
            if {[[$inst getMaster] getName] in $scan_masters && [[$load getMTerm] getName] eq "D"} {
                lappend flops $inst
            }
        }
        if {[llength $flops] != 1} {
            continue
        }
        set flop [lindex $flops 0]
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax] - [[$flop getMaster] getWidth]) / 2}]
        if {$pins_up} {
            set y [expr {[$macro_box yMax] + $halo}]
        } else {
            set y [expr {[$macro_box yMin] - $halo - [[$flop getMaster] getHeight]}]
        }
        $flop setLocation $x $y
        incr moved
    }
}
puts "Place: $moved SRAM read registers moved in front of their pins"

# Spare clusters, placed before legalization so that it makes room for them
source [file join [file dirname [info script]] spares.tcl]

# Ties: synthesis leaves one tie cell of each kind. repair_tie_fanout ignores its -max_fanout and
# gives every load a tie cell of its own, so the loads are split here into groups of at most eight,
# each within a 40 um bin, with a tie cell in the middle of each group. A macro pin is binned where
# the pin is, not at the macro's centre, so the SRAM test pins get ties along their pin edge.
# The spare clusters keep their own ties.
proc share_ties {master_name port fanout bin_um} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set bin [expr {round($bin_um * [$block getDbUnitsPerMicron])}]
    set ties {}
    set bins {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master || [string match spare_* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm $port] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            continue
        }
        lappend ties $inst $net
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} {
                continue
            }
            set box [[$iterm getInst] getBBox]
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set box [$iterm getBBox]
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            dict lappend bins [list [expr {$x / $bin}] [expr {$y / $bin}]] [list $iterm $x $y]
        }
    }

    # The old ties go first, so that the second sharing after legalization can reuse their names
    foreach {inst net} $ties {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }

    set count 0
    dict for {key loads} $bins {
        set loads [lsort -integer -index 1 [lsort -integer -index 2 $loads]]
        for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
            set group [lrange $loads $first [expr {$first + $fanout - 1}]]
            set name "tie_${master_name}_$count"
            set tie [odb::dbInst_create $block $master $name]
            # Yosys cannot read back a netlist in which a cell and a net share a name
            set net [odb::dbNet_create $block ${name}_net]
            [$tie findITerm $port] connect $net
            set x 0
            set y 0
            foreach load $group {
                lassign $load iterm load_x load_y
                $iterm disconnect
                $iterm connect $net
                incr x $load_x
                incr y $load_y
            }
            $tie setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $tie setPlacementStatus PLACED
            incr count
        }
    }
    puts "Place: [expr {[llength $ties] / 2}] $master_name cells replaced by $count, at most $fanout loads each"
}
set tie_fanout 8
share_ties [lindex $kit(tie_low) 0] [lindex $kit(tie_low) 1] $tie_fanout 40
share_ties [lindex $kit(tie_high) 0] [lindex $kit(tie_high) 1] $tie_fanout 40

# Buffers at the ports, then slew, load and fanout. Case analysis hides scan_en and test_mode
# from both commands, which left scan_en on one unbuffered net to every scan pin: free them here.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -buffer_cell $kit(driver)
estimate_parasitics -placement
# The kit's cells allow a 2.5 ns slew, at which a long wire off a small gate cost one path 1.9 ns
# of delay and 0.7 ns of flop setup. We hold signals to 0.8 ns, with a margin for routing.
set_max_transition $::env(MAX_SLEW) [current_design]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Setup at both corners, clocks still ideal. Without -skip_buffering the buffer move strung 55
# buf_1 in a row on one deep path and ended with twice the negative slack (TNS -1,003 against -399 ns).
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS) -skip_buffering

# Legal placement
detailed_placement
optimize_mirroring

# Ties again, binned at the legal places of their loads. Shared before legalization, a tie stayed
# where global placement had put its loads, and in one run a flop left in the closed gap between
# the middle SRAM pair was legalized north of the pair and its tie east of it, 474 um apart.
share_ties [lindex $kit(tie_low) 0] [lindex $kit(tie_low) 1] $tie_fanout 40
share_ties [lindex $kit(tie_high) 0] [lindex $kit(tie_high) 1] $tie_fanout 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Tie nets after legalization: the longest bounding box and how many exceed 80 um
set dbu [$block getDbUnitsPerMicron]
set long_ties 0
set longest 0.0
foreach net [$block getNets] {
    if {![string match tie_* [$net getName]]} {
        continue
    }
    set box [$net getTermBBox]
    set span [expr {double([$box dx] + [$box dy]) / $dbu}]
    set longest [expr {max($longest, $span)}]
    if {$span > 80.0} {
        incr long_ties
    }
}
puts [format "Place: tie nets up to %.1f um (half perimeter), %d over 80 um" $longest $long_ties]

# Reports
set reports $build/reports
file mkdir $reports
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set wns [sta::worst_slack_scene $slow max]
set tns [sta::total_negative_slack_scene_cmd $slow max]
set hold [sta::worst_slack_scene $fast min]
puts [format "Place: slow corner WNS %.3f ns, TNS %.3f ns; fast corner hold WNS %.3f ns" \
    [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $reports/place_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $reports/place_hold.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $reports/place_endpoints.txt
report_failing_families slow $reports/place_families.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
tee -file $reports/place_area.txt {report_design_area}

# Supplies of the new cells
global_connect

write_db $build/placed.odb
write_def $build/placed.def
