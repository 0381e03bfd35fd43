source flow/common.tcl
source flow/eco_config.tcl
set base_dir $::env(ECO_BASE)
read_db $base_dir/pds_final.odb

set block [ord::get_db_block]

# BASE INVENTORY
# Fill is left out of every count, since it is removed and placed again.
proc is_fill {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

set base_cells {}
foreach inst [$block getInsts] {
    if {[is_fill $inst]} continue
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set base_count [dict size $base_cells]
set cap [expr {$base_count * $eco_cap_percent / 100}]

# CORNERS
define_corners slow fast
read_liberty -corner slow $cell_lib_slow
read_liberty -corner slow $macro_lib_slow
read_liberty -corner fast $cell_lib_fast
read_liberty -corner fast $macro_lib_fast
read_spef -corner slow $base_dir/pds_final_max.spef
read_spef -corner fast $base_dir/pds_final_min.spef

# CONSTRAINTS
# The SDC is read after the SPEF, so that the port budgets count from the
# extracted clock arrivals.
set ::clock_tree_built 1
read_sdc $eco_sdc
set_dont_use $dont_use
set_wire_parasitics
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]

# FIGURES
set report [open $stage_dir/eco.rpt w]

proc report_lines {args} {
    set path $::stage_dir/report.tmp
    {*}$args > $path
    set file [open $path]
    set text [read $file]
    close $file
    file delete $path
    return $text
}

proc violations {text} {
    return [regexp -all -line {\(VIOLATED\)$} $text]
}

proc slow_nets {} {
    set text [report_lines report_check_types -max_slew -violators -digits 3]
    set nets {}
    foreach line [split $text \n] {
        if {![string match *(VIOLATED) $line]} continue
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
            fail "unparsed slew line: $line"
        }
        set pin [get_pins -quiet $name]
        set net [expr {[llength $pin] ? [get_nets -of_objects $pin] : [get_nets -of_objects [get_ports $name]]}]
        dict set nets [get_full_name $net] 1
    }
    return [list [violations $text] [dict keys $nets]]
}

proc timing_figures {label} {
    lassign [slow_nets] pins nets
    set row [list $label $pins [llength $nets]]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set thin [report_lines report_checks -path_delay min -scenes $corner -slack_max 0.0 -group_path_count 1000000 \
            -endpoint_path_count 1 -format end -digits 3]
        lappend row [violations $thin] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
    }
    puts $::report [format "%-15s %5d %5d | %5d %7.3f %8.3f %7.3f %7.3f | %5d %7.3f %8.3f %7.3f %7.3f" {*}$row]
    flush $::report
}

proc table_header {} {
    puts $::report [format "%-15s %5s %5s | %-45s | %s" "" "slew" "" "slow corner" "fast corner"]
    puts $::report [format "%-15s %5s %5s | %5s %7s %8s %7s %7s | %5s %7s %8s %7s %7s" \
        parasitics pins nets holds "WNS" "TNS" "hold" "TNS" holds "WNS" "TNS" "hold" "TNS"]
}

table_header
timing_figures "base SPEF"

# FROZEN CELLS
# The clock tree is frozen, so every clock net is kept from the repairs.
# Its cells stay unmarked, since a marked clock gate or SRAM stops buffering
# on their data pins (RSZ-3006), and are compared after the repair instead.
set clock_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set_dont_touch [get_nets [$net getName]]
    incr clock_nets
}
puts "frozen: $clock_nets clock nets"

# Registers, clock gates and SRAMs keep their masters: a resized sink would
# move its clock pin and reroute a clock net. Each such master's family is
# kept out of the repairs, and their data pins can still be buffered. The
# tree's buffers are protected by their dont_touch nets instead.
set sink_families {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} break
        if {$master eq $diode_cell} break
        dict set sink_families [regsub {_[0-9]+$} $master {_*}] 1
        break
    }
}
set_dont_use [dict keys $sink_families]
puts "kept masters: [dict keys $sink_families]"

