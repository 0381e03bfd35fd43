source flow/config.tcl
set mode_sdc constraints/pds_func.sdc
set corner slow
set sram_share 0.8  ;# of the pin's own Liberty limit
set worst_listed 20

proc fail {message} {
    puts "FAIL slew_kinds $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    return $::env($name)
}

# INPUTS
set odb [setting ODB]
set report [setting SLEW_REPORT]
set output [setting OUTPUT]
set spef [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne "" ? $::env(SPEF) : [file join [file dirname $odb] pds_final_max.spef]}]
foreach file [list $odb $report $spef $cell_lib_slow $macro_lib_slow $mode_sdc] {
    if {![file readable $file]} { fail "cannot read $file" }
}

# SLEW REPORT
# Every line must be a heading, a rule or a violation. A pin listed in both
# the worst-pin section and the full list is counted once.
set violations {}
set sections 0
set handle [open $report]
set number 0
while {[gets $handle line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq ""} continue
    if {$line eq "max slew"} { incr sections; continue }
    if {[regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] || [regexp {^-+$} $line]} continue
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
        close $handle
        fail "$report line $number not understood: $line"
    }
    if {![dict exists $violations $pin] || [lindex [dict get $violations $pin] 1] < $slew} {
        dict set violations $pin [list $limit $slew]
    }
}
close $handle
if {$sections == 0} { fail "no max slew section in $report" }
puts "$report: [dict size $violations] pins over their limit"

# DESIGN AND TIMING
read_db $odb
define_corners $corner
read_liberty -corner $corner $cell_lib_slow
read_liberty -corner $corner $macro_lib_slow
set ::clock_tree_built 1
read_sdc $mode_sdc
read_spef -corner $corner $spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set decoder [odb::dbWireDecoder]

# NAMES AND KINDS
proc plain {name} { string map {\\ ""} $name }

proc is_diode {inst} {
    expr {[[$inst getMaster] getName] eq $::diode_cell}
}

proc is_register {inst} {
    expr {[[$inst getMaster] findMTerm CLK] ne "NULL" && [[$inst getMaster] getName] ne $::macro_master}
}

# The kind says which step of the flow made the instance, read from the
# names that each step gives. Synthesis names carry hierarchy, a Yosys
# cell type or the _NNNNN_ pattern, and no flow step makes such names.
proc inst_kind {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master]} { return "tie cell" }
    if {[is_diode $inst] || [regexp {^(ANTENNA_|sram_antenna_)} $name]} { return "antenna diode" }
    if {[regexp {^(clkbuf_|delaybuf_|clkfan_|clkload)} $name]} { return "clock tree" }
    if {[regexp {^hold[0-9]+$} $name]} { return "hold buffer" }
    if {[regexp {^(place|wire|split|rebuffer|net|fanout|load_slew|clone)[0-9]+$} $name -> prefix]} { return "repair buffer ($prefix)" }
    if {[regexp {^(input|output)[0-9]+$} $name]} { return "port buffer" }
    if {$master eq $::macro_master} { return "SRAM" }
    if {[regexp {^_[0-9]+_} $name] || [string first . $name] >= 0 || [string first \$ $name] >= 0} {
        return [expr {[is_register $inst] ? "synthesis register" : "synthesis cell"}]
    }
    return other
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    return NULL
}

proc driver_kind {driver} {
    if {$driver eq "NULL"} { return "undriven" }
    if {[string match *dbBTerm* $driver]} { return "input port" }
    return [inst_kind [$driver getInst]]
}

proc net_kind {net driver} {
    set name [$net getName]
    set load_pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { dict set load_pins [[$iterm getMTerm] getName] 1 }
    }
    if {[dict exists $load_pins SCE]} { return "scan enable" }
    if {$driver ne "NULL" && [string match *dbITerm* $driver]
        && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} { return "tie" }
    if {[regexp {^(clknet_|delaynet_|clkfan_)} $name]} { return "clock tree" }
    if {[regexp {^hold[0-9]+} $name]} { return "hold" }
    if {[regexp {^(place|wire|split|rebuffer|net)[0-9]+} $name]} { return "repair" }
    if {[regexp {^_[0-9]+_$} $name] || [string first . $name] >= 0 || [string first \[ $name] >= 0} {
        return synthesis
    }
    if {[llength [$net getBTerms]]} { return port }
    return other
}

