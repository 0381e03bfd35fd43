# Writes, for one corner, the transition that the SDC's driving cell gives at
# each data input port, as set_input_transition commands for the Liberty
# model's session. write_timing_model adds a driving cell's delay to every
# arc of its port, so the model's session keeps the driver's transition only
# and the top counts its own driver once.
source scripts/handoff_corners.tcl
set odb $::env(HANDOFF_ODB)
set sdc $::env(HANDOFF_SDC)
set corner $::env(HANDOFF_CORNER)
set spef $::env(HANDOFF_SPEF)
set out $::env(HANDOFF_PORT_SLEWS)
require $odb $sdc $spef

read_db $odb
define_corners $corner
read_corner $corner
read_sdc $sdc
read_spef -corner $corner $spef
check_annotation $corner

set lines {}
foreach object [all_inputs] {
    set port [get_name $object]
    if {$port in {pix_clk apb_pclk}} continue
    foreach edge {rise fall} {
        set slew [get_property $object slew_max_$edge]
        if {![string is double -strict $slew] || $slew <= 0} { fail "no $edge transition at port $port" }
        lappend lines "set_input_transition -$edge [format %.5f $slew] \[get_ports {$port}\]"
    }
}
if {[llength $lines] < 2} { fail "no data input ports" }
set file [open $out w]
puts $file "# Written by scripts/handoff_port_slews.tcl at $corner."
puts $file [join $lines \n]
close $file
puts "wrote [llength $lines] transitions to $out"
