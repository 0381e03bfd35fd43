source flow/common.tcl
open_stage pdn

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SETUP
read_sdc $flow_sdc
# Wire parasitics come from the kit's LEF layer values, which read somewhat
# optimistic against extraction.
set_wire_parasitics
set_routing_layers -signal [join $routing_layers -]
set_dont_use $dont_use

# CAPTURE REGISTERS
# A_DOUT settles late, and each read word fans out to four ages of the bank
# mux, so the placer pulls capture registers away from their SRAM and the read
# nets then cross the array. Each capture register is placed in the rows at its
# own SRAM's pin edge, under its A_DOUT pin, and held there through global
# placement.
proc row_at {y} {
    foreach row [[ord::get_db_block] getRows] {
        if {[lindex [$row getOrigin] 1] == $y} { return $row }
    }
    fail "no row at y = $y"
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_x [[$block getCoreArea] xMin]
set core_y [[$block getCoreArea] yMin]
set row_gap [expr {round($macro_row_gap * [$block getDbUnitsPerMicron])}]
set captured {}
foreach sram [masters_named $macro_master] {
    set box [$sram getBBox]
    set pins {}
    foreach iterm [$sram getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        set loads {}
        foreach load [[$iterm getNet] getITerms] {
            if {$load ne $iterm && [$load isInputSignal]} { lappend loads [$load getInst] }
        }
        if {[llength $loads] != 1} {
            fail "[$sram getName]/[[$iterm getMTerm] getName] drives [llength $loads] loads, not one capture register"
        }
        set pin [$iterm getBBox]
        lappend pins [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [lindex $loads 0]]
    }
    set index 0
    foreach entry [lsort -integer -index 0 $pins] {
        lassign $entry pin_x flop
        set depth [expr {$index % $capture_rows}]
        if {[$sram getOrient] eq "R0"} {
            set edge [expr {$core_y + ([$box yMin] - $row_gap - $core_y) / $row_height * $row_height}]
            set y [expr {$edge - ($depth + 1) * $row_height}]
        } else {
            set edge [expr {$core_y + ([$box yMax] + $row_gap - $core_y + $row_height - 1) / $row_height * $row_height}]
            set y [expr {$edge + $depth * $row_height}]
        }
        set width [[$flop getMaster] getWidth]
        set x [expr {$core_x + ($pin_x - $width / 2 - $core_x) / $site_width * $site_width}]
        $flop setOrient [[row_at $y] getOrient]
        $flop setLocation $x $y
        $flop setPlacementStatus FIRM
        lappend captured $flop
        incr index
    }
}
puts "capture registers placed at their SRAM pins: [llength $captured]"

# CHANNELS
# Global placement puts the bank mux, which joins words of all three pin
# channels, into the middle channel, and its inputs then cross SRAMs, which
# leave no vertical track. The channels are closed to global placement, so
# the mux goes east of the array, and opened again for the tie, clock and
# hold cells that belong at the SRAM pins.
set channels {}
foreach lower [masters_named $macro_master] {
    if {[$lower getOrient] ne "MX"} continue
    set bottom [[$lower getBBox] yMax]
    set top {}
    foreach upper [masters_named $macro_master] {
        set y [[$upper getBBox] yMin]
        if {[$upper getOrient] eq "R0" && $y > $bottom && ($top eq "" || $y < $top)} { set top $y }
    }
    if {$top eq ""} { fail "no SRAM faces [$lower getName] across its channel" }
    dict set channels $bottom $top
}
set array_right 0
foreach sram [masters_named $macro_master] {
    set array_right [expr {max($array_right, [[$sram getBBox] xMax])}]
}
set closed {}
dict for {bottom top} $channels {
    lappend closed [odb::dbBlockage_create $block $core_x $bottom $array_right $top]
}
puts "pin channels closed to global placement: [llength $closed]"

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
foreach flop $captured { $flop setPlacementStatus PLACED }
foreach box $closed { odb::dbBlockage_destroy $box }

# SCAN CHAINS
# Chains are stitched here by location, since sign-off does not trace them.
# A flip-flop belongs to the clock port that its tree starts from.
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
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set port [clock_port [$input getNet]]
            }
        }
    }
    set clock_ports($name) $port
    return $port
}

