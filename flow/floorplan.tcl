source flow/common.tcl
open_stage scan

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

# CORE SIZE
lassign $die_size die_width die_height
lassign $core_margin margin_x margin_y
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "cell and macro area %.0f um2, core %.2f x %.2f um" $area $core_width $core_height]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# MACROS
# Slot l of bank b sits on channel b, slots 0 and 1 in the west column and 2
# and 3 in the east one, the even slot above its channel (R0, pins down) and
# the odd slot below it (MX, pins up).
proc to_grid {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

set macros [masters_named $macro_master]
if {[llength $macros] != 12} {
    fail "expected 12 $macro_master instances, found [llength $macros]"
}
set macro_master_cell [[lindex $macros 0] getMaster]
set macro_width [expr {double([$macro_master_cell getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master_cell getHeight]) / $dbu}]
set core_left $margin_x
set core_top [expr {$margin_y + $core_height}]
set column_x [list $core_left \
    [expr {$core_left + [to_grid [expr {$macro_width + $macro_column_gap + $site_width - 1e-6}] $site_width]}]]

# Rows of the array from north to south, each a macro origin and orientation.
set rows {}
set top_edge $core_top
for {set bank 0} {$bank < 3} {incr bank} {
    set upper_y [expr {$margin_y + [to_grid [expr {$top_edge - $macro_height - $margin_y}] $row_height]}]
    set lower_y [expr {$margin_y + [to_grid [expr {$upper_y - $macro_channel - $macro_height - $margin_y}] $row_height]}]
    lappend rows [list $upper_y R0] [list $lower_y MX]
    set top_edge [expr {$lower_y - $macro_pair_gap}]
}
set array_bottom [lindex $rows end 0]
set array_right [expr {[lindex $column_x 1] + $macro_width}]

foreach inst $macros {
    if {![regexp {g_slot\\?\[(\d)\\?\]\.g_bank\\?\[(\d)\\?\]} [$inst getName] -> slot bank]} {
        fail "cannot tell slot and bank of [$inst getName]"
    }
    lassign [lindex $rows [expr {2 * $bank + $slot % 2}]] y orient
    set x [lindex $column_x [expr {$slot / 2}]]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# MACRO LEGALITY
set boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    set name [$inst getName]
    if {$x1 < round($margin_x * $dbu) || $y1 < round($margin_y * $dbu)
        || $x2 > round(($margin_x + $core_width) * $dbu) || $y2 > round(($margin_y + $core_height) * $dbu)} {
        fail "$name lies outside the core"
    }
    if {($x1 - round($margin_x * $dbu)) % round($site_width * $dbu)
        || ($y1 - round($margin_y * $dbu)) % round($row_height * $dbu)} {
        fail "$name is off the placement grid"
    }
    foreach {other ox1 oy1 ox2 oy2} $boxes {
        if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
            fail "$name overlaps $other"
        }
    }
    lappend boxes $name $x1 $y1 $x2 $y2
}

# ROWS
# Rows, and with them the Metal1 rails and fill, stop short of the SRAMs.
# The SRAM's Metal1 is all obstruction, and cells that abut its edge break the
# kit's well and implant spacing rules (NW.d, pSD.c) against its own devices.
cut_rows -halo_width_x $macro_row_gap -halo_width_y $macro_row_gap

# HALOS
# Each macro is ringed by a hard blockage except on its pin edge. The pin
# channels are closed to global placement alone (see the place stage).
proc blockage {x1 y1 x2 y2 {density 100}} {
    set x1 [expr {max($x1, $::margin_x)}]
    set y1 [expr {max($y1, $::margin_y)}]
    set x2 [expr {min($x2, $::margin_x + $::core_width)}]
    set y2 [expr {min($y2, $::margin_y + $::core_height)}]
    if {$x2 <= $x1 || $y2 <= $y1} { return }
    set dbu $::dbu
    set box [odb::dbBlockage_create [ord::get_db_block] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    if {$density < 100} {
        $box setSoft
        $box setMaxDensity $density
    }
}

foreach inst $macros {
    set box [$inst getBBox]
    set x1 [expr {double([$box xMin]) / $dbu}]
    set y1 [expr {double([$box yMin]) / $dbu}]
    set x2 [expr {double([$box xMax]) / $dbu}]
    set y2 [expr {double([$box yMax]) / $dbu}]
    if {[$inst getOrient] eq "R0"} {
        blockage [expr {$x1 - $macro_halo}] $y1 [expr {$x2 + $macro_halo}] [expr {$y2 + $macro_halo}]
    } else {
        blockage [expr {$x1 - $macro_halo}] [expr {$y1 - $macro_halo}] [expr {$x2 + $macro_halo}] $y2
    }
}


# PINS
proc ports_with_prefix {prefix} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string first $prefix $name] == 0} { lappend found $name }
    }
    return [lsort -dictionary $found]
}

set edges {west {} east {} south {} north {}}
set pin_layer {}
foreach {prefix edge layer} $pin_sides {
    foreach name [ports_with_prefix $prefix] {
        dict lappend edges $edge $name
        dict set pin_layer $name $layer
    }
}

# Spread pins evenly over a stretch of one edge.
proc spread_pins {names edge from to} {
    set count [llength $names]
    if {$count == 0} { return }
    set step [expr {($to - $from) / $count}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        set layer [dict get $::pin_layer $name]
        switch $edge {
            west  { set location [list 0 $along]; set size {1.0 0.3} }
            east  { set location [list $::die_width $along]; set size {1.0 0.3} }
            south { set location [list $along 0]; set size {0.3 1.0} }
            north { set location [list $along $::die_height]; set size {0.3 1.0} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# Pixel inputs enter low on the west edge, under the array.
set pix_in_top [expr {min($margin_y + 20.0 + $pix_in_span, $array_bottom - 10.0)}]
spread_pins [dict get $edges west] west [expr {$margin_y + 20.0}] $pix_in_top
spread_pins [dict get $edges east] east [expr {$margin_y + 20.0}] [expr {$die_height - $margin_y - 20.0}]
spread_pins [dict get $edges south] south [expr {$margin_x + 0.1 * $core_width}] [expr {$margin_x + 0.9 * $core_width}]
spread_pins [dict get $edges north] north [expr {$margin_x + 0.1 * $core_width}] [expr {$margin_x + 0.9 * $core_width}]

# REPORT
set report [open $stage_dir/floorplan.rpt w]
puts $report [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
puts $report [format "cell and macro area %.0f um2, utilization %.1f%%" $area [expr {100.0 * $area / ($core_width * $core_height)}]]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    set box [$inst getBBox]
    puts $report [format "%-48s %-3s %9.2f %9.2f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
close $report
puts [exec cat $stage_dir/floorplan.rpt]

close_stage floorplan
