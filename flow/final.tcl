source flow/common.tcl
read_db $build/clockslew/pds_clockslew.odb

set block [ord::get_db_block]

# CORNERS
define_corners slow fast
read_liberty -corner slow $cell_lib_slow
read_liberty -corner slow $macro_lib_slow
read_liberty -corner fast $cell_lib_fast
read_liberty -corner fast $macro_lib_fast

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# DATABASE
# Extraction drops the router's patches, so the database and the DEF are
# written ahead of it.
write_db $stage_dir/pds_final.odb
write_def $stage_dir/pds_final.def
write_verilog $stage_dir/pds_final.v

# EXTRACTION
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 nominal
foreach {corner file} {slow max fast min} {
    extract_parasitics -ext_model_file $rcx_rules
    set factor [dict get $corner_capacitance $corner]
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef $stage_dir/pds_final_$file.spef
}
read_spef -corner slow $stage_dir/pds_final_max.spef
read_spef -corner fast $stage_dir/pds_final_min.spef

# TIMING
set report $stage_dir/final.rpt
set file [open $report w]
foreach corner {slow fast} {
    puts $file [format "%-4s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]] \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min]]]
}
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $stage_dir/worst_setup.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 3 > $stage_dir/top_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 3 > $stage_dir/top_hold.rpt
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $stage_dir/worst_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt

# ECO CANDIDATES
# Hold endpoints that the ECO grade's extra uncertainty would break at the
# fast corner
report_checks -path_delay min -scenes fast -slack_max $eco_extra_hold -group_path_count 1000000 \
    -endpoint_path_count 1 -format end -digits 3 > $stage_dir/hold_margin.rpt
set thin_hold [regexp -all -line {^\S+ \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ \(\S+\)$} [exec cat $stage_dir/hold_margin.rpt]]

# Nets over the transition limit of the ECO, found by tightening the SDC's limit
set_max_transition $eco_transition [current_design]
report_check_types -max_slew -violators -digits 3 > $stage_dir/transition.rpt
set slow_nets {}
foreach line [split [exec cat $stage_dir/transition.rpt] \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -of_objects $pin] : [get_nets -of_objects [get_ports $name]]}]
    dict set slow_nets [get_full_name $net] 1
}

set instances 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} { incr instances }
}
puts $file [format "nets over %.1f ns of transition: %d" $eco_transition [dict size $slow_nets]]
puts $file [format "hold endpoints under %.0f ps of slack at the fast corner: %d" [expr {$eco_extra_hold * 1000}] $thin_hold]
puts $file [format "instances without fill: %d, ECO cap of 3%%: %d" $instances [expr {$instances * 3 / 100}]]
close $file
puts [exec cat $report]

set seconds [expr {([clock milliseconds] - $stage_start) / 1000.0}]
set file [open $stage_dir/runtime.txt w]
puts $file [format "final %.1f s" $seconds]
close $file
