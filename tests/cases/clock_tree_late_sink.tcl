# DELAY CHAIN
# Twenty weak buffers go ahead of the clock pin of the first flip-flop by
# name, which must then be the latest sink by a wide margin.
set chain_length 20
set chain_buffer sg13g2_buf_1

set flip_flops {}
foreach pin [all_registers -clock pix_clk -edge_triggered -clock_pins] {
    if {[get_property $pin lib_pin_name] eq "CLK"} { lappend flip_flops [list [get_full_name $pin] $pin] }
}
lassign [lindex [lsort -index 0 $flip_flops] 0] late_name late_pin

set late_inst [sta::sta_to_db_inst [get_cells -of_objects $late_pin]]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set location [lmap value [$late_inst getLocation] {expr {double($value) / $dbu}}]
for {set n 0} {$n < $chain_length} {incr n} {
    insert_buffer -buffer_cell $chain_buffer -load_pins $late_pin -location $location -buffer_name case_late_sink
}
puts "case: $chain_length $chain_buffer ahead of $late_name"
