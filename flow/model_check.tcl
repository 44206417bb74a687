source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
set out $::env(MODEL_CHECK)

read_db $build/final.odb
foreach lib $kit(libs,$corner) {
    read_liberty $lib
}

# The timing model's constraints without the port budgets, so that every port is timed from the
# clock edge at its own pin, as the model's arcs are. The budgets are left out of the file rather
# than removed in the session, since OpenSTA fails later on a removed input delay that had a
# reference pin.
set in [open $build/model.sdc]
set text [string map [list "\\\n" " "] [read $in]]
close $in
set sdc [open $out/model_$corner.sdc w]
foreach line [split $text \n] {
    if {![regexp {^set_(input|output)_delay } $line]} {
        puts $sdc $line
    }
}
close $sdc
read_sdc $out/model_$corner.sdc
read_spef $build/handoff/${top}_$corner.spef

set inputs {core_clk {sc_* map_*}}
set outputs {core_clk {llr_*} fab_clk {ahb_hrdata*}}
foreach {clock patterns} $inputs {
    set_input_delay 0.0 -clock $clock [get_ports $patterns]
}
foreach {clock patterns} $outputs {
    set_output_delay 0.0 -clock $clock [get_ports $patterns]
}

# Setup and hold at each input as a constraint against the clock edge at its pin, and the
# longest and shortest clock to output
proc measure {variant file} {
    global inputs outputs
    foreach {clock patterns} $inputs {
        set period [get_property [get_clocks $clock] period]
        foreach port [get_ports $patterns] {
            set name [get_full_name $port]
            # A path end lives only until the next search, so each is read at once
            foreach edge {rise fall} {
                set setup [lindex [find_timing_paths -${edge}_from $port -path_delay max] 0]
                if {$setup ne ""} {
                    puts $file [join [list $variant $name setup $edge [expr {$period - [get_property $setup slack]}]] ,]
                }
                set hold [lindex [find_timing_paths -${edge}_from $port -path_delay min] 0]
                if {$hold ne ""} {
                    puts $file [join [list $variant $name hold $edge [expr {-[get_property $hold slack]}]] ,]
                }
            }
        }
    }
    foreach {clock patterns} $outputs {
        foreach port [get_ports $patterns] {
            set name [get_full_name $port]
            foreach edge {rise fall} {
                foreach {arc delay} {clock_out_max max clock_out_min min} {
                    set path [lindex [find_timing_paths -${edge}_to $port -path_delay $delay] 0]
                    if {$path ne ""} {
                        set arrival [get_property [lindex [get_property $path points] end] arrival]
                        puts $file [join [list $variant $name $arc $edge $arrival] ,]
                    }
                }
            }
        }
    }
}

set file [open $out/sta_$corner.csv w]
puts $file "variant,port,arc,edge,ns"
measure signoff $file

# As the model is written: no derates and no clock uncertainty
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach clock {core_clk fab_clk} {
    set_clock_uncertainty -setup 0.0 [get_clocks $clock]
    set_clock_uncertainty -hold 0.0 [get_clocks $clock]
}
measure modelled $file
close $file
puts "Model check: $corner corner measured"
