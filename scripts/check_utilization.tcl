# LIMITS
# The floorplan is drawn for 53%. The band leaves seven points for the tree,
# repair, hold cells and antenna diodes added later, which the routing
# channels must still absorb. A figure under 45% means cells are missing from
# the database or the die was sized for another netlist.
set target 53.0   ;# percent
set lowest 45.0
set highest 60.0
set not_counted {sg13g2_fill_* sg13g2_decap_*}

set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/pds"}]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/final/pds_final.odb"}]
set case [expr {[info exists ::env(CASE)] ? $::env(CASE) : ""}]

proc fail {message} {
    puts "FAIL utilization $message"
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

# AREAS
proc square_microns {box} {
    return [expr {(double([$box xMax]) - [$box xMin]) * ([$box yMax] - [$box yMin]) / $::dbu / $::dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_area [square_microns $die]
set core_area [square_microns $core]
if {$core_area <= 0} { fail "zero core area" }

set cells 0
set diodes 0
set macros 0
set skipped 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] eq "CORE_SPACER" || [lsearch -glob $not_counted $name] >= 0} {
        incr skipped
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
    } else {
        incr cells
        if {[$master getType] eq "CORE_ANTENNACELL"} { incr diodes }
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$cells == 0 || $cell_area <= 0} { fail "no standard cells in $odb" }
if {$macros == 0} { fail "no macros in $odb" }
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# REPORT
puts "database $odb"
puts [format "die %.2f x %.2f um, %.0f um2" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $die_area]
puts [format "core %.2f x %.2f um, %.0f um2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
puts [format "standard cells %d (%d antenna diodes), %.0f um2" $cells $diodes $cell_area]
puts [format "macros %d, %.0f um2" $macros $macro_area]
puts "fill and decap cells left out: $skipped"
puts [format "utilization %.1f%% of the core, target %.0f%%" $utilization $target]

# VERDICT
set figure [format "%.1f%% (band %.0f%% to %.0f%%, target %.0f%%)" $utilization $lowest $highest $target]
if {$utilization > $highest} { fail "$figure, above the band" }
if {$utilization < $lowest} { fail "$figure, below the band" }
puts "PASS utilization $figure"
