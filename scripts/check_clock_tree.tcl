# LIMITS
set clock pix_clk
# release 1.1 targets; release 1.0 was held to 3.0 and 0.6 ns
set insertion_limit 2.8  ;# ns
set skew_limit 0.5       ;# ns
set info_clocks {apb_clk}
set corner slow
set mode_sdc constraints/pds_func.sdc
set listed 5

source flow/config.tcl
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/pds"}]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/final/pds_final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build/final/pds_final_max.spef"}]
set case [expr {[info exists ::env(CASE)] ? $::env(CASE) : ""}]

# Free sink faults collected so far are printed as well, so that a later
# stop cannot hide them.
proc fail {message} {
    puts "FAIL clock_tree $message"
    if {[info exists ::free_faults]} {
        foreach fault $::free_faults { puts "FAIL clock_tree $fault" }
    }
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

# CLOCK TREE CELLS
# A tree is followed through buffers, delay cells, inverters and clock
# gates, and every other load ends it. Pin names are kept without escapes to match the timer.
set tree_cells {^sg13g2_(buf|dlygate|inv|slgcp|lgcp)}
set gate_cells {^sg13g2_(slgcp|lgcp)}
set block [ord::get_db_block]

proc plain {name} { string map {\\ ""} $name }

proc tree_below {net} {
    set nets {}
    set loads {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp $::tree_cells [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            } else {
                dict set loads "[plain [$inst getName]]/[[$iterm getMTerm] getName]" $iterm
            }
        }
    }
    return [list $nets $loads]
}

# FREE SINKS
# These flip-flops must keep their clock while the root gate is closed, or the
# block stays in reset or never wakes. Scan shift forces every gate open and
# hides such a fault, so the rule is checked on the connectivity and not in
# simulation. Each pattern must match exactly the given number of flip-flops,
# so a rename fails here instead of emptying the list.
set free_sinks {
    clk_en_q*           pix_clk  1
    u_pix_rst_sync.*    pix_clk  2
    u_apb_rst_sync.*    apb_pclk 2
    u_status_rst_sync.* pix_clk  2
}
set max_trace 200
set free_faults {}

set root [$block findInst $pix_root_gate]
if {$root eq "NULL"} { fail "no root gate $pix_root_gate" }
if {![regexp $gate_cells [[$root getMaster] getName]]} {
    fail "root gate $pix_root_gate is a [[$root getMaster] getName]"
}

# A clock gate passes the free clock only when an enable is held at 1 by a
# tie-high cell or the supply net. Any other gate can close.
proc tied_high {inst} {
    foreach pin {GATE SCE} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[$net getSigType] eq "POWER"} { return $pin }
        set drivers [lmap driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set driver
        }]
        if {[llength $drivers] == 1 && [[[[lindex $drivers 0] getInst] getMaster] getName] eq "sg13g2_tiehi"} {
            return $pin
        }
    }
    return ""
}

# Cells from a clock pin up to its port, the nearest first, each as instance,
# master and the enable tied high. The trace stops at the first input port or
# at any cell that is not part of a clock tree.
proc trace_up {iterm port} {
    set cells {}
    set closed {}
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return [list $cells $closed "stops at an unconnected pin"] }
        set ports [lmap bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "INPUT"} continue
            $bterm getName
        }]
        if {[llength $ports]} {
            if {$ports ne $port} { return [list $cells $closed "reaches port [join $ports ", "] instead of $port"] }
            return [list $cells $closed ""]
        }
        set drivers [lmap driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set driver
        }]
        if {[llength $drivers] != 1} {
            return [list $cells $closed "stops at net [plain [$net getName]] with [llength $drivers] drivers"]
        }
        set inst [[lindex $drivers 0] getInst]
        set name [plain [$inst getName]]
        set master [[$inst getMaster] getName]
        if {[regexp $::gate_cells $master]} {
            set open [tied_high $inst]
            if {$open eq ""} { lappend closed $name }
            lappend cells [list $inst $master $open]
            set input CLK
        } elseif {[regexp $::tree_cells $master]} {
            lappend cells [list $inst $master ""]
            set input A
        } else {
            return [list $cells $closed "passes $name ($master)"]
        }
        set iterm [$inst findITerm $input]
        if {$iterm eq "NULL"} { return [list $cells $closed "stops at $name without pin $input"] }
        if {[llength $cells] > $::max_trace} { return [list $cells $closed "does not reach $port in $::max_trace cells"] }
    }
}

