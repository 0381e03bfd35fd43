set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/config.tcl"}]
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/pds"}]
source $settings

set failures 0
proc judge {ok what} {
    if {$ok} {
        puts "PASS  $what"
    } else {
        puts "FAIL  $what"
        incr ::failures
    }
}

# TARGETS
# Outline of the frozen netlist, 1.6:1 and inside the locked die area
set target_utilization 0.53
set target_aspect 1.6
set die_area_range {2695000 2775000}
set target_pin_sides {
    pix_clk    west  Metal3
    pix_rst_n  west  Metal3
    pix_in_    west  Metal3
    pix_out_   east  Metal3
    apb_       south Metal2
    scan_      south Metal2
}
set target_chains {pix_clk 7 apb_pclk 1}

# SETTINGS
lassign $die_size die_width die_height
set aspect [expr {$die_width / $die_height}]
judge [expr {abs($aspect / $target_aspect - 1) <= 0.002}] [format "settings: die %.2f x %.2f um, aspect %.4f" $die_width $die_height $aspect]
judge [expr {[concat {*}$pin_sides] eq [concat {*}$target_pin_sides]}] \
    "settings: pin sides [join $pin_sides]"
judge [expr {$scan_chains eq $target_chains}] "settings: scan chains $scan_chains"
judge [expr {$routing_layers eq {Metal1 Metal5}}] "settings: routing layers [join $routing_layers -]"
judge [expr {$rail_layer eq "Metal1" && $strap_layers eq {Metal5 TopMetal1} && $supply_pin_layer eq "TopMetal1"}] \
    "settings: grid on $rail_layer rails and [join $strap_layers ", "] straps, supply pins on $supply_pin_layer"

# FLOORPLAN UTILIZATION
proc utilization_of {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    return [expr {$area / ((double([$core xMax]) - [$core xMin]) * ([$core yMax] - [$core yMin]))}]
}

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $build/floorplan/pds_floorplan.odb
set floorplan_utilization [utilization_of [[$floorplan_db getChip] getBlock]]
judge [expr {abs($floorplan_utilization - $target_utilization) <= 0.01}] \
    [format "floorplan utilization %.1f%%" [expr {100 * $floorplan_utilization}]]

# PLACED DESIGN
read_db $build/place/pds_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
puts [format "INFO  placed utilization %.1f%%" [expr {100 * [utilization_of $block]}]]

# OUTLINE
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
lassign $die_area_range lowest highest
judge [expr {abs($width - $die_width) < 1e-3 && abs($height - $die_height) < 1e-3}] \
    [format "placed die %.2f x %.2f um as set" $width $height]
judge [expr {abs($width / $height / $target_aspect - 1) <= 0.002}] [format "placed die aspect %.4f" [expr {$width / $height}]]
judge [expr {$width * $height >= $lowest && $width * $height <= $highest}] [format "die area %.0f um2" [expr {$width * $height}]]

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
judge [expr {[llength $macros] == 12}] "[llength $macros] macros"

set orientations {}
set columns {}
set top 0
foreach inst $macros {
    lappend orientations [$inst getOrient]
    set box [$inst getBBox]
    dict incr columns [$box xMin]
    set top [expr {max($top, [$box yMax])}]
}
judge [expr {[lsort -unique $orientations] in {{MX R0} R0 MX}}] "macro orientations [lsort -unique $orientations]"
judge [expr {[dict size $columns] == 2 && [lindex [lsort -integer [dict keys $columns]] 0] == [$core xMin]}] \
    "macros in two columns from the west core edge"
judge [expr {[$core yMax] - $top < round(5 * $dbu)}] "macro array at the north core edge"

# Halos, open toward the pin edge, must hold no standard cell.
set halo [expr {round($macro_halo * $dbu)}]
set halo_boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    set y1 [expr {[$inst getOrient] eq "R0" ? [$box yMin] : [$box yMin] - $halo}]
    set y2 [expr {[$inst getOrient] eq "R0" ? [$box yMax] + $halo : [$box yMax]}]
    lappend halo_boxes [list [expr {[$box xMin] - $halo}] $y1 [expr {[$box xMax] + $halo}] $y2]
}
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach halo_box $halo_boxes {
        lassign $halo_box x1 y1 x2 y2
        if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
            lappend intruders [$inst getName]
            break
        }
    }
}
judge [expr {[llength $intruders] == 0}] "macro halos free of standard cells ([llength $intruders] inside)"

