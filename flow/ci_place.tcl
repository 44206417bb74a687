# CI gate after global placement, one mode a session (MODE)

source [file join [file dirname [info script]] common.tcl]

set failures 0
proc fail {message} {
    puts "CI: FAIL $message"
    incr ::failures
}

read_db $build/global.odb
set block [ord::get_db_block]
set mode $::env(MODE)

# Constraints: a pattern that matches nothing stops read_constraints
read_libraries
if {[catch {read_constraints $mode} message]} {
    fail "$mode: $message"
} else {
    set_wire_parasitics
    estimate_parasitics -placement
    # check_setup returns 1 when clean
    if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
        fail "$mode: check_setup found unconstrained endpoints, unclocked registers or loops"
    }
}

# Macros: inside the core, on the manufacturing grid and the row grid, facing the logic, apart
set core [$block getCoreArea]
set grid [expr {round($kit(grid) * [$block getDbUnitsPerMicron])}]
set site [expr {round($kit(site_width) * [$block getDbUnitsPerMicron])}]
set row [expr {round($kit(row_height) * [$block getDbUnitsPerMicron])}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid at ($x $y)"
    }
    if {([$box xMin] - [$core xMin]) % $site || ([$box yMin] - [$core yMin]) % $row} {
        fail "macro $name is off the site and row grid"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        fail "macro $name is oriented [$inst getOrient]: its pins no longer face a channel"
    }
    foreach other $macros {
        set next [$other getBBox]
        if {[string compare $name [$other getName]] < 0
            && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
            && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            fail "macros $name and [$other getName] overlap"
        }
    }
}

# Supplies: every supply pin on a net, each net one connected grid
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
            if {$open <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}
if {$open > 10} {
    fail "[expr {$open - 10}] more supply pins unconnected"
}
# Rails reach cells only once they sit in rows: legalize a copy in memory, which is not written
detailed_placement
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "power grid $net: $message"
    }
}

if {$failures} {
    puts "CI: $mode: $failures checks failed"
    exit 1
}
puts "CI: $mode: constraints, [llength $macros] macros and supplies pass"
