source flow/common.tcl
read_db $build/postroute/pds_postroute.odb

set block [ord::get_db_block]

# CORNERS
define_corners slow fast
read_liberty -corner slow $cell_lib_slow
read_liberty -corner slow $macro_lib_slow
read_liberty -corner fast $cell_lib_fast
read_liberty -corner fast $macro_lib_fast
read_spef -corner slow $stage_dir/pds_postroute_max.spef
read_spef -corner fast $stage_dir/pds_postroute_min.spef

# SETUP
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]

# CLOCK SLEW
# Sign-off holds clock pins to 150 ps at the typical corner. A tree buffer
# that gives any of its sinks more than 0.2 ns at the slow corner (about
# 130 ps typical) drives more than its size allows. It goes one size up, or
# two where the transition is half as much again over the bound.
set clock_sink_slew 0.20  ;# ns
set resized {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set size [lsearch $clock_sizes $master]
    if {$size < 0 || $size == [llength $clock_sizes] - 1} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [sta::find_pin [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $clock_sink_slew} continue
    set steps [expr {$worst > 1.5 * $clock_sink_slew ? 2 : 1}]
    set larger [lindex $clock_sizes [expr {min($size + $steps, [llength $clock_sizes] - 1)}]]
    puts [format "%s: %.3f ns at the slow corner, %s becomes %s" [$net getName] $worst [$inst getName] $larger]
    lappend resized [list $inst $larger]
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
foreach entry $resized {
    lassign $entry inst larger
    $inst swapMaster [[ord::get_db] findMaster $larger]
}
set resized [lmap entry $resized { lindex $entry 0 }]

# SIGNAL SLEW
# The post-route stage reroutes the nets of the cells that it changes, and
# some come back far longer than they were: on run p11b a capture
# register's output net went from 0.093 to 0.328 pF when one of its loads was
# resized, and read 2.16 ns at the slow corner, where the global route found
# no room beside the SRAMs (runs record 15). Slew and capacitance are
# repaired once more on the extracted wires, with the post-route margin.
set signal_slew_margin 45
proc slew_violations {} {
    set path $::stage_dir/slew.tmp
    report_check_types -max_slew -max_capacitance -violators -digits 3 > $path
    set count [regexp -all -line {\(VIOLATED\)$} [exec cat $path]]
    file delete $path
    return $count
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { set_dont_touch [get_nets [$net getName]] }
}
set_dont_use $dont_use
set slew_before [slew_violations]
report_check_types -max_slew -max_capacitance -violators -digits 3 > $stage_dir/electrical_before.rpt
estimate_parasitics -placement
read_spef -corner slow $stage_dir/pds_postroute_max.spef
read_spef -corner fast $stage_dir/pds_postroute_min.spef
repair_design -max_utilization $max_utilization -slew_margin $signal_slew_margin -cap_margin $signal_slew_margin

# HOLD REPAIR
# The clock buffers made larger here come earlier, and the rerouted nets
# change too: on run p12 two SRAM address inputs were left 5 ps short of
# hold at the typical and fast corners (runs record 15). Hold is repaired
# again with the post-route margin.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
set_dont_use $dont_use

# LEGALIZATION
# Only new and resized cells may move.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
set skip {}
foreach inst $changed { dict set skip $inst 1 }
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $skip $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# REROUTED NETS
set rerouted {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set rerouted $net 1 }
    }
}
foreach net [dict keys $rerouted] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1

# ANTENNAS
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
set report [open $stage_dir/clockslew.rpt w]
puts $report "clock buffers made larger: [llength $resized]"
puts $report "slew and capacitance violations before: $slew_before"
puts $report "cells changed, clock buffers included: [llength $changed]"
puts $report "rerouted nets: [dict size $rerouted]"
puts $report "detailed route violations: $violations"
puts $report "nets breaking an antenna rule: $antenna_nets"
close $report
puts [exec cat $stage_dir/clockslew.rpt]

close_stage clockslew
