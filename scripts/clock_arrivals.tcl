source flow/config.tcl
set clock pix_clk
set corner slow
set mode_sdc constraints/pds_func.sdc

proc fail {message} {
    puts "FAIL clock_arrivals $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# Reports are caught as text. A failing command must not leave the redirect open.
proc captured {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$failed} { fail "[lindex $command 0]: $message" }
    return $text
}

# INPUTS
set build [setting BUILD_DIR build/pds]
set odb [setting ODB $build/final/pds_final.odb]
set spef [setting SPEF $build/final/pds_final_max.spef]
set cell_lib [setting CELL_LIB $cell_lib_slow]
set macro_lib [setting MACRO_LIB $macro_lib_slow]
set out_dir [setting OUT_DIR $build/analysis/clock_arrivals]
set inputs [list $odb $cell_lib $macro_lib $mode_sdc]
if {$spef ne "none"} { lappend inputs $spef }
foreach file $inputs {
    if {![file readable $file]} { fail "cannot read $file" }
}
file mkdir $out_dir

# DESIGN AND CORNER
read_db $odb
define_corners $corner
read_liberty -corner $corner $cell_lib
read_liberty -corner $corner $macro_lib
foreach cell [list sg13g2_buf_1 $macro_master] {
    if {[llength [get_lib_cells -quiet */$cell]] == 0} { fail "no Liberty cell $cell at the $corner corner" }
}

set ::clock_tree_built 1
read_sdc $mode_sdc
set found [get_clocks -quiet $clock]
if {[llength $found] == 0} { fail "no clock $clock in $mode_sdc" }
if {![sta::Clock_is_propagated $found]} { fail "$clock is not propagated" }

# PARASITICS
# The estimate is set up as scripts/check_clock_tree.tcl sets it up, so that
# both read the same arrivals.
if {$spef eq "none"} {
    set parasitics "placement estimate"
    source flow/parasitics.tcl
    set_wire_parasitics

    # The tree stage estimates clock wires with a scaled capacitance; the
    # same scale here shows what that stage saw.
    set clock_scale [setting CLOCK_WIRE_SCALE 1.0]
    if {$clock_scale != 1.0} {
        lassign $clock_wire_rc resistance capacitance
        set_wire_rc -corner $corner -clock -resistance $resistance \
            -capacitance [expr {$capacitance * [dict get $corner_capacitance $corner] * $clock_scale}]
        append parasitics ", clock wire capacitance x$clock_scale"
    }
    estimate_parasitics -placement
} else {
    set parasitics "SPEF $spef"
    read_spef -corner $corner $spef

    # Drivers are listed one space in, the loads of a partly annotated net two.
    set text [captured {report_parasitic_annotation -report_unannotated}]
    set clock_ports {}
    foreach other [all_clocks] {
        foreach port [get_property $other sources] { dict set clock_ports [get_full_name $port] 1 }
    }
    set bare {}
    foreach line [split $text \n] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        if {[dict exists $clock_ports $name]} {
            lappend bare $name
            continue
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin] && [llength [get_property $pin clocks]]} { lappend bare $name }
    }
    if {[llength $bare]} { fail "clock nets without parasitics in $spef: [lrange $bare 0 4]" }
}

# SINKS
# Sinks are chosen and timed as in scripts/check_clock_tree.tcl. Every
# edge-triggered clock pin of pix_clk counts, at its late rise arrival less
# the clock's rise time.
set rise [sta::time_sta_ui [lindex [sta::Clock_waveform $found] 0]]
set sinks {}
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set clocks [lmap other [get_property $pin clocks] {get_name $other}]
    if {$clocks ne $clock} { fail "$name is clocked by [join $clocks ", "]" }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} { fail "no arrival at $name" }
    lappend sinks [list $pin [expr {$arrival - $rise}]]
}
if {[llength $sinks] == 0} { fail "no sinks of $clock" }
set sinks [lsort -real -index 1 $sinks]

set block [ord::get_db_block]
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} { incr macros }
}
set srams [llength [lmap sink $sinks {
    if {[get_property [lindex $sink 0] lib_pin_name] ne "A_CLK"} continue
    set sink
}]]
if {$srams != $macros} { fail "$srams of $macros SRAM A_CLK pins on $clock" }

