# LIMITS
set hold_limit 8.0  ;# percent of the standard-cell area
set hold_names {^hold[0-9]+$}
set delay_cells sg13g2_dlygate*
set not_counted {sg13g2_fill_* sg13g2_decap_*}

set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/pds"}]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/final/pds_final.odb"}]
set case [expr {[info exists ::env(CASE)] ? $::env(CASE) : ""}]

proc fail {message} {
    puts "FAIL hold_buffers $message"
    exit 1
}

# DESIGN
foreach file [concat $odb $case] {
    if {![file readable $file]} { fail "cannot read $file" }
}
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no block in $odb" }
set dbu [$block getDbUnitsPerMicron]

if {$case ne ""} {
    puts "perturbed by $case"
    source $case
}

# HOLD CELLS
# Hold repair names its cells hold<N>. A delay cell counts wherever it came
# from, so the clock tree's delay cells are counted too and the figure is an
# upper bound.
set cell_area 0.0
set hold_count 0
set hold_area 0.0
set by_master {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [lsearch -glob $not_counted $name] >= 0} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    set repair [regexp $hold_names [$inst getName]]
    if {!$repair && ![string match $delay_cells $name]} continue
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
    dict incr by_master "$name [expr {$repair ? "hold<N>" : "other"}]"
}
if {$cell_area <= 0} { fail "no standard-cell area in $odb" }
set share [expr {100.0 * $hold_area / $cell_area}]

# REPORT
puts "database $odb"
puts [format "standard-cell area %.0f um2, without macros, fill and decap" $cell_area]
puts [format "%-24s %-10s %6s" master origin count]
foreach key [lsort [dict keys $by_master]] {
    puts [format "%-24s %-10s %6d" {*}$key [dict get $by_master $key]]
}
puts [format "hold cells %d, %.0f um2, %.2f%% of the standard-cell area" $hold_count $hold_area $share]

# VERDICT
set figure [format "%d cells, %.0f um2, %.2f%% (limit %.0f%%)" $hold_count $hold_area $share $hold_limit]
if {$share >= $hold_limit} { fail "$figure, over the limit" }
puts "PASS hold_buffers $figure"