# Flip-flops in bands of equal count from south to north, each band walked
# in strips of alternating direction.
proc order_chains {flops count strip} {
    set placed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        lappend placed [list $flop $x $y]
    }
    set placed [lsort -integer -index 2 $placed]
    set total [llength $placed]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set band [lrange $placed $first $last]
        set base [lindex $band 0 2]
        set keyed {}
        foreach entry $band {
            lassign $entry flop x y
            set row [expr {($y - $base) / $strip}]
            lappend keyed [list $flop [expr {$row % 2 ? -$x : $x}] $row]
        }
        set walk {}
        foreach entry [lsort -integer -index 2 [lsort -integer -index 1 $keyed]] {
            lappend walk [lindex $entry 0]
        }
        lappend chains $walk
    }
    return $chains
}

# Remove cells left driving nothing after the scan outputs were rewired.
proc remove_dangling {net} {
    if {[llength [$net getBTerms]] > 0} return
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0} return
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs { remove_dangling $input }
    }
}

set scan_masters [dict values $scan_swap]
set domains {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    dict lappend domains [clock_port [[$inst findITerm CLK] getNet]] $inst
}
foreach port [dict keys $domains] {
    if {![dict exists $scan_chains $port]} {
        fail "scan flip-flops on clock '$port', which has no chains"
    }
}

set chain 0
set chain_report {}
foreach {port count} $scan_chains {
    foreach flops [order_chains [dict get $domains $port] $count [expr {round(40.0 * $dbu)}]] {
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $net
        }
        foreach flop $flops {
            [$flop findITerm SCD] connect $net
            set net [[$flop findITerm Q] getNet]
        }
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set old [$scan_out getNet]
        $scan_out disconnect
        remove_dangling $old
        $scan_out connect $net
        lappend chain_report [format "chain %d  %-9s %5d flip-flops  %s .. %s" $chain $port [llength $flops] \
            [[lindex $flops 0] getName] [[lindex $flops end] getName]]
        incr chain
    }
}
puts [join $chain_report \n]

# REPAIR
estimate_parasitics -placement
check_constraints $stage_dir/check_setup.rpt
buffer_ports -inputs -outputs
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# TIE SHARING
# Every flip-flop without a reset ties its RESET_B high, and repair_tie_fanout
# leaves one tie cell per pin. Neighbouring pins share one tie instead, up to
# the kit's fanout limit, within a square of tie_share_span.
proc share_ties {master port} {
    global tie_share_fanout tie_share_span dbu
    set block [ord::get_db_block]
    set span [expr {round($tie_share_span * $dbu)}]
    set buckets {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set net [[$inst findITerm $port] getNet]
        if {$net eq "NULL"} continue
        lassign [$inst getLocation] x y
        dict lappend buckets "[expr {$x / $span}],[expr {$y / $span}]" $inst
    }
    set removed 0
    dict for {key ties} $buckets {
        for {set first 0} {$first < [llength $ties]} {incr first $tie_share_fanout} {
            set group [lrange $ties $first [expr {$first + $tie_share_fanout - 1}]]
            set keep [[[lindex $group 0] findITerm $port] getNet]
            foreach tie [lrange $group 1 end] {
                set net [[$tie findITerm $port] getNet]
                foreach iterm [$net getITerms] {
                    if {[$iterm getInst] eq $tie} continue
                    $iterm disconnect
                    $iterm connect $keep
                }
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $net
                incr removed
            }
        }
    }
    puts "share_ties $master: removed $removed tie cells"
}
share_ties sg13g2_tiehi L_HI
share_ties sg13g2_tielo L_LO
repair_design -max_utilization $max_utilization
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report $stage_dir/place.rpt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $stage_dir/worst_path.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 > $stage_dir/worst_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt

# Cell count by kind and area
set kinds {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    switch -glob $master {
        sg13g2_sdf*    { set kind "scan flip-flop" }
        sg13g2_df*     { set kind "flip-flop" }
        sg13g2_slgcp*  { set kind "clock gate" }
        sg13g2_buf*    { set kind "buffer" }
        sg13g2_inv*    { set kind "inverter" }
        sg13g2_tie*    { set kind "tie" }
        RM_*           { set kind "macro" }
        default        { set kind "logic" }
    }
    dict incr kinds $kind
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die [$block getDieArea]
set file [open $report a]
puts $file [format "die %.2f x %.2f um, core area %.0f um2" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $core_area]
puts $file [format "cell area %.0f um2, macro area %.0f um2, utilization %.1f%%" \
    $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $file "\ncells by kind"
dict for {kind count} $kinds { puts $file [format "  %-16s %6d" $kind $count] }
puts $file "  [format "%-16s %6d" total [llength [$block getInsts]]]"
puts $file "\n[join $chain_report \n]"
close $file
puts [exec cat $report]

write_def $stage_dir/pds_place.def
close_stage place
