# A spare flop with every input on a spare tie holds nothing: it is no clock sink and on no chain
proc tied_spare {inst} {
    if {![string match spare_* [$inst getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![string match spare_*_tie_* [[$iterm getNet] getName]])} {
            return 0
        }
    }
    return 1
}