proc describe {cell} {
    lassign $cell inst master open
    set name [plain [$inst getName]]
    if {$open eq ""} { return "$name ($master)" }
    return "$name ($master, $open tied high)"
}

set heads {}
foreach {pattern port count} $free_sinks {
    if {[$block findBTerm $port] eq "NULL"} {
        lappend free_faults "free sink port $port not found"
        continue
    }
    set flops {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match $pattern [plain [$inst getName]]] || ![$master isSequential]} continue
        if {[regexp $tree_cells [$master getName]] || [$inst findITerm CLK] eq "NULL"} continue
        lappend flops $inst
    }
    if {[llength $flops] != $count} {
        lappend free_faults "free sink $pattern matches [llength $flops] flip-flops, $count expected"
    }

    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] {
        set name [plain [$inst getName]]
        lassign [trace_up [$inst findITerm CLK] $port] cells closed problem
        set buffers [llength [lsearch -all -index 1 -regexp $cells {^sg13g2_buf}]]
        set delays [llength [lmap cell $cells {
            if {![regexp {^(delaybuf|clkdelay)_} [[lindex $cell 0] getName]]} continue
            set cell
        }]]
        set inverters [llength [lsearch -all -index 1 -regexp $cells {^sg13g2_inv}]]
        set gates [lmap cell $cells {
            if {![regexp $gate_cells [lindex $cell 1]]} continue
            describe $cell
        }]
        if {$problem ne ""} {
            set route "trace $problem"
        } elseif {[llength $cells]} {
            set route "from [plain [[lindex $cells end 0] getName]] to [plain [[lindex $cells 0 0] getName]]"
        } else {
            set route "directly on the port"
        }
        puts [format "free sink %s on %s: %d cells, %d buffers (%d delay cells), %d inverters, gates %s, %s" \
            $name $port [llength $cells] $buffers $delays $inverters \
            [expr {[llength $gates] ? [join $gates ", "] : "none"}] $route]
        foreach gate $closed { lappend free_faults "free sink $name behind gate $gate" }
        if {$problem ne ""} {
            lappend free_faults "free sink $name $problem"
        } elseif {[llength $cells] && [llength $closed] == 0} {
            dict set heads $port [lindex $cells end] 1
        }
    }
}

# The free branch is what the port drives ahead of the root gate.
foreach port [lsort -unique [lmap {pattern port count} $free_sinks {set port}]] {
    if {![dict exists $heads $port]} {
        puts "free branch of $port: no free sink reaches the port through a clock tree cell"
        continue
    }
    foreach head [dict keys [dict get $heads $port]] {
        set inst [lindex $head 0]
        set output [lindex [lmap iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set iterm
        }] 0]
        lassign [tree_below [$output getNet]] nets loads
        set delays 0
        foreach net [dict values $nets] {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [regexp {^(delaybuf|clkdelay)_} [[$driver getInst] getName]]} { incr delays }
        }
        puts [format "free branch of %s: %s on the port, %d sinks, %d delay cells" \
            $port [describe $head] [dict size $loads] $delays]
    }
}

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

# BRANCHES
# The figures below are for information and take no part in the verdict.

proc pin_arrival {clock name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} { fail "no pin $name" }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} { fail "no arrival at $name" }
    expr {$arrival - [sta::time_sta_ui [lindex [sta::Clock_waveform [get_clocks $clock]] 0]]}
}

proc branch_line {label times} {
    if {[llength $times] == 0} {
        puts [format "branch %-22s count 0" $label]
        return
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "branch %-22s count %5d min %.3f mean %.3f max %.3f ns" $label [llength $times] \
        $low [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high]
}

# Cells from the clock port down to a sink, the sink's own cell left out
proc path_cells {name} {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set cells {}
    while {1} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        lappend cells [$inst getName]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "cannot follow the clock path of $name at [$inst getName]" }
        if {[llength $cells] > 200} { fail "clock path of $name does not end" }
    }
    return $cells
}

