source flow/common.tcl
read_db $build/route/pds_route.odb

set block [ord::get_db_block]

# CORNERS
define_corners slow fast
read_liberty -corner slow $cell_lib_slow
read_liberty -corner slow $macro_lib_slow
read_liberty -corner fast $cell_lib_fast
read_liberty -corner fast $macro_lib_fast
read_spef -corner slow $stage_dir/pds_route_max.spef
read_spef -corner fast $stage_dir/pds_route_min.spef

# SETUP
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_wire_parasitics
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use

proc report_slack {file label} {
    foreach corner {slow fast} {
        puts $file [format "%s, %-4s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $label $corner \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]] \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min]]]
    }
}

proc slew_violations {} {
    set path $::stage_dir/slew.tmp
    report_check_types -max_slew -max_capacitance -violators -digits 3 > $path
    set count [regexp -all -line {\(VIOLATED\)$} [exec cat $path]]
    file delete $path
    return $count
}

set report [open $stage_dir/postroute.rpt w]
report_slack $report "routed"
puts $report "routed, slew and capacitance violations: [slew_violations]"
report_check_types -max_slew -max_capacitance -violators -digits 3 > $stage_dir/electrical_before.rpt

# FROZEN CELLS
# The clock tree was balanced on its own, so its nets are kept from the
# repair.
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { set_dont_touch [get_nets [$net getName]] }
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# SRAM INPUTS
# The SRAM takes at most 0.595 ns on its inputs at the slow corner and
# 0.476 ns at the typical one, less than a long net gives after repair. An
# input pin read over two thirds of the slow limit gets a buffer of its own
# beside it.
set sram_input_slew 0.40  ;# ns
set sram_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set index 0
foreach sram [masters_named $macro_master] {
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
        set pin [sta::find_pin [string map {\\ ""} [$sram getName]]/[[$iterm getMTerm] getName]]
        if {[get_property $pin slew_max] <= $sram_input_slew} continue
        set buffer [odb::dbInst_create $block $sram_buffer sram_input_$index]
        set local [odb::dbNet_create $block sram_input_${index}_net]
        $iterm disconnect
        $iterm connect $local
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $local
        set box [$iterm getBBox]
        $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $buffer setPlacementStatus PLACED
        incr index
    }
}
global_connect
puts $report "SRAM inputs over $sram_input_slew ns given a buffer: $index"

# SLEW REPAIR
# Routed and extracted wires load some nets well past what the global route
# showed, so slew and capacitance are repaired once more on the extracted
# parasitics. Unchanged nets keep them, and new nets are estimated from
# placement, which the margin allows for. Estimates from the incremental
# global route stop on nets whose route misses a pin (RSZ-0074).
# New nets read up to 1.8 times their placement estimate once routed and
# extracted, so the margin here is wider than at global route.
set postroute_slew_margin 45
remove_fillers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
estimate_parasitics -placement
read_spef -corner slow $stage_dir/pds_route_max.spef
read_spef -corner fast $stage_dir/pds_route_min.spef
repair_design -max_utilization $max_utilization -slew_margin $postroute_slew_margin -cap_margin $postroute_slew_margin

# HOLD REPAIR
# Routed wires shift hold at the SRAM data inputs, which need about 1 ns.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
set_dont_use $dont_use

# LEGALIZATION
# Only new and resized cells may move, so every other cell is locked while
# the detailed placer runs.
proc changed_cells {} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::before $name]} {
            lappend changed $inst
        } elseif {[lindex [dict get $::before $name] 0] ne [[$inst getMaster] getName]
            || [lindex [dict get $::before $name] 1] ne [$inst getLocation]} {
            lappend changed $inst
        }
    }
    return $changed
}

set changed [changed_cells]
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
set changed [changed_cells]
set rerouted {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        dict set rerouted $net 1
    }
}
foreach net [dict keys $rerouted] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts $report "changed cells: [llength $changed], rerouted nets: [dict size $rerouted]"
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt

# DETAILED ROUTE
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
puts $report "detailed route violations: $violations"
puts $report "nets breaking an antenna rule: $antenna_nets"
close $report
puts [exec cat $stage_dir/postroute.rpt]

close_stage postroute
