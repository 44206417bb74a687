# Spans of the tie nets on TIE_ODB, to macro pins and to standard cells

source [file join [file dirname [info script]] common.tcl]

read_db $::env(TIE_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Half perimeter of each tie net's pins, kept per kind of load
set spans(macro) {}
set spans(cell) {}
set longest(macro) {0.0 none}
set longest(cell) {0.0 none}
foreach net [$block getNets] {
    if {![string match tie_* [$net getName]]} {
        continue
    }
    set kind cell
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set kind macro
        }
    }
    set box [$net getTermBBox]
    set span [expr {([$box dx] + [$box dy]) / $dbu}]
    lappend spans($kind) $span
    if {$span > [lindex $longest($kind) 0]} {
        set longest($kind) [list $span [$net getName]]
    }
}
if {[llength $spans(macro)] == 0} {
    error "Tie report: no tie net reaches a macro pin"
}

foreach kind {macro cell} {
    set over 0
    foreach span $spans($kind) {
        if {$span > 80.0} {
            incr over
        }
    }
    set sorted [lsort -real $spans($kind)]
    set median [lindex $sorted [expr {[llength $sorted] / 2}]]
    puts [format "Tie report: %d nets to %s pins, median %.1f um, %d over 80 um, longest %.1f um (%s)" \
        [llength $sorted] $kind $median $over {*}$longest($kind)]
}
