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
set_wire_parasitics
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

# SKEW TRIM
# The tree is balanced on placement estimates. Routed, and after the
# resizing above, whole gated subtrees sit apart from the rest: on run p14
# the one of u_linebuf slot 3 bank 0's output registers read 2.836 to
# 2.863 ns and the one of pix_out_data 2.215 to 2.261 ns at the slow corner,
# against 2.548 ns on average (runs record 16). Here, on the extracted wires,
# one clock cell on the latest or the earliest sink's path at a time goes one
# step faster or slower, whichever brings pix_clk's sinks nearest their aim,
# for as long as a step gains. Sinks are timed as the own clock check times
# them: late arrival at the slow corner with the SDC derates.
# Where several subtrees sit at the top, a step on one of them leaves the
# latest sink nearly where it was (runs record 18: 0.7 ps for 0.2 ns
# on an SRAM's chain, with ten subtrees within 30 ps of it). A step that does
# not worsen the latest and earliest sinks is therefore also taken when it
# brings the sum of every sink's distance outside the aims down.
set trim_clock pix_clk
set trim_insertion 2.75  ;# ns, aim; the own check's bound is 2.8 ns, and a sink moved 34 ps after the trim in runs record 18
set trim_skew 0.46       ;# ns, aim; the own check's bound is 0.5 ns
set trim_gain 0.002      ;# ns, the least gain that takes a step
set trim_steps 80
# Steps from slower to faster. Each one is a clock buffer size or a delay cell.
set trim_ladder {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc trim_pin {inst term} {
    sta::find_pin [string map {\\ ""} [$inst getName]]/$term
}

# Every flip-flop clock pin and SRAM clock pin below the clock's port.
proc trim_sinks {clock} {
    set sinks {}
    foreach pin [sta::all_registers -clock_pins] {
        set clocks [get_property $pin clocks]
        if {[lsearch [lmap found $clocks { get_name $found }] $clock] < 0} continue
        lappend sinks $pin
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::macro_master} continue
        lappend sinks [trim_pin $inst A_CLK]
    }
    return $sinks
}

proc trim_times {sinks {times {}}} {
    foreach pin $sinks { dict set times $pin [get_property $pin arrival_max_rise] }
    return $times
}

# The sinks below a clock net, through clock cells and clock gates.
proc trim_below {net} {
    if {[dict exists $::trim_below_cache $net]} { return [dict get $::trim_below_cache $net] }
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [trim_pin [$iterm getInst] [[$iterm getMTerm] getName]]
        if {[dict exists $::trim_sink_set $pin]} {
            lappend found $pin
            continue
        }
        set inst [$iterm getInst]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set found [concat $found [trim_below [$output getNet]]]
            }
        }
    }
    dict set ::trim_below_cache $net $found
    return $found
}
set trim_below_cache {}

# Over the aim, in ns: the insertion above its aim plus the skew above its aim.
proc trim_penalty {times} {
    set values [dict values $times]
    set latest [tcl::mathfunc::max {*}$values]
    set earliest [tcl::mathfunc::min {*}$values]
    expr {max(0.0, $latest - $::trim_insertion) + max(0.0, $latest - $earliest - $::trim_skew)}
}

# Every sink's distance outside the window of the two aims, summed, in ns.
proc trim_spread {times} {
    set floor [expr {$::trim_insertion - $::trim_skew}]
    set sum 0.0
    foreach value [dict values $times] {
        set sum [expr {$sum + max(0.0, $value - $::trim_insertion) + max(0.0, $floor - $value)}]
    }
    return $sum
}

# The clock cells from the sink up to the root gate, sink side first. The
# root gate, the clock gates and the port's buffer stay.
proc trim_path {pin} {
    set cells {}
    set iterm [sta::sta_to_db_pin $pin]
    while {$iterm ne "NULL"} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp* $master] && [$inst getName] ne "u_pix_root_gate.u_cell"} {
            set iterm [$inst findITerm CLK]
            continue
        }
        if {[lsearch $::trim_ladder $master] < 0} break
        if {[$inst getName] ne "clkbuf_pix_clk_ungated"} { lappend cells $inst }
        set iterm [$inst findITerm A]
    }
    return $cells
}

