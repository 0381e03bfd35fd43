source flow/config.tcl

proc fail {message} {
    puts "FAIL cell_breakdown $message"
    exit 1
}

# INPUTS
foreach name {FINAL_ODB PLACE_ODB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    if {![file readable $::env($name)]} { fail "cannot read $::env($name)" }
}
set final_odb $::env(FINAL_ODB)
set place_odb $::env(PLACE_ODB)

# Both databases are held at once, the placed one outside the main session.
read_db $final_odb
set final_block [ord::get_db_block]
set place_db [odb::dbDatabase_create]
odb::read_db $place_db $place_odb
set place_chip [$place_db getChip]
if {$place_chip eq "NULL"} { fail "no design in $place_odb" }
set place_block [$place_chip getBlock]
if {[$place_block getName] ne [$final_block getName]} {
    fail "$place_odb holds [$place_block getName], $final_odb holds [$final_block getName]"
}
set dbu [$final_block getDbUnitsPerMicron]

# KINDS
# Fill, decap and tap cells are left out of every count.
proc area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

proc is_filler {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master]
        || [string match *tap* $master] || [string match FILLER_* [$inst getName]]}
}

proc added_kind {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master]} { return "tie cells" }
    if {$master eq $::diode_cell || [regexp {^(ANTENNA_|sram_antenna_)} $name]} { return "antenna diodes" }
    if {[regexp {^(clkbuf_|delaybuf_|clkfan_|clkload)} $name]} { return "clock tree" }
    if {[regexp {^hold[0-9]+$} $name]} { return "hold buffers" }
    if {[regexp {^(place|wire|split|rebuffer|fanout|load_slew|clone|input|output|net)[0-9]+$} $name]} {
        return "timing and slew repair buffers"
    }
    return other
}

set placed {}
foreach inst [$place_block getInsts] {
    if {[is_filler $inst]} continue
    dict set placed [$inst getName] [$inst getMaster]
}

set kinds {}
set area_of {}
set final_count 0
set final_area 0.0
set resized 0
set resize_area 0.0
set kept 0
foreach inst [$final_block getInsts] {
    if {[is_filler $inst]} continue
    set master [$inst getMaster]
    incr final_count
    set final_area [expr {$final_area + [area $master]}]
    set name [$inst getName]
    if {[dict exists $placed $name]} {
        incr kept
        set before [dict get $placed $name]
        if {[$before getName] ne [$master getName]} {
            incr resized
            set resize_area [expr {$resize_area + [area $master] - [area $before]}]
        }
        dict unset placed $name
        continue
    }
    set kind [added_kind $inst]
    dict incr kinds $kind
    if {![dict exists $area_of $kind]} { dict set area_of $kind 0.0 }
    dict set area_of $kind [expr {[dict get $area_of $kind] + [area $master]}]
}
set removed [dict size $placed]
set removed_area 0.0
dict for {name master} $placed { set removed_area [expr {$removed_area + [area $master]}] }
set place_count [expr {$kept + $removed}]
set place_area [expr {$final_area - $resize_area + $removed_area}]
dict for {kind count} $kinds { set place_area [expr {$place_area - [dict get $area_of $kind]}] }
if {$kept == 0} { fail "no instance of $place_odb is found in $final_odb" }

# TABLE
set rows {}
set added 0
set added_area 0.0
foreach kind {"clock tree" "hold buffers" "timing and slew repair buffers" "antenna diodes" "tie cells" other} {
    set count [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
    set cells_area [expr {[dict exists $kinds $kind] ? [dict get $area_of $kind] : 0.0}]
    incr added $count
    set added_area [expr {$added_area + $cells_area}]
    lappend rows [list $kind $count [format %.0f $cells_area]]
}
lappend rows [list "added" $added [format %.0f $added_area]]
lappend rows [list "resized (area change)" $resized [format %+.0f $resize_area]]
lappend rows [list "removed" $removed [format %.0f $removed_area]]
lappend rows [list [file tail $place_odb] $place_count [format %.0f $place_area]]
lappend rows [list [file tail $final_odb] $final_count [format %.0f $final_area]]

set widths {4 5 8}
foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
puts "Cells added between $place_odb and $final_odb. Fill, decap and tap cells are not counted."
puts ""
puts $rule
puts [format "%-*s  %*s  %*s" [lindex $widths 0] kind [lindex $widths 1] cells [lindex $widths 2] "area um2"]
puts $rule
foreach row $rows {
    puts [format "%-*s  %*s  %*s" [lindex $widths 0] [lindex $row 0] [lindex $widths 1] [lindex $row 1] [lindex $widths 2] [lindex $row 2]]
}
puts $rule
