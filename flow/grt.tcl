source flow/common.tcl
read_db $build/cts/pds_cts.odb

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

# SRAM ANTENNAS
# The SRAM's abstract carries no antenna values, so check_antennas never sees
# a long net into or out of it. Every such net gets a diode beside each gate
# that it reaches, at the SRAM pin for inputs and at the loads for outputs.
# Nets from tie cells are left alone.
proc driver_master {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[[$iterm getInst] getMaster] getName] }
    }
    return ""
}

set diode_master [[ord::get_db] findMaster $diode_cell]
set guarded {}
foreach sram [masters_named $macro_master] {
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[$iterm isInputSignal]} {
            if {![string match sg13g2_tie* [driver_master $net]]} { lappend guarded $iterm }
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {$load ne $iterm && [$load isInputSignal]} { lappend guarded $load }
            }
        }
    }
}
set index 0
foreach iterm $guarded {
    set box [$iterm getBBox]
    set diode [odb::dbInst_create $block $diode_master sram_antenna_$index]
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    incr index
}
puts "sram antennas: $index diodes"
global_connect
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
# Under overflow the global router drops the tree's non-default rule one
# clock net per round of rip-up, so it never ends. Clock nets are routed with
# the default rule instead.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $stage_dir/congestion.rpt -congestion_iterations $congestion_iterations \
    -verbose
estimate_parasitics -global_routing
set report $stage_dir/grt.rpt
set file [open $report w]
proc report_slack {file label} {
    foreach corner {slow fast} {
        puts $file [format "%s, %-4s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $label $corner \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]] \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min]]]
    }
}
report_slack $file "global route"
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 3 > $stage_dir/top_setup_before_repair.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 3 > $stage_dir/top_hold_before_repair.rpt

# REPAIR ON ROUTED PARASITICS
# Routed wires add hold delay to some paths and take it from others, so
# setup and hold are repaired once more before detailed routing.
repair_design -max_utilization $max_utilization -slew_margin $slew_margin -cap_margin $slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_design.rpt
estimate_parasitics -global_routing
unset_dont_use $hold_cells
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
set_dont_use $dont_use

# Hold buffers are weak drivers on nets that were repaired without them.
repair_design -max_utilization $max_utilization -slew_margin $slew_margin -cap_margin $slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair.rpt
estimate_parasitics -global_routing
report_slack $file "after repair"
close $file
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $stage_dir/worst_setup.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 3 > $stage_dir/top_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 3 > $stage_dir/top_hold.rpt
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $stage_dir/worst_hold.rpt

# ANTENNAS
# Detailed routing lengthens some nets past the global route's estimate, so
# the repair keeps a margin under the rule.
repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
check_antennas -report_file $stage_dir/antenna.rpt
puts [exec cat $report]

close_stage grt