# A flip-flop output that also feeds the next flip-flop's scan input
proc has_scan_link {net driver} {
    if {$driver eq "NULL" || ![string match *dbITerm* $driver] || ![is_register [$driver getInst]]} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} { return 1 }
    }
    return 0
}

# GEOMETRY
proc center {term} {
    if {[string match *dbBTerm* $term]} {
        set box [[lindex [$term getBPins] 0] getBBox]
    } else {
        set box [$term getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
    lassign [center $from] x1 y1
    lassign [center $to] x2 y2
    expr {double(abs($x1 - $x2) + abs($y1 - $y2)) / $::dbu}
}

# Centre-line length of the routed segments, vias not counted.
proc routed_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0.0 }
    $::decoder begin $wire
    set total 0
    set last {}
    set starts [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
    while {[set op [$::decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in $starts} {
            set last {}
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$::decoder getPoint] 0 1]
            if {[llength $last]} {
                incr total [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        }
    }
    return [expr {double($total) / $::dbu}]
}

proc term_name {term} {
    if {[string match *dbBTerm* $term]} { return [$term getName] }
    return "[plain [[$term getInst] getName]]/[[$term getMTerm] getName]"
}

proc term_cell {term} {
    if {[string match *dbBTerm* $term]} { return port }
    return [[[$term getInst] getMaster] getName]
}

proc sta_slew {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} { set pin [get_ports -quiet $name] }
    if {[llength $pin] == 0} { return "" }
    get_property $pin slew_max
}

# NETS OF THE VIOLATING PINS
set nets {}
set largest_difference 0.0
set worst_difference_pin ""
dict for {name figures} $violations {
    lassign $figures limit slew
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    } elseif {[llength [set port [get_ports -quiet $name]]]} {
        set net [[$block findBTerm $name] getNet]
    } else {
        fail "no pin $name in $odb"
    }
    if {$net eq "NULL"} { fail "$name is not connected" }
    set ours [sta_slew $name]
    if {![string is double -strict $ours]} { fail "no slew at $name" }
    if {abs($ours - $slew) > $largest_difference} {
        set largest_difference [expr {abs($ours - $slew)}]
        set worst_difference_pin $name
    }
    set key [$net getName]
    if {![dict exists $nets $key]} { dict set nets $key [dict create net $net pins {} slew 0.0 slack 0.0] }
    dict set nets $key pins [linsert [dict get $nets $key pins] end $name]
    dict set nets $key slew [expr {max([dict get $nets $key slew], $slew)}]
    dict set nets $key slack [expr {min([dict get $nets $key slack], $limit - $slew)}]
}

set rows {}
dict for {key record} $nets {
    set net [dict get $record net]
    set driver [driver_of $net]
    set fanout 0
    set diodes 0
    set hold 0
    set farthest ""
    set reach 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_diode $inst]} { incr diodes; continue }
        incr fanout
        if {$driver ne "NULL" && [set span [distance $driver $iterm]] >= $reach} {
            set reach $span
            set farthest [term_name $iterm]
        }
        if {[inst_kind $inst] eq "hold buffer"} { incr hold }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { incr fanout }
    }
    if {$driver ne "NULL" && [string match *dbITerm* $driver] && [inst_kind [$driver getInst]] eq "hold buffer"} {
        incr hold
    }
    lappend rows [dict create name [plain $key] \
        driver [expr {$driver eq "NULL" ? "none" : [term_name $driver]}] \
        cell [expr {$driver eq "NULL" ? "-" : [term_cell $driver]}] \
        driver_kind [driver_kind $driver] \
        net_kind [expr {[has_scan_link $net $driver] ? "[net_kind $net $driver] with scan link" : [net_kind $net $driver]}] \
        farthest $farthest reach $reach fanout $fanout diodes $diodes hold $hold length [routed_length $net] \
        pins [llength [dict get $record pins]] slew [dict get $record slew] slack [dict get $record slack]]
}
set rows [lsort -command {apply {{a b} {
    expr {[dict get $a slack] < [dict get $b slack] ? -1 : [dict get $a slack] > [dict get $b slack] ? 1 : 0}
}}} $rows]

