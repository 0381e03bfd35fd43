# DELAY CHAIN
# Twenty weak buffers go ahead of the clock pin of the first flip-flop by
# name, which must then be the latest sink by a wide margin. The routed
# database keeps its clock nets dont_touch, so the case lifts that first.
set chain_length 20
set chain_buffer sg13g2_buf_1

set flip_flops {}
foreach pin [all_registers -clock pix_clk -edge_triggered -clock_pins] {
    if {[get_property $pin lib_pin_name] eq "CLK"} { lappend flip_flops [list [get_full_name $pin] $pin] }
}
lassign [lindex [lsort -index 0 $flip_flops] 0] late_name late_pin

set late_inst [sta::sta_to_db_inst [get_cells -of_objects $late_pin]]
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $chain_buffer]
set clock_iterm [$late_inst findITerm [get_property $late_pin lib_pin_name]]
lassign [$late_inst getLocation] x y
for {set n 0} {$n < $chain_length} {incr n} {
    set buffer [odb::dbInst_create $block $master case_late_sink_$n]
    set net [odb::dbNet_create $block case_late_sink_${n}_net]
    set feed [$clock_iterm getNet]
    $feed setDoNotTouch 0
    $clock_iterm disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $net
    $clock_iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
puts "case: $chain_length $chain_buffer ahead of $late_name"