# The worst transition at the loads of a cell's output.
proc trim_slew {inst} {
    set worst 0.0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [trim_pin [$iterm getInst] [[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

set trim_sink_pins [trim_sinks $trim_clock]
if {[llength $trim_sink_pins] == 0} { fail "no $trim_clock sinks to trim" }
set trim_sink_set {}
foreach pin $trim_sink_pins { dict set trim_sink_set $pin 1 }
set times [trim_times $trim_sink_pins]
set penalty [trim_penalty $times]
set spread [trim_spread $times]
set trim_start_window [list [tcl::mathfunc::min {*}[dict values $times]] [tcl::mathfunc::max {*}[dict values $times]]]
set trimmed {}
for {set step 0} {$step < $trim_steps && $penalty > 0.0} {incr step} {
    set latest_pin ""
    set earliest_pin ""
    dict for {pin time} $times {
        if {$latest_pin eq "" || $time > [dict get $times $latest_pin]} { set latest_pin $pin }
        if {$earliest_pin eq "" || $time < [dict get $times $earliest_pin]} { set earliest_pin $pin }
    }
    set best {}
    set best_penalty $penalty
    set best_spread $spread
    foreach {pin direction} [list $latest_pin 1 $earliest_pin -1] {
        foreach inst [trim_path $pin] {
            set master [[$inst getMaster] getName]
            set rung [lsearch $trim_ladder $master]
            set next [expr {$rung + $direction}]
            if {$next < 0 || $next >= [llength $trim_ladder]} continue
            set slew_before [trim_slew $inst]
            replace_cell [$inst getName] [lindex $trim_ladder $next]
            # a step moves the sinks below the net that feeds the cell
            set trial [trim_times [trim_below [[$inst findITerm A] getNet]] $times]
            set trial_penalty [trim_penalty $trial]
            set trial_spread [trim_spread $trial]
            set slew_after [trim_slew $inst]
            replace_cell [$inst getName] $master
            # a step may not take its loads over the clock slew bound
            if {$slew_after > $clock_sink_slew && $slew_after > $slew_before} continue
            if {$trial_penalty < $best_penalty - $trim_gain
                || ($trial_penalty <= $best_penalty && $trial_spread < $best_spread - $trim_gain)} {
                set best [list $inst [lindex $trim_ladder $next] $trial]
                set best_penalty $trial_penalty
                set best_spread $trial_spread
            }
        }
    }
    if {![llength $best]} break
    lassign $best inst larger trial
    puts [format "skew trim %d: %s %s becomes %s, over the aim %.3f -> %.3f ns, outside it %.3f -> %.3f ns" \
        $step [$inst getName] [[$inst getMaster] getName] $larger $penalty $best_penalty $spread $best_spread]
    replace_cell [$inst getName] $larger
    lappend trimmed $inst
    set times $trial
    set penalty $best_penalty
    set spread $best_spread
}
# every sink once more, since each step timed only the sinks that it moved
set times [trim_times $trim_sink_pins]
set trim_end_window [list [tcl::mathfunc::min {*}[dict values $times]] [tcl::mathfunc::max {*}[dict values $times]]]
puts [format "skew trim: %s sinks %.3f to %.3f ns before, %.3f to %.3f ns after %d steps (estimate on the post-route wires)" \
    $trim_clock {*}$trim_start_window {*}$trim_end_window [llength $trimmed]]

# USEFUL SKEW
# The skew trim looks at clock arrivals alone and can leave a long path
# between a late launch and an early capture: in runs record 18,
# u_dolp.quotient[6] at 2.67 ns to out_dolp[0] at 2.29 ns failed by 58 ps
# at the final stage. On the worst setup paths, the clock cell that drives
# the capture register goes one step slower, or the one that drives the
# launch register one step faster, or a cell up to four levels above them,
# whichever raises the worst setup slack most, while the sinks stay within the trim's aims, the fast corner's hold
# stays at or above the lesser of its value and zero, and the cell's loads
# stay under the clock slew bound.
set useful_steps 40
set useful_paths 50
set useful_levels 5

proc setup_worst {} { sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max] }
proc hold_worst {} { sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min] }

# The clock cells nearest a register's clock pin that the trim may step.
proc clock_cells {pin} {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[$inst findITerm CLK] eq "NULL"} { return {} }
    lrange [trim_path [trim_pin $inst CLK]] 0 [expr {$::useful_levels - 1}]
}

set penalty [trim_penalty $times]
set useful {}
for {set step 0} {$step < $useful_steps} {incr step} {
    set worst [setup_worst]
    if {$worst >= $setup_margin} break
    set hold [hold_worst]
    set candidates {}
    foreach path [find_timing_paths -path_delay max -group_path_count $useful_paths -endpoint_path_count 1 \
            -slack_max $setup_margin -sort_by_slack] {
        foreach cell [clock_cells [get_property $path endpoint]] { dict set candidates $cell -1 }
        foreach cell [clock_cells [get_property $path startpoint]] { dict set candidates $cell 1 }
    }
    set best {}
    set best_worst [expr {$worst + $trim_gain}]
    dict for {inst direction} $candidates {
        set master [[$inst getMaster] getName]
        set next [expr {[lsearch $trim_ladder $master] + $direction}]
        if {$next < 0 || $next >= [llength $trim_ladder]} continue
        replace_cell [$inst getName] [lindex $trim_ladder $next]
        set trial_worst [setup_worst]
        set trial_hold [hold_worst]
        set trial [trim_times [trim_below [[$inst findITerm A] getNet]] $times]
        set trial_penalty [trim_penalty $trial]
        set slew [trim_slew $inst]
        replace_cell [$inst getName] $master
        if {$trial_penalty > $penalty + 1e-6 || $trial_hold < min($hold, 0.0) || $slew > $clock_sink_slew} continue
        if {$trial_worst > $best_worst} {
            set best [list $inst [lindex $trim_ladder $next] $trial]
            set best_worst $trial_worst
        }
    }
    if {![llength $best]} break
    lassign $best inst next trial
    puts [format "useful skew %d: %s %s becomes %s, worst setup %.3f -> %.3f ns" \
        $step [$inst getName] [[$inst getMaster] getName] $next $worst $best_worst]
    replace_cell [$inst getName] $next
    lappend useful $inst
    set times $trial
}
puts [format "useful skew: %d steps, worst setup %.3f ns (estimate on the post-route wires)" [llength $useful] [setup_worst]]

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

# SETUP REPAIR
# The skew trim moves clock arrivals by up to 0.1 ns without looking at the
# data paths: on run p18 it took u_linebuf.sram_address[5] from +0.088 ns on
# the post-route extraction to -0.018 ns at the final stage (runs record 17).
# No later stage repairs setup. On the routed wires only cells are resized:
# with buffering the repair strung 17 sg13g2_buf_1 in series onto
# u_dolp.out_dolp[7]'s path (-0.105 ns on the post-route extraction, -0.298
# ns at the final stage), and with buffer removal and pin swaps it still
# read 45 to 60 ps worse than before it (runs record 18).
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization \
    -skip_buffering -skip_buffer_removal -skip_pin_swap -skip_gate_cloning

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
puts $report [format "skew trim: %d steps, %s sinks %.3f to %.3f ns before and %.3f to %.3f ns after (estimate)" \
    [llength $trimmed] $trim_clock {*}$trim_start_window {*}$trim_end_window]
puts $report "useful skew steps: [llength $useful]"
puts $report "cells changed, clock buffers included: [llength $changed]"
puts $report "rerouted nets: [dict size $rerouted]"
puts $report "detailed route violations: $violations"
puts $report "nets breaking an antenna rule: $antenna_nets"
close $report
puts [exec cat $stage_dir/clockslew.rpt]

close_stage clockslew
