yosys -import
source flow/config.tcl
set out $::env(STAGE_DIR)
set start [clock milliseconds]

# READ
read_liberty -lib $synth_lib
read_liberty -lib $macro_lib_slow
read_slang -top $top -G HIDDEN=$::env(HIDDEN) {*}$::env(RTL_FILES)
hierarchy -check -top $top
# The RTL's assertions are checked in simulation and are not logic.
chformal -remove

# GENERIC SYNTHESIS
synth -top $top -flatten -noabc

# Split buses so that every flip-flop is named after its register bit.
splitnets
yosys rename -wire {t:$_*FF*}
opt_clean -purge

# CLOCK GATES
clockgate -pos $clock_gate_cell GATE:CLK:GCLK -tie_lo SCE

# MAPPING
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }
dfflibmap -liberty $synth_lib {*}$dont_use_args
opt
setundef -zero

# Area mapping gave faster logic than the delay script on this kit. The
# script leaves out buffering and sizing, which repair does after placement.
set abc_script $::env(SCRATCH_DIR)/abc_area.script
set script [open $abc_script w]
puts $script "strash\ndch\nmap -B 0.9\ntopo\nstime -c"
close $script
abc -liberty $synth_lib -script $abc_script {*}$dont_use_args

# NETLIST
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$port_buffer
check -assert -mapped
tee -q -o $out/stat.txt stat -liberty $synth_lib
write_verilog -noattr -noexpr -nohex -nodec $out/pds_synth.v

set runtime [open $out/runtime.txt w]
puts $runtime [format "synth %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
close $runtime