# PINS
set misplaced {}
set array_bottom [$core yMax]
foreach inst $macros { set array_bottom [expr {min($array_bottom, [[$inst getBBox] yMin])}] }
set pix_out_low [$die yMax]
set pix_out_high 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {[$box xMin] == [$die xMin]} {
        set edge west
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
    } else {
        set edge north
    }
    set wanted ""
    foreach {prefix target_edge target_layer} $target_pin_sides {
        if {[string first $prefix $name] == 0} { set wanted [list $target_edge $target_layer] }
    }
    if {[list $edge $layer] ne $wanted} { lappend misplaced "$name ($edge $layer)" }
    if {[string match pix_in_* $name] && [$box yMax] > $array_bottom} { lappend misplaced "$name (beside the array)" }
    if {[string match pix_out_* $name]} {
        set pix_out_low [expr {min($pix_out_low, [$box yMin])}]
        set pix_out_high [expr {max($pix_out_high, [$box yMax])}]
    }
}
judge [expr {[llength $misplaced] == 0}] "pin sides and layers [lrange $misplaced 0 4]"
judge [expr {$pix_out_high - $pix_out_low > 0.8 * ([$die yMax] - [$die yMin])}] "pix_out spread along the east edge"

# SCAN CHAINS
proc clock_port {net} {
    global clock_ports
    set name [$net getName]
    if {[info exists clock_ports($name)]} { return $clock_ports($name) }
    set port ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
    }
    if {$port eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set input [$inst findITerm CLK]
            if {$input eq "NULL"} { set input [$inst findITerm A] }
            if {$input ne "NULL" && [$input getNet] ne "NULL"} { set port [clock_port [$input getNet]] }
        }
    }
    set clock_ports($name) $port
    return $port
}

# Follow a net through buffers to the next scan input, else to a scan output.
proc next_link {net {want SCD}} {
    foreach iterm [$net getITerms] {
        if {$want eq "SCD" && [[$iterm getMTerm] getName] eq "SCD"} { return [list flop [$iterm getInst]] }
    }
    foreach bterm [$net getBTerms] {
        if {$want eq "port" && [string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_buf* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
            set found [next_link [[$inst findITerm X] getNet] $want]
            if {$found ne ""} { return $found }
        }
    }
    if {$want eq "SCD"} { return [next_link $net port] }
    return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} { incr scan_flops }
}
set chained 0
set lengths {}
set chain 0
foreach {port count} $target_chains {
    for {set n 0} {$n < $count} {incr n} {
        set problems {}
        set length 0
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set last ""
        while {1} {
            if {$net eq "NULL"} { lappend problems "broken after [$last getName]"; break }
            set link [next_link $net]
            if {$link eq ""} { lappend problems "broken at net [$net getName]"; break }
            lassign $link kind target
            if {$kind eq "port"} {
                if {$target ne "scan_out\[$chain\]"} { lappend problems "ends on $target" }
                break
            }
            incr length
            set last $target
            if {[clock_port [[$target findITerm CLK] getNet]] ne $port} {
                lappend problems "[$target getName] not on $port"
            }
            if {$length > $scan_flops} { lappend problems "loops"; break }
            set net [[$target findITerm Q] getNet]
        }
        if {$last ne "" && [string match *sync_meta* [$last getName]]} {
            lappend problems "ends on synchronizer [$last getName]"
        }
        judge [expr {[llength $problems] == 0 && $length > 0}] \
            "chain $chain on $port, $length flip-flops [lrange $problems 0 2]"
        dict lappend lengths $port $length
        incr chained $length
        incr chain
    }
}
judge [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flip-flops on chains"
dict for {port counts} $lengths {
    set counts [lsort -integer $counts]
    judge [expr {[lindex $counts end] - [lindex $counts 0] <= 1}] "chains on $port balanced ([join $counts ", "])"
}

set sync_scan 0
foreach inst [$block getInsts] {
    if {[string match $scan_keep_out [$inst getName]] && [$inst findITerm SCD] ne "NULL"} { incr sync_scan }
}
judge [expr {$sync_scan == 0}] "synchronizer first stages left out of scan"

# ROUTING LAYERS AND GRID
set tech [[ord::get_db] getTech]
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
judge [expr {$lowest eq "Metal1" && $highest eq "Metal5"}] "signal routing $lowest to $highest"

set grid_layers {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer ne "Metal1" || [$box getWireShapeType] ne "FOLLOWPIN"} { dict incr grid_layers $layer }
        }
    }
}
judge [expr {[lsort [dict keys $grid_layers]] eq {Metal5 TopMetal1}}] "grid straps on [lsort [dict keys $grid_layers]]"

set supply_layers {}
foreach net_name {VDD VSS} {
    foreach bterm [[$block findNet $net_name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { dict incr supply_layers [[$box getTechLayer] getName] }
        }
    }
}
judge [expr {[dict keys $supply_layers] eq "TopMetal1"}] "supply pins on [dict keys $supply_layers]"

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
