# LIMITS
# The outline is drawn for 53% of the core at the floorplan, from the frozen
# netlist after scan replacement. That figure is held to within a point. The
# final placed figure, with the tree, repair, hold cells and diodes, is given
# for information with the room it leaves for the ECO.
set target 53.0   ;# percent
set lowest 52.0
set highest 54.0
set not_counted {sg13g2_fill_* sg13g2_decap_*}

set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/pds"}]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/final/pds_final.odb"}]
set floorplan_odb [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB)
    : "[file dirname [file dirname $odb]]/floorplan/pds_floorplan.odb"}]
set case [expr {[info exists ::env(CASE)] ? $::env(CASE) : ""}]

proc fail {message} {
    puts "FAIL utilization $message"
    exit 1
}

# DESIGN
foreach file [concat $floorplan_odb $odb $case] {
    if {![file readable $file]} { fail "cannot read $file" }
}
read_db $floorplan_odb
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no block in $floorplan_odb" }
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

proc count_area {block} {
    set cells 0
    set diodes 0
    set macros 0
    set skipped 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master getType] eq "CORE_SPACER" || [lsearch -glob $::not_counted $name] >= 0} {
            incr skipped
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
        if {[$master isBlock]} {
            incr macros
            set macro_area [expr {$macro_area + $area}]
        } else {
            incr cells
            if {[$master getType] eq "CORE_ANTENNACELL"} { incr diodes }
            set cell_area [expr {$cell_area + $area}]
        }
    }
    return [list $cells $diodes $macros $skipped $cell_area $macro_area]
}

lassign [count_area $block] cells diodes macros skipped cell_area macro_area
if {$cells == 0 || $cell_area <= 0} { fail "no standard cells in $floorplan_odb" }
if {$macros == 0} { fail "no macros in $floorplan_odb" }
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# FINAL PLACEMENT
set final_db [odb::dbDatabase_create]
odb::read_db $final_db $odb
set final_block [[$final_db getChip] getBlock]
lassign [count_area $final_block] final_cells final_diodes final_macros final_skipped final_cell_area final_macro_area
set final_core [$final_block getCoreArea]
set final_core_area [square_microns $final_core]
if {$final_cells == 0 || $final_macros == 0} { fail "no cells or macros in $odb" }
set final_utilization [expr {100.0 * ($final_cell_area + $final_macro_area) / $final_core_area}]
set free_area [expr {$final_core_area - $final_cell_area - $final_macro_area}]

# REPORT
puts "floorplan database $floorplan_odb"
puts [format "die %.2f x %.2f um, %.0f um2" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $die_area]
puts [format "core %.2f x %.2f um, %.0f um2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
puts [format "floorplan: standard cells %d, %.0f um2, macros %d, %.0f um2" $cells $cell_area $macros $macro_area]
puts [format "final placement ($odb): standard cells %d (%d antenna diodes), %.0f um2, utilization %.1f%% (information)" \
    $final_cells $final_diodes $final_cell_area $final_utilization]
puts [format "room left in the core after the final placement: %.0f um2 (%.1f%% of the core)" \
    $free_area [expr {100.0 * $free_area / $final_core_area}]]

# VERDICT
set figure [format "%.1f%% at the floorplan (band %.0f%% to %.0f%%, target %.0f%%)" $utilization $lowest $highest $target]
if {$utilization > $highest} { fail "$figure, above the band" }
if {$utilization < $lowest} { fail "$figure, below the band" }
puts "PASS utilization $figure"