# SRAM INPUTS
# Limits come from the SRAM's Liberty, a bus group's limit holding for every
# bit of the bus unless the bit sets its own.
proc liberty_limits {file} {
    set limits {}
    set default ""
    set stack {}
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[regexp {default_max_transition\s*:\s*"?([0-9.]+)} $line -> value]} { set default $value }
        set opens [regexp -all {\{} $line]
        if {[regexp {^\s*(pin|bus)\s*\(\s*([^)\s]+)\s*\)\s*\{} $line -> type name]} {
            lappend stack [list $type $name]
            incr opens -1
        }
        for {set n 0} {$n < $opens} {incr n} { lappend stack {group {}} }
        if {[regexp {^\s*max_transition\s*:\s*"?([0-9.]+)} $line -> value]} {
            foreach group [lreverse $stack] {
                lassign $group type name
                if {$type in {pin bus}} {
                    dict set limits $name $value
                    break
                }
            }
        }
        set closes [regexp -all {\}} $line]
        set stack [lrange $stack 0 end-$closes]
    }
    close $handle
    if {$default eq ""} { fail "no default_max_transition in $file" }
    dict set limits "" $default
    return $limits
}

proc pin_limit {limits pin} {
    if {[dict exists $limits $pin]} { return [dict get $limits $pin] }
    if {[regexp {^(\w+)\[(\d+)\]$} $pin -> bus bit]} {
        foreach {name value} $limits {
            if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> base high low] && $base eq $bus
                && $bit <= max($high, $low) && $bit >= min($high, $low)} { return $value }
        }
        if {[dict exists $limits $bus]} { return [dict get $limits $bus] }
    }
    return [dict get $limits ""]
}

set limits [liberty_limits $macro_lib_slow]
set sram_rows {}
set sram_pins 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        set pin [[$iterm getMTerm] getName]
        set name [term_name $iterm]
        set slew [sta_slew $name]
        if {![string is double -strict $slew]} { fail "no slew at $name" }
        incr sram_pins
        set limit [pin_limit $limits $pin]
        if {$slew <= $sram_share * $limit} continue
        set driver [driver_of $net]
        lappend sram_rows [dict create name $name limit $limit slew $slew share [expr {$slew / $limit}] \
            driver [expr {$driver eq "NULL" ? "none" : [term_name $driver]}] \
            cell [expr {$driver eq "NULL" ? "-" : [term_cell $driver]}] \
            driver_kind [driver_kind $driver] \
            distance [expr {$driver eq "NULL" ? 0.0 : [distance $driver $iterm]}] \
            length [routed_length $net]]
    }
}
if {$sram_pins == 0} { fail "no connected SRAM input pins" }
set sram_rows [lsort -real -decreasing -command {apply {{a b} {
    expr {[dict get $a share] < [dict get $b share] ? -1 : [dict get $a share] > [dict get $b share] ? 1 : 0}
}}} $sram_rows]

# TABLES
proc literal {text} { return "``$text``" }

proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    if {$count % 2} { return [lindex $values [expr {$count / 2}]] }
    expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}
}

proc rst_table {header rows} {
    set widths [lmap title $header {string length $title}]
    foreach row $rows {
        set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule [join [lmap width $widths cell $header {format %-*s $width $cell}] "  "] $rule]
    foreach row $rows {
        lappend lines [string trimright [join [lmap width $widths cell $row {format %-*s $width $cell}] "  "]]
    }
    lappend lines $rule
    join $lines \n
}

