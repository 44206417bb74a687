# sky130 reference synthesis, Yosys Tcl mode: yosys -c flow/sky130_synth.tcl
# Environment: RTL_FILES, TOP, PERIOD_PS, OUT (build folder), PDK_ROOT

yosys -import
set out $::env(OUT)
set top $::env(TOP)
set libs $::env(PDK_ROOT)/sky130A/libs.ref

# Cells and SRAM macros as black boxes
set liberty $libs/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty -lib $liberty
set sram_libs [lsort [glob $libs/sky130_sram_macros/lib/*_TT_1p8V_25C.lib]]
foreach lib $sram_libs {
    read_liberty -lib $lib
}

# Clock gates come only from the RTL, and the low-power, probe and delay cells stay out
set dont_use {}
foreach cell {*__dlclkp_* *__sdlclkp_* *__lpflow_* *__probe* *__clkdlybuf4s* *__dlygate4sd* *__dlymetal6s*} {
    lappend dont_use -dont_use sky130_fd_sc_hd$cell
}

# Elaborate
read_slang {*}$::env(RTL_FILES) --top $top
hierarchy -check -top $top

# Generic synthesis, flat
synth -top $top -flatten -run :fine
synth -top $top -flatten -run fine:check -noabc
chformal -remove

# Registers keep their RTL names
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Flops, then logic for delay at the core clock
dfflibmap -liberty $liberty {*}$dont_use
opt
setundef -zero

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sky130_fd_sc_hd__buf_4"
puts $constraints "set_load 0.010"
close $constraints
abc -D $::env(PERIOD_PS) -liberty $liberty {*}$dont_use -constr $out/abc.constr

# Clean up and tie constants
splitnets -ports
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_1 A X
opt_clean -purge

# Nothing generic may be left
select -assert-none t:\$_*

# Reports
set stat_libs [list -liberty $liberty]
foreach lib $sram_libs {
    lappend stat_libs -liberty $lib
}
tee -o $out/synth_check.txt check -assert
tee -o $out/synth_stat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