# CHANGES
proc changes {} {
    set added {}
    set resized {}
    set moved {}
    set legalized {}
    set present {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_fill $inst]} continue
        set name [$inst getName]
        dict set present $name 1
        if {![dict exists $::base_cells $name]} {
            lappend added $inst
            continue
        }
        lassign [dict get $::base_cells $name] master location orient
        set shifted [expr {[$inst getLocation] ne $location || [$inst getOrient] ne $orient}]
        if {[[$inst getMaster] getName] ne $master} {
            lappend resized $inst
            if {$shifted} { lappend legalized $inst }
        } elseif {$shifted} {
            lappend moved $inst
        }
    }
    set removed [lmap name [dict keys $::base_cells] { if {[dict exists $present $name]} continue; set name }]
    return [list $added $resized $moved $removed $legalized]
}

proc lock_cells {keep} {
    set skip {}
    foreach inst $keep { dict set skip $inst 1 }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $skip $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    return $locked
}

proc release_cells {locked} {
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# CLOCK WIRE KEEP-OUT
# The clock nets keep their wires, so a new or moved cell must not stand
# under a clock wire on Metal1 or Metal2. On run p11b a new cell in a gap
# that fill had held, under a clock net's Metal2 segment, left shorts that
# the router could not clear, at whatever site of that gap the cell was put;
# on run p14 a new buffer under a clock net's Metal1 segment shorted to it
# (sign-off's routing and LVS checks; runs record 15). Every site under a
# clock net's Metal1 or Metal2 takes a placement blockage while cells are
# placed; base cells there are locked and stay.
set keepouts {}
set tech [[ord::get_db] getTech]
set keepout_layers [list [$tech findLayer Metal1] [$tech findLayer Metal2]]
set keepout_paths [odb::dbWirePathItr]
set keepout_path [odb::dbWirePath]
set keepout_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    $keepout_paths begin [$net getWire]
    while {[$keepout_paths getNextPath $keepout_path]} {
        while {[$keepout_paths getNextShape $keepout_shape]} {
            set shape [$keepout_shape cget -shape]
            if {[$shape isVia] || [$shape getTechLayer] ni $keepout_layers} continue
            lappend keepouts [odb::dbBlockage_create $block [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
}
puts "clock wire keep-outs: [llength $keepouts]"

# REPAIR
remove_fillers
set locked [lock_cells {}]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Unchanged nets keep their extracted parasitics, and every net that the
# repairs touch is estimated from placement. Estimates from the incremental
# global route stop on nets whose route misses a pin (RSZ-0074).
estimate_parasitics -placement
read_spef -corner slow $base_dir/pds_final_max.spef
read_spef -corner fast $base_dir/pds_final_min.spef

# The scan enables are held constant by the SDC, and repair_design skips
# constant nets, so their trees are repaired with the case analysis lifted.
set scan_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_controls
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin

# LONG WIRES
# repair_design sizes for the wire load that it estimates, and leaves nets
# whose routed wires are longer or more resistive than that over the limit.
# Each such net gets a buffer halfway from its driver to the centre of its
# loads, and repair_design then sizes the new stages.
proc pin_location {object} {
    if {[string match *dbBTerm* $object]} {
        lassign [$object getFirstPinLocation] found x y
    } else {
        lassign [$object getAvgXY] found x y
    }
    return [list $x $y]
}

set long_wire_master [[ord::get_db] findMaster $eco_long_wire_buffer]
set long_wires 0
for {set round 0} {$round < $eco_long_wire_rounds} {incr round} {
    set nets [lindex [slow_nets] 1]
    if {![llength $nets]} break
    foreach name $nets {
        set net [sta::sta_to_db_net [get_nets $name]]
        if {[$net isDoNotTouch]} continue
        set driver {}
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { set driver $bterm } else { lappend loads $bterm }
        }
        if {$driver eq "" || ![llength $loads]} continue
        set load_x 0.0
        set load_y 0.0
        foreach load $loads {
            lassign [pin_location $load] x y
            set load_x [expr {$load_x + $x / double([llength $loads])}]
            set load_y [expr {$load_y + $y / double([llength $loads])}]
        }
        lassign [pin_location $driver] x y
        set buffer [odb::dbInst_create $block $long_wire_master eco_wire_$long_wires]
        set output [odb::dbNet_create $block eco_wire_net_$long_wires]
        foreach load $loads {
            $load disconnect
            $load connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        $buffer setLocation [expr {round(($x + $load_x) / 2.0)}] [expr {round(($y + $load_y) / 2.0)}]
        $buffer setPlacementStatus PLACED
        incr long_wires
    }
    puts "long wires, round $round: [llength $nets] nets over the limit"
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
}
set_case_analysis 0 $scan_controls
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin -skip_buffer_removal
set_dont_use $dont_use
release_cells $locked
timing_figures "repair estimate"

lassign [changes] added resized moved removed
puts [format "after repair: %d added, %d resized, %d moved, %d removed, cap %d" \
    [llength $added] [llength $resized] [llength $moved] [llength $removed] $cap]
foreach inst $resized {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isOutputSignal]} {
            fail "clock cell [$inst getName] was resized"
        }
    }
}
if {[llength $added] + [llength $resized] > $cap} {
    fail [format "%d added and %d resized instances exceed the cap of %d" [llength $added] [llength $resized] $cap]
}

# LEGALIZATION
# Only new and resized cells may move. The repairs legalize on their own
# once a new cell stands off the rows, so every base cell is locked through
# them, and every unchanged one through the detailed placer.
set locked [lock_cells [concat $added $resized]]
detailed_placement
release_cells $locked
foreach keepout $keepouts { odb::dbBlockage_destroy $keepout }
check_placement -verbose

# REROUTED NETS
# Every signal net on a new, resized or moved cell loses its wires, and the
# incremental global route then guides it again.
lassign [changes] added resized moved removed
set rerouted {}
foreach inst [concat $added $resized $moved] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        dict set rerouted $net 1
    }
}
foreach net [dict keys $rerouted] {
    if {[$net getSigType] eq "CLOCK"} { fail "clock net [$net getName] is on a changed cell" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "rerouted: [dict size $rerouted] nets"
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt

# HELD CLOCK WIRES
# The detailed router rips up and moves clock wires next to the rerouted
# nets, whether they are dont_touch or FIXED. Every routed clock net is
# therefore special while the router runs, and its own wire is detached and
# attached again afterwards. Its vias are kept as special wires, and its
# segments and patches as obstructions, because the router reads a special
# rectangle as a path and extends it by half its width at both ends. Its route
# guides are dropped, since the router rejects the guides of a special net as
# unconnected (DRT-0218).
set held {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    set vias 0
    set obstructions {}
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
                incr vias
            } else {
                lappend obstructions [odb::dbObstruction_create $block [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }

    # The path iterator skips the router's patches, and getRect is not
    # wrapped for Tcl, so each patch is read from the wire's data: the RECT
    # entry holds the first offset and the next three entries the others.
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode != $odb::dbWireDecoder_RECT} continue
        lassign [$decoder getPoint] x y
        set id [$decoder getJunctionId]
        lassign [lmap offset {0 1 2 3} { $wire getData [expr {$id + $offset}] }] left bottom right top
        lappend obstructions [odb::dbObstruction_create $block [$decoder getLayer] \
            [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]]
    }
    $wire detach
    $net clearGuides
    $net setSpecial
    dict set held $net [list $wire $vias $obstructions]
}
puts "held: [dict size $held] clock nets"

# The router crashes writing the access points of special nets' pins when
# the database still holds access points of an earlier route
# (dbITerm::setAccessPoint), so they are removed before every route and
# computed again.
# A route still short of clean after 30 iterations (at most 4 on the bases
# so far, runs record 15) is stuck on shorts that it cannot clear.
set eco_route_iterations 30
proc route_held {} {
    foreach point [[ord::get_db_block] getAccessPoints] { odb::dbAccessPoint_destroy $point }
    detailed_route -output_drc $::stage_dir/drc.rpt -verbose 1 -droute_end_iter $::eco_route_iterations
}

# DETAILED ROUTE
route_held

# ANTENNAS
# Diodes for what the rerouted wires break, with every other cell locked
for {set round 0} {$round < $antenna_iterations} {incr round} {
    if {![check_antennas -report_file $stage_dir/antenna_$round.rpt]} break
    set locked [lock_cells {}]
    repair_antennas $diode_cell -iterations 1
    release_cells $locked
    route_held
}

# CLOCK WIRES BACK
# A held net that came back with a wire of its own or with other special
# wires was routed, and its base shapes would no longer be the only ones.
dict for {net saved} $held {
    lassign $saved wire vias obstructions
    set swires [$net getSWires]
    if {![$net isSpecial] || [$net getWire] ne "NULL" || [llength $swires] != 1
        || [llength [[lindex $swires 0] getWires]] != $vias} {
        fail "the detailed router changed the held clock net [$net getName]"
    }
    foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
    $net destroySWires
    $net clearSpecial
    $wire attach $net
}
set antenna_nets [check_antennas -report_file $stage_dir/antenna.rpt]
set drc_violations 0
if {[file exists $stage_dir/drc.rpt]} {
    set drc_violations [regexp -all -line {^violation type} [exec cat $stage_dir/drc.rpt]]
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# CAP
lassign [changes] added resized moved removed legalized
set kinds {}
foreach inst $added {
    set master [[$inst getMaster] getName]
    dict incr kinds [expr {
        [string match $hold_cells $master] ? "delay cells" :
        $master eq $diode_cell ? "diodes" : "buffers and others"}]
}
set changed [expr {[llength $added] + [llength $resized]}]
puts $report ""
puts $report [format "base instances without fill: %d, cap %d%%: %d" $base_count $eco_cap_percent $cap]
foreach kind [lsort [dict keys $kinds]] {
    puts $report [format "added %-18s %5d" $kind [dict get $kinds $kind]]
}
puts $report [format "added               %5d" [llength $added]]
puts $report [format "resized             %5d" [llength $resized]]
puts $report [format "added and resized   %5d of %d (%.2f%% of the base)" $changed $cap [expr {100.0 * $changed / $base_count}]]
puts $report [format "resized and moved   %5d" [llength $legalized]]
puts $report [format "moved unchanged     %5d" [llength $moved]]
puts $report [format "removed             %5d" [llength $removed]]
puts $report [format "rerouted nets       %5d" [dict size $rerouted]]
puts $report [format "held clock nets     %5d" [dict size $held]]
puts $report [format "router violations   %5d" $drc_violations]
puts $report [format "antenna nets        %5d" $antenna_nets]
set file [open $stage_dir/changed_cells.txt w]
foreach {kind cells} [list added $added resized $resized legalized $legalized moved $moved] {
    foreach inst $cells { puts $file "$kind [$inst getName] [[$inst getMaster] getName]" }
}
foreach name $removed { puts $file "removed $name" }
close $file
flush $report
if {$changed > $cap} { fail "$changed added and resized instances exceed the cap of $cap" }
if {[llength $removed]} { fail "[llength $removed] base cells removed, first [lindex $removed 0]" }
if {[llength $moved]} { fail "[llength $moved] unchanged base cells moved, first [[lindex $moved 0] getName]" }

# FROZEN EXCEPTIONS
# Sign-off holds the base's placement, and the resized cells that the
# detailed placer moved are its only exceptions. Its configuration includes
# this file.
set file [open $stage_dir/pds_eco_legalized.toml w]
puts $file {[frozen]}
puts $file "except = \[[join [lmap inst $legalized { format {'%s'} [string map {\\ {}} [$inst getName]] }] {, }]\]"
puts $file {reason = "resized cells that grew into their neighbours, moved by the ECO's detailed placer to the nearest legal site"}
close $file

# DATABASE
# Extraction drops the router's patches, so the database and the DEF are
# written ahead of it.
write_db $stage_dir/pds_eco.odb
write_def $stage_dir/pds_eco.def
write_verilog $stage_dir/pds_eco.v

# EXTRACTION
define_process_corner -ext_model_index 0 nominal
foreach {corner file} {slow max fast min} {
    extract_parasitics -ext_model_file $rcx_rules
    set factor [dict get $corner_capacitance $corner]
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef $stage_dir/pds_eco_$file.spef
}
read_spef -corner slow $stage_dir/pds_eco_max.spef
read_spef -corner fast $stage_dir/pds_eco_min.spef

# TIMING
puts $report ""
table_header
timing_figures "ECO SPEF"
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $stage_dir/worst_setup.rpt
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $stage_dir/worst_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
close $report
puts [exec cat $stage_dir/eco.rpt]

set seconds [expr {([clock milliseconds] - $stage_start) / 1000.0}]
set file [open $stage_dir/runtime.txt w]
puts $file [format "eco %.1f s" $seconds]
close $file