set groups {}
foreach row $rows {
    set key [list [dict get $row driver_kind] [dict get $row net_kind]]
    dict lappend groups $key $row
}
set summary {}
dict for {key members} $groups {
    lappend summary [list {*}$key [llength $members] \
        [tcl::mathop::+ {*}[lmap row $members {dict get $row pins}]] \
        [format %.3f [tcl::mathfunc::max {*}[lmap row $members {dict get $row slew}]]] \
        [format %.0f [median [lmap row $members {dict get $row length}]]] \
        [format %.0f [median [lmap row $members {dict get $row fanout}]]] \
        [tcl::mathop::+ {*}[lmap row $members {expr {[dict get $row diodes] > 0}}]] \
        [tcl::mathop::+ {*}[lmap row $members {expr {[dict get $row hold] > 0}}]]]
}
set summary [lsort -integer -decreasing -index 2 $summary]
lappend summary [list total "" [llength $rows] [dict size $violations] \
    [format %.3f [tcl::mathfunc::max {*}[lmap row $rows {dict get $row slew}]]] \
    [format %.0f [median [lmap row $rows {dict get $row length}]]] \
    [format %.0f [median [lmap row $rows {dict get $row fanout}]]] \
    [tcl::mathop::+ {*}[lmap row $rows {expr {[dict get $row diodes] > 0}}]] \
    [tcl::mathop::+ {*}[lmap row $rows {expr {[dict get $row hold] > 0}}]]]

proc net_row {row} {
    list [literal [dict get $row name]] [literal [dict get $row driver]] [dict get $row cell] \
        [dict get $row driver_kind] [dict get $row net_kind] [dict get $row fanout] \
        [literal [dict get $row farthest]] [format %.0f [dict get $row reach]] [format %.0f [dict get $row length]] [dict get $row diodes] [dict get $row hold] \
        [dict get $row pins] [format %.3f [dict get $row slew]] [format %.3f [dict get $row slack]]
}
set net_header {net driver cell "driver kind" "net kind" fanout "farthest load" "distance um" "length um" diodes "hold buffers" pins "slew ns" "slack ns"}

set text {}
lappend text "Slew violations by kind" [string repeat = 23] ""
lappend text "Pins over their slew limit in [file normalize $report], grouped by net on [file normalize $odb].\
Slews and slacks are the report's, and nets are listed from the worst slack. Lengths are the routed centre lines in the database, vias not counted.\
Fanout counts the load pins other than antenna diodes.\
Distances are Manhattan, between pin centres.\
A pin's own slew from this run at the $corner corner (SPEF [file normalize $spef], mode $mode_sdc) differs\
from the report's by at most [format %.3f $largest_difference] ns ([literal $worst_difference_pin])." ""
lappend text [format "The report lists %d pins on %d nets." [dict size $violations] [llength $rows]] ""
lappend text [rst_table {"driver kind" "net kind" nets pins "worst slew ns" "median length um" "median fanout" "with diodes" "with hold buffers"} $summary] ""
lappend text "Worst nets" [string repeat - 10] ""
lappend text [rst_table $net_header [lmap row [lrange $rows 0 [expr {$worst_listed - 1}]] {net_row $row}]] ""
lappend text "Every net" [string repeat - 9] ""
lappend text [rst_table $net_header [lmap row $rows {net_row $row}]] ""
lappend text "SRAM inputs near their limit" [string repeat - 28] ""
lappend text [format "Of %d connected SRAM input pins, %d have a slew over %.0f%% of their own Liberty limit at the %s corner\
(slews from this run, SPEF %s)." \
    $sram_pins [llength $sram_rows] [expr {$sram_share * 100}] $corner [file normalize $spef]] ""
if {[llength $sram_rows]} {
    lappend text [rst_table {pin "limit ns" "slew ns" "of limit" driver cell "driver kind" "distance um" "length um"} \
        [lmap row $sram_rows {list [literal [dict get $row name]] [dict get $row limit] [format %.3f [dict get $row slew]] \
            [format %.0f%% [expr {100 * [dict get $row share]}]] [literal [dict get $row driver]] [dict get $row cell] \
            [dict get $row driver_kind] [format %.0f [dict get $row distance]] [format %.0f [dict get $row length]]}]] ""
}

set handle [open $output w]
puts $handle [join $text \n]
close $handle
puts [rst_table {"driver kind" "net kind" nets pins "worst slew ns" "median length um" "median fanout" "with diodes" "with hold buffers"} $summary]
puts [format "slew_kinds: %d pins on %d nets, %d SRAM inputs over %.0f%% of their limit, written to %s" \
    [dict size $violations] [llength $rows] [llength $sram_rows] [expr {$sram_share * 100}] $output]