# TREE WALK
# A tree is followed up through buffers, delay cells, inverters and clock
# gates, as the own check follows it down.
set tree_cells {^sg13g2_(buf|dlygate|inv|slgcp|lgcp)}
set gate_cells {^sg13g2_(slgcp|lgcp)}
set root_gate [string map {\\ ""} $pix_root_gate]
set subtrees {}

proc plain {name} { string map {\\ ""} $name }

proc input_of {inst} {
    set master [[$inst getMaster] getName]
    set iterm [$inst findITerm [expr {[regexp $::gate_cells $master] ? "CLK" : "A"}]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "cannot follow the clock up through [plain [$inst getName]]" }
    return $iterm
}

# The output net of the nearest clock gate above a net, or - under the root
# gate or under none.
proc subtree_of {net} {
    set name [$net getName]
    if {[dict exists $::subtrees $name]} { return [dict get $::subtrees $name] }
    set driver [$net getFirstOutput]
    set result -
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp $::gate_cells $master]} {
            if {[plain [$inst getName]] ne $::root_gate} { set result [plain $name] }
        } elseif {[regexp $::tree_cells $master]} {
            set result [subtree_of [[input_of $inst] getNet]]
        }
    }
    dict set ::subtrees $name $result
    return $result
}

proc pin_arrival {name edge} {
    set arrival [get_property [get_pins $name] arrival_max_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} { fail "no arrival at $name" }
    expr {$arrival - $::rise}
}

# Clock cells between the port and a sink, port side first, each with its
# output net and late arrival. An inverter swaps the edge followed above it.
proc path_up {iterm} {
    set cells {}
    set edge rise
    while {1} {
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp $::tree_cells $master]} { fail "clock path passes [plain [$inst getName]] ($master)" }
        set pin "[plain [$inst getName]]/[[$driver getMTerm] getName]"
        lappend cells [list [plain [$inst getName]] $master [plain [$net getName]] [pin_arrival $pin $edge] $edge]
        if {[string match sg13g2_inv* $master]} { set edge [expr {$edge eq "rise" ? "fall" : "rise"}] }
        set iterm [input_of $inst]
        if {[llength $cells] > 200} { fail "clock path does not end" }
    }
    set ports [lmap bterm [$net getBTerms] { $bterm getName }]
    return [list [lreverse $cells] [join $ports ", "]]
}

# SINK TABLE
set handle [open $out_dir/sinks.tsv w]
puts $handle [join {sink register net branch subtree arrival_ns} \t]
foreach sink $sinks {
    lassign $sink pin arrival
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set net [$iterm getNet]
    if {$net eq "NULL"} { fail "[get_full_name $pin] has no net" }
    set driver [$net getFirstOutput]
    set branch [expr {$driver eq "NULL" ? "-" : [plain [[$driver getInst] getName]]}]
    puts $handle [join [list [plain [get_full_name $pin]] [plain [$inst getName]] [plain [$net getName]] \
        $branch [subtree_of $net] [format %.6f $arrival]] \t]
}
close $handle

# EXTREME PATHS
set handle [open $out_dir/paths.txt w]
puts $handle "$clock late arrivals, $corner corner, $mode_sdc with its derates, $parasitics"
foreach {label sink} [list latest [lindex $sinks end] earliest [lindex $sinks 0]] {
    lassign $sink pin arrival
    lassign [path_up [sta::sta_to_db_pin $pin]] cells port
    puts $handle ""
    puts $handle [format "%s sink %s at %.3f ns, %d clock cells from port %s" \
        $label [plain [get_full_name $pin]] $arrival [llength $cells] $port]
    puts $handle [format "  %-8s %-9s %-5s %-22s %-34s %s" arrival increment edge master instance net]
    set previous 0.0
    foreach cell $cells {
        lassign $cell name master net time edge
        puts $handle [format "  %8.3f %9.3f %-5s %-22s %-34s %s" $time [expr {$time - $previous}] $edge $master $name $net]
        set previous $time
    }
    puts $handle [format "  %8.3f %9.3f %-5s %-22s %s" $arrival [expr {$arrival - $previous}] rise sink [plain [get_full_name $pin]]]
}
close $handle

# SUMMARY
set low [lindex $sinks 0 1]
set high [lindex $sinks end 1]
puts [format "clock_arrivals: %s %d sinks, %.3f to %.3f ns, skew %.3f ns, %s" \
    $clock [llength $sinks] $low $high [expr {$high - $low}] $parasitics]
puts "clock_arrivals: wrote $out_dir/sinks.tsv and $out_dir/paths.txt"
