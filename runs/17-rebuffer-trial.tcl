source flow/common.tcl
read_db $build/grt/pds_grt.odb
set block [ord::get_db_block]
define_corners slow fast
read_liberty -corner slow $cell_lib_slow
read_liberty -corner slow $macro_lib_slow
read_liberty -corner fast $cell_lib_fast
read_liberty -corner fast $macro_lib_fast
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_wire_parasitics
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
proc wns {label} {
    puts [format "%s: slow setup WNS %.3f TNS %.3f, fast hold WNS %.3f" $label \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]] \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
}
estimate_parasitics -placement
wns "grt db, placement estimate"
set names {}
foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set out [[$inst findITerm X] getNet]
    set loads {}
    foreach it [$out getITerms] { if {[$it isInputSignal]} { lappend loads [$it getInst] } }
    set drv [[[$inst findITerm A] getNet] getFirstOutput]
    set chained 0
    if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} { set chained 1 }
    if {$drv ne "NULL" && [string match rebuffer* [[$drv getInst] getName]]} {
        set dn [[[$drv getInst] findITerm X] getNet]
        set dl 0
        foreach it [$dn getITerms] { if {[$it isInputSignal]} { incr dl } }
        if {$dl == 1} { set chained 1 }
    }
    if {$chained} { lappend names [$inst getName] }
}
puts "chained rebuffers: [llength $names]"
if {[llength $names]} { remove_buffers {*}$names }
detailed_placement
estimate_parasitics -placement
wns "chains removed, placement estimate"
foreach {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
global_route -congestion_iterations $congestion_iterations
estimate_parasitics -global_routing
wns "chains removed, global route"
unset_dont_use $hold_cells
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
wns "setup repaired"
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
set_dont_use $dont_use
repair_design -max_utilization $max_utilization -slew_margin $slew_margin -cap_margin $slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
wns "hold and design repaired"
set n 0
set chains {}
foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    incr n
}
# chains: rebuffer whose input driver is not a rebuffer, follow single loads
set longest 0
set hist {}
foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set drv [[[$inst findITerm A] getNet] getFirstOutput]
    if {$drv ne "NULL" && [string match rebuffer* [[$drv getInst] getName]]} continue
    set len 1
    set cur $inst
    while 1 {
        set out [[$cur findITerm X] getNet]
        set loads {}
        foreach it [$out getITerms] { if {[$it isInputSignal]} { lappend loads [$it getInst] } }
        if {[llength $loads] != 1 || ![string match rebuffer* [[lindex $loads 0] getName]]} break
        set cur [lindex $loads 0]; incr len
    }
    dict incr hist $len
}
puts "rebuffer cells $n, chains by length: [lsort -integer -stride 2 $hist]"
