# LIMITS
set clock pix_clk
set insertion_limit 3.0  ;# ns
set skew_limit 0.6       ;# ns
set info_clocks {apb_clk}
set corner slow
set mode_sdc constraints/pds_func.sdc
set listed 5

source flow/config.tcl
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/pds"}]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/final/pds_final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build/final/pds_final_max.spef"}]
set case [expr {[info exists ::env(CASE)] ? $::env(CASE) : ""}]

proc fail {message} {
    puts "FAIL clock_tree $message"
    exit 1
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
set inputs [list $odb $cell_lib_slow $macro_lib_slow $mode_sdc]
if {$spef ne "none"} { lappend inputs $spef }
if {$case ne ""} { lappend inputs $case }
foreach file $inputs {
    if {![file readable $file]} { fail "cannot read $file" }
}

# DESIGN AND CORNER
read_db $odb
define_corners $corner
read_liberty -corner $corner $cell_lib_slow
read_liberty -corner $corner $macro_lib_slow
if {[sta::find_scene $corner] eq "NULL"} { fail "no $corner corner" }
foreach cell [list sg13g2_buf_1 $macro_master] {
    if {[llength [get_lib_cells -quiet */$cell]] == 0} { fail "no Liberty cell $cell at the $corner corner" }
}

set ::clock_tree_built 1
read_sdc $mode_sdc
foreach name [concat $clock $info_clocks] {
    set found [get_clocks -quiet $name]
    if {[llength $found] == 0} { fail "no clock $name in $mode_sdc" }
    if {![sta::Clock_is_propagated $found]} { fail "$name is not propagated" }
}

# PARASITICS
if {$spef eq "none"} {
    set parasitics "placement estimate, not extracted"
    source flow/parasitics.tcl
    set_wire_parasitics
} else {
    set parasitics "from SPEF $spef"
    read_spef -corner $corner $spef
    set text [captured {report_parasitic_annotation -report_unannotated}]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        fail "cannot parse report_parasitic_annotation"
    }
    set clock_ports {}
    foreach found [all_clocks] {
        foreach port [get_property $found sources] { dict set clock_ports [get_full_name $port] 1 }
    }

    # Drivers are listed one space in, the loads of a partly annotated net two.
    set bare {}
    foreach line [split $text \n] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        if {[dict exists $clock_ports $name]} {
            lappend bare $name
            continue
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 0 && [llength [get_ports -quiet $name]] == 0} { fail "cannot find driver $name" }
        if {[llength $pin] && [llength [get_property $pin clocks]]} { lappend bare $name }
    }
    puts "SPEF leaves $unannotated drivers unannotated and $partial partly annotated, [llength $bare] of them on clock nets"
    if {[llength $bare]} { fail "clock nets without parasitics in $spef: [lrange $bare 0 4]" }
}

# CASE
# Nets that the case adds get no extracted parasitics.
if {$case ne ""} {
    puts "perturbed by $case"
    source $case
}
if {$spef eq "none"} { estimate_parasitics -placement }

# ARRIVALS
# Every flip-flop of the kit and the SRAM capture on the rising clock edge, so
# the late rise arrival less the clock's rise time is the insertion delay.
proc sink_arrivals {clock} {
    set rise [sta::time_sta_ui [lindex [sta::Clock_waveform [get_clocks $clock]] 0]]
    set arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        set clocks [lmap found [get_property $pin clocks] {get_name $found}]
        if {$clocks ne $clock} { fail "$name is clocked by [join $clocks ", "]" }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} { fail "no arrival at $name" }
        lappend arrivals [list $name [expr {$arrival - $rise}] [get_property $pin lib_pin_name]]
    }
    if {[llength $arrivals] == 0} { fail "no sinks of $clock" }
    return [lsort -real -index 1 $arrivals]
}

proc spread {arrivals} {
    set times [lmap sink $arrivals {lindex $sink 1}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [list $low $mean $high [expr {$high - $low}]]
}

set arrivals [sink_arrivals $clock]
set flops 0
set srams 0
foreach sink $arrivals {
    switch [lindex $sink 2] {
        CLK { incr flops }
        A_CLK { incr srams }
        default { fail "unexpected sink [lindex $sink 0]" }
    }
}
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} { incr macros }
}
if {$srams != $macros} { fail "$srams of $macros SRAM A_CLK pins on $clock" }
lassign [spread $arrivals] low mean high skew

# REPORT
puts "mode func ($mode_sdc), $corner corner, propagated clocks, late arrivals with the SDC derates"
puts "parasitics $parasitics"
puts [format "%s sinks: %d (%d flip-flop CLK, %d SRAM A_CLK)" $clock [llength $arrivals] $flops $srams]
puts [format "%s insertion: min %.3f mean %.3f max %.3f ns" $clock $low $mean $high]
puts [format "%s skew: %.3f ns, latest less earliest late arrival over the sinks" $clock $skew]

# report_clock_skew also counts the root gate's clock-gating check and adds
# the clock uncertainty, so it reads higher. Its -clocks option fails in this
# OpenROAD build, so every clock is reported and pix_clk picked out.
set text [captured [list report_clock_skew -scenes $corner -digits 3]]
if {![regexp "Clock $clock\\n(.*?)\\n\\s*(-?\[0-9.\]+) setup skew" $text -> terms kit_skew]} {
    fail "cannot parse report_clock_skew for $clock"
}
puts [format "%s report_clock_skew: %.3f ns" $clock $kit_skew]
foreach line [split $terms \n] {
    if {[regexp {latency|uncertainty|CRPR} $line]} { puts "    [string trim $line]" }
}

set count [expr {min($listed, [llength $arrivals])}]
set index 0
foreach sink [lrange [lreverse $arrivals] 0 [expr {$count - 1}]] {
    puts [format "latest %d %.3f ns %s" [incr index] [lindex $sink 1] [lindex $sink 0]]
}
set index 0
foreach sink [lrange $arrivals 0 [expr {$count - 1}]] {
    puts [format "earliest %d %.3f ns %s" [incr index] [lindex $sink 1] [lindex $sink 0]]
}

foreach name $info_clocks {
    set other [sink_arrivals $name]
    lassign [spread $other] other_low other_mean other_high other_skew
    puts [format "%s (information): %d sinks, insertion min %.3f mean %.3f max %.3f ns, skew %.3f ns" \
        $name [llength $other] $other_low $other_mean $other_high $other_skew]
}

# VERDICT
set figure [format "%s insertion %.3f ns, skew %.3f ns" $clock $high $skew]
set misses {}
if {$high > $insertion_limit} { lappend misses [format "insertion over %.1f ns" $insertion_limit] }
if {$skew > $skew_limit} { lappend misses [format "skew over %.1f ns" $skew_limit] }
set note [expr {$spef eq "none" ? " (placement estimate)" : ""}]
if {[llength $misses]} {
    fail "$figure, [join $misses " and "]$note"
}
puts [format "PASS clock_tree %s, limits %.1f and %.1f ns%s" $figure $insertion_limit $skew_limit $note]