set gate [$block findInst $pix_root_gate]
if {$gate eq "NULL"} { fail "no root gate $pix_root_gate" }
set gated_net [[$gate findITerm GCLK] getNet]
if {$gated_net eq "NULL"} { fail "$pix_root_gate has no output net" }
lassign [tree_below $gated_net] gated_nets gated_loads

set roots {}
foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend roots [pin_arrival $clock "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
    }
}
set gate_name [plain $pix_root_gate]
set gated_flops {}
set ungated_flops {}
set sram_clocks {}
set gated_srams 0
foreach sink $arrivals {
    lassign $sink name time pin
    set behind [dict exists $gated_loads $name]
    if {$pin eq "A_CLK"} {
        lappend sram_clocks $time
        incr gated_srams $behind
    } elseif {$behind} {
        lappend gated_flops $time
    } else {
        lappend ungated_flops $time
    }
}
branch_line "root gate CLK" [list [pin_arrival $clock $gate_name/CLK]]
branch_line "root gate GCLK" [list [pin_arrival $clock $gate_name/GCLK]]
branch_line "gated roots" $roots
branch_line "SRAM A_CLK" $sram_clocks
branch_line "gated flip-flops" $gated_flops
branch_line "ungated flip-flops" $ungated_flops
puts "branch SRAM A_CLK pins behind the root gate: $gated_srams of [llength $sram_clocks]"

foreach {label sink} [list latest [lindex $arrivals end] earliest [lindex $arrivals 0]] {
    set cells [path_cells [lindex $sink 0]]
    set delays [llength [lsearch -all -regexp $cells {^(delaybuf|clkdelay)_}]]
    puts [format "delay cells on the %s sink's path: %d of %d cells (%s)" $label $delays [llength $cells] [lindex $sink 0]]
}

# CLOCK TRANSITION
# Every pin of every net from the clock ports down to the sinks counts.
if {![info exists eco_transition]} { fail "no eco_transition in flow/config.tcl" }
set worst_slew 0.0
set worst_pin ""
set worst_net ""
set clock_nets 0
set slow_nets 0
foreach found [get_clocks [concat $clock $info_clocks]] {
    foreach port [get_property $found sources] {
        set net [[$block findBTerm [get_full_name $port]] getNet]
        lassign [tree_below $net] nets loads
        dict for {name net} $nets {
            incr clock_nets
            set net_worst 0.0
            foreach iterm [$net getITerms] {
                set pin_name "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
                set slew [get_property [get_pins $pin_name] slew_max]
                if {![string is double -strict $slew]} { fail "no slew at $pin_name" }
                set net_worst [expr {max($net_worst, $slew)}]
                if {$slew > $worst_slew} {
                    set worst_slew $slew
                    set worst_pin $pin_name
                    set worst_net [plain $name]
                }
            }
            if {$net_worst > $eco_transition} { incr slow_nets }
        }
    }
}
if {$clock_nets == 0} { fail "no clock nets found from the clock ports" }
puts [format "clock transition: worst %.3f ns at %s on %s, %d of %d clock nets of %s over %.1f ns" \
    $worst_slew $worst_pin $worst_net $slow_nets $clock_nets [join [concat $clock $info_clocks] " and "] $eco_transition]

# VERDICT
set figure [format "%s insertion %.3f ns, skew %.3f ns" $clock $high $skew]
set misses {}
if {$high > $insertion_limit} { lappend misses [format "insertion over %.1f ns" $insertion_limit] }
if {$skew > $skew_limit} { lappend misses [format "skew over %.1f ns" $skew_limit] }
set note [expr {$spef eq "none" ? " (placement estimate)" : ""}]
set faults {}
if {[llength $misses]} { lappend faults "$figure, [join $misses " and "]$note" }
foreach fault [concat $faults $free_faults] { puts "FAIL clock_tree $fault" }
if {[llength $faults] || [llength $free_faults]} { exit 1 }
puts [format "PASS clock_tree %s, limits %.1f and %.1f ns%s" $figure $insertion_limit $skew_limit $note]
