# Yosys, Tcl mode: yosys -c flow/synth.tcl
# Environment: KIT, RTL_FILES, TOP, PERIOD_PS, OUT (build folder)

yosys -import
source $::env(KIT)
set out $::env(OUT)
set top $::env(TOP)

# Kit cells and macros as black boxes
foreach lib $kit(libs,slow) {
    read_liberty -lib $lib
}
set liberty [lindex $kit(libs,slow) 0]
set dont_use {}
foreach cell $kit(dont_use) {
    lappend dont_use -dont_use $cell
}

# Elaborate
read_slang {*}$::env(RTL_FILES) --top $top
hierarchy -check -top $top

# Arrays become flops before synth. Its opt_mem drops constant bit lanes of
# an array and memory_map numbers the bits left afresh, so a register would
# carry the name of another RTL bit and the RTL comparison pairs wrong bits.
yosys proc
memory_collect
memory_map
opt_clean

# Coarse and fine generic synthesis, flat, with Booth multipliers
synth -top $top -flatten -booth -run :fine
synth -top $top -flatten -run fine:check -noabc
chformal -remove

# Registers keep their RTL names: one bit a wire, each flop named after its Q
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Flops, then logic for delay at the core clock
dfflibmap -liberty $liberty {*}$dont_use
opt
setundef -zero

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $kit(driver)"
puts $constraints "set_load 0.010"
close $constraints
abc -D $::env(PERIOD_PS) -liberty $liberty {*}$dont_use -constr $out/abc.constr

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$kit(tie_high) -locell {*}$kit(tie_low)
insbuf -buf {*}$kit(buffer)
opt_clean -purge

# Nothing generic may be left
select -assert-none t:\$_*

# Reports
tee -o $out/synth_check.txt check -assert
tee -o $out/synth_stat.txt stat -liberty $liberty
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
write_json $out/synth.json
