source flow/common.tcl
read_db $build/grt/pds_grt.odb

set block [ord::get_db_block]

# CORNERS
define_corners slow fast
read_liberty -corner slow $cell_lib_slow
read_liberty -corner slow $macro_lib_slow
read_liberty -corner fast $cell_lib_fast
read_liberty -corner fast $macro_lib_fast

# SETUP
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_wire_parasitics
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]

# DETAILED ROUTE
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1

# ANTENNAS
# Diodes for what the routed wires break, each round routed again.
for {set round 0} {$round < $antenna_iterations} {incr round} {
    if {![check_antennas -report_file $stage_dir/antenna_$round.rpt]} break
    repair_antennas $diode_cell -iterations 1
    detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
}
set antenna_nets [check_antennas -report_file $stage_dir/antenna.rpt]
set violations 0
if {[file exists $stage_dir/drc.rpt]} {
    set violations [regexp -all -line {^violation type} [exec cat $stage_dir/drc.rpt]]
}
set report $stage_dir/route.rpt
set file [open $report w]
puts $file "detailed route violations: $violations"
puts $file "nets breaking an antenna rule: $antenna_nets"
close $file
puts [exec cat $report]

close_stage route
