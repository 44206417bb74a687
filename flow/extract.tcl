# Extracted parasitics, one SPEF per corner: STEM_slow.spef, STEM_typ.spef and STEM_fast.spef.
# The kit's rules hold one process corner. As in sign-off, the slow corner takes the capacitance
# 12% above nominal and the fast corner 12% below, through the files' capacitance unit.
proc write_corner_spefs {stem} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef ${stem}_typ.spef
    set in [open ${stem}_typ.spef]
    set text [read $in]
    close $in
    foreach {corner unit} {slow 1.12 fast 0.88} {
        set count [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $unit PF" scaled]
        if {$count != 1} {
            error "Extraction: ${stem}_typ.spef has no '*C_UNIT 1 PF' line to scale"
        }
        set out [open ${stem}_$corner.spef w]
        puts -nonewline $out $scaled
        close $out
    }
}
