source flow/common.tcl
read_db $build/place/pds_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORNERS
define_corners slow fast
read_liberty -corner slow $cell_lib_slow
read_liberty -corner slow $macro_lib_slow
read_liberty -corner fast $cell_lib_fast
read_liberty -corner fast $macro_lib_fast

# SETUP
read_sdc $flow_sdc
set_wire_parasitics
# CLOCK WIRES
# Estimated with the mean of Metal4 and Metal5, the clock sinks of run
# p11b's final database read 0.175 ns earlier than extracted (standard
# deviation 0.050 ns); with 1.3 times that capacitance, 0.015 ns (0.051 ns)
# (runs record 15). The tree is built and balanced on that estimate.
set clock_wire_capacitance 1.3
foreach {corner factor} $corner_capacitance {
    lassign $clock_wire_rc resistance capacitance
    set_wire_rc -corner $corner -clock -resistance $resistance \
        -capacitance [expr {$capacitance * $factor * $clock_wire_capacitance}]
}
set_routing_layers -signal [join $routing_layers -]
set_dont_use $dont_use

# ROOT GATE
# Global placement pulls the pixel clock's root gate toward its loads. It goes
# back beside the pix_clk pin and stays there.
set gate [$block findInst $pix_root_gate]
set clock_pin [lindex [[$block findBTerm pix_clk] getBPins] 0]
set pin_y [expr {([[$clock_pin getBBox] yMin] + [[$clock_pin getBBox] yMax]) / 2}]
set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set gate_y [expr {[$core yMin] + ($pin_y - [$core yMin]) / $row_pitch * $row_pitch}]
$gate setLocation [$core xMin] $gate_y
detailed_placement
$gate setPlacementStatus FIRM
puts [format "%s at %.2f %.2f um" $pix_root_gate {*}[lmap value [$gate getLocation] {expr {$value / double($dbu)}}]]

# CLOCK TREE
# Dummy loads are left out, since the builder finds no layout for them (CTS-0118).
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance -dont_use_dummy_load
repair_clock_nets
detailed_placement

# ROOT GATE INPUT
# The builder hangs the root gate three buffers below the pin (0.45 ns at the
# slow corner). The gate stands beside the pin, so it is driven from the pin
# net itself, and buffers left without loads are removed.
proc remove_unloaded {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    if {[llength [$net getBTerms]]} return
    set driver [$net getFirstOutput]
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} return
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    remove_unloaded $input
}

set pin_net [[$block findBTerm pix_clk] getNet]
set gate_clock [$gate findITerm CLK]
set old_net [$gate_clock getNet]
if {$old_net ne $pin_net} {
    $gate_clock disconnect
    $gate_clock connect $pin_net
    remove_unloaded $old_net
}

# PIN NET
# The builder drives the ungated tree's roots, a millimetre east, from the pin
# net itself. Their wire slows the root gate's clock input (0.34 ns at the
# slow corner), so they are moved behind a buffer beside the pin.
set ungated_loads {}
foreach iterm [$pin_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $gate} { lappend ungated_loads $iterm }
}
if {[llength $ungated_loads]} {
    set pin_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clkbuf_pix_clk_ungated]
    set ungated_net [odb::dbNet_create $block pix_clk_ungated]
    $ungated_net setSigType CLOCK
    foreach iterm $ungated_loads {
        $iterm disconnect
        $iterm connect $ungated_net
    }
    [$pin_buffer findITerm A] connect $pin_net
    [$pin_buffer findITerm X] connect $ungated_net
    lassign [$gate getLocation] gate_x gate_y
    $pin_buffer setLocation $gate_x [expr {$gate_y + $row_pitch}]
    $pin_buffer setPlacementStatus PLACED
    global_connect
}
puts "pin net: [llength $ungated_loads] ungated roots moved behind a buffer"

# ROOT GATE OUTPUT
# The builder puts the roots of the gated trees at the middle of their sinks,
# so the root gate, a weak cell, drives a millimetre of wire (0.8 ns at the
# slow corner). The roots are moved beside the gate.
proc clock_fanout {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate|slgcp)} $master]} {
            dict set found [$inst getName] cell
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set found [dict merge $found [clock_fanout [$output getNet]]]
                }
            }
        } else {
            # stored without escapes, as the timer names its pins
            dict set found [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName] sink
        }
    }
    return $found
}

# The builder also delays the whole gated tree, right at the gate, to meet
# the ungated branch. That chain goes, and the other chains are shortened
# below instead.
proc is_delay {inst} { string match delaybuf_*_pix_clk [$inst getName] }

proc single_load {inst} {
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    return [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
}

set head {}
foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend head [$iterm getInst] }
}
set removed {}
if {[llength $head] == 1 && [is_delay [lindex $head 0]]} {
    set link [lindex $head 0]
    while {$link ne "" && [is_delay $link]} {
        lappend removed [$link getName]
        set link [single_load $link]
    }
}
puts "root gate output: [llength $removed] delay buffers removed"
if {[llength $removed]} { remove_buffers {*}$removed }

set gated_net [[$gate findITerm GCLK] getNet]
lassign [$gate getLocation] gate_x gate_y
set step [expr {round(10.0 * $dbu)}]
set x [expr {$gate_x + $step}]
foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} continue
    [$iterm getInst] setLocation $x $gate_y
    incr x $step
}
detailed_placement

# CLOCK FANOUT
# Small gated trees can end in one buffer that drives every sink, past the
# kit's fanout limit of 8. Such a net gets a leaf buffer for each group of
# sinks in order of x.
set leaf_master [[ord::get_db] findMaster [lindex $clock_buffers end]]
set split 0
foreach net [$block getNets] {
    if {[llength [$net getBTerms]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $iterm $x $y]
        }
    }
    set count [llength $loads]
    if {$count <= $clock_cluster_size} continue
    set groups [expr {($count + $clock_cluster_size - 1) / $clock_cluster_size}]
    if {$groups > $clock_cluster_size} { fail "clock net [$net getName] has $count sinks" }
    set loads [lsort -integer -index 1 $loads]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
        set name clkfan_${split}_$group
        set buffer [odb::dbInst_create $block $leaf_master $name]
        set leaf [odb::dbNet_create $block ${name}_net]
        $leaf setSigType CLOCK
        set sum_x 0
        set sum_y 0
        foreach member $members {
            lassign $member iterm x y
            $iterm disconnect
            $iterm connect $leaf
            incr sum_x $x
            incr sum_y $y
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $leaf
        $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $buffer setPlacementStatus PLACED
    }
    puts "clock net [$net getName]: $count sinks split over $groups leaf buffers"
    incr split
}
global_connect
detailed_placement

# BUFFER SIZES
# The builder puts buf_16 on every level and on leaves of four sinks. The
# leaves, which hold most of the tree's buffers, take the smallest size that
# keeps the transition at their sinks under a bound at the slow corner. The
# levels above keep their size here, since each level that slows adds to the
# insertion delay and to the skew. The level above the leaves is sized before
# the balance, only where it can take the delay. Flip-flop clock pin energy is flat up to
# 0.3 ns of transition.
set clock_slew_bound 0.10  ;# ns, slow corner, placement estimate
set clock_sized_levels 1

proc load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [sta::find_pin [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

proc tree_height {inst} {
    set height 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {![string match sg13g2_buf* [[$load getMaster] getName]]} { return 0 }
        set height [expr {max($height, 1 + [tree_height $load])}]
    }
    return $height
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set levels {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set height [tree_height $inst]
    if {$height < $clock_sized_levels} { dict lappend levels $height $inst }
}
set size_changes {}
foreach height [lsort -integer [dict keys $levels]] {
    foreach inst [dict get $levels $height] {
        set master [[$inst getMaster] getName]
        set size [lsearch $clock_sizes $master]
        if {$size <= 0} continue
        set net [[$inst findITerm X] getNet]
        foreach candidate [lrange $clock_sizes 0 [expr {$size - 1}]] {
            replace_cell [$inst getName] $candidate
            if {[load_slew $net] <= $clock_slew_bound} break
            replace_cell [$inst getName] $master
        }
        set now [[$inst getMaster] getName]
        if {$now ne $master} { dict lappend size_changes "level $height: $master to $now" [$inst getName] }
    }
}
dict for {change names} $size_changes { puts "buffer sizes, [llength $names] $change" }
detailed_placement

# LONE SINKS
# The builder hangs some registers on a level of the tree beside the next
# level's buffers. On run p11b three SRAM capture registers there read
# 190 ps at the typical corner, over sign-off's 150 ps, on nets whose driver
# was already the largest buffer. A register whose transition is over the
# bound gets a small buffer of its own beside it.
estimate_parasitics -placement
set lone 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
    set buffers 0
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[regexp {^sg13g2_(buf|dlygate|slgcp)} [[[$iterm getInst] getMaster] getName]]} {
            incr buffers
        } else {
            lappend sinks $iterm
        }
    }
    if {!$buffers} continue
    foreach iterm $sinks {
        set pin [sta::find_pin [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
        if {[get_property $pin slew_max] <= $clock_slew_bound} continue
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_sizes 0]] clklone_$lone]
        set local [odb::dbNet_create $block clklone_${lone}_net]
        $local setSigType CLOCK
        $iterm disconnect
        $iterm connect $local
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $local
        $buffer setLocation {*}[[$iterm getInst] getLocation]
        $buffer setPlacementStatus PLACED
        incr lone
    }
}
global_connect
detailed_placement
puts "lone sinks given a buffer: $lone"

# DELAY CHAINS
# The builder balances each branch with a chain of delay buffers against its
# own estimate of the latest branch, before the root gate and the pin buffer
# were moved, and it balances the SRAM clock pins as macros on their own. Each
# chain now loses as many links as its latest sink, SRAM pins included, is
# later than the latest sink that no chain delays. A chain inside another
# chain's fanout waits for a later round, and each round measures again,
# since a link's delay depends on its wires.
proc chain_from {head} {
    set chain [list $head]
    while {[set next [single_load [lindex $chain end]]] ne "" && [is_delay $next]} {
        lappend chain $next
    }
    return $chain
}

set_propagated_clock [all_clocks]
for {set round 0} {$round < 5} {incr round} {
    estimate_parasitics -placement
    set latencies [dict get [::clock_arrival::latencies] pix_clk]

    set chains {}
    set delayed {}
    foreach inst [$block getInsts] {
        if {![is_delay $inst]} continue
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver ne "NULL" && [is_delay [$driver getInst]]} continue
        set chain [chain_from $inst]
        set fanout [clock_fanout [[[lindex $chain end] findITerm X] getNet]]
        lappend chains [list $chain $fanout]
        set delayed [dict merge $delayed $fanout]
    }

    set natural {}
    set times {}
    dict for {pin corners} $latencies {
        set name [get_full_name $pin]
        dict set times $name [dict get $corners slow]
        if {![dict exists $delayed $name]} { lappend natural [dict get $corners slow] }
    }
    if {![llength $natural]} { fail "every pix_clk sink is behind a delay chain" }
    set ceiling [expr {[tcl::mathfunc::max {*}$natural] * 1e9}]

    set removed {}
    foreach entry $chains {
        lassign $entry chain fanout
        set inner 0
        foreach other $chains {
            if {[dict exists [lindex $other 1] [[lindex $chain 0] getName]]} { set inner 1; break }
        }
        if {$inner} continue
        set below {}
        dict for {name kind} $fanout {
            if {$kind eq "sink" && [dict exists $times $name]} { lappend below [dict get $times $name] }
        }
        if {![llength $below]} continue
        set latest [expr {[tcl::mathfunc::max {*}$below] * 1e9}]
        set trim [expr {min([llength $chain], round(($latest - $ceiling) / $delay_buffer_delay))}]
        foreach link [lrange $chain 0 [expr {$trim - 1}]] { lappend removed [$link getName] }
    }
    puts [format "round %d: %d chains, %d sinks outside them up to %.3f ns, %d delay buffers removed" \
        $round [llength $chains] [llength $natural] $ceiling [llength $removed]]
    if {![llength $removed]} break
    remove_buffers {*}$removed
    detailed_placement
}

# DELAY CELLS
# A buf_16 in a delay chain draws about as much power as a tree buffer for
# 0.1 ns of delay. Every chain of delay buffers that is left, on both clocks
# and nested ones too, is made again from the kit's delay cells, placed
# together where the old chain began, and ends on a buffer sized, as the
# leaves are, to its loads, which drives the wire to them. A buf_2 at the end
# of a chain once drove half a millimetre, was made larger by the clock slew
# stage, and moved 3,159 sinks 0.22 ns earlier (run p11b, runs record 15).
# Links spread along the old path left a buf_2 link driving 0.6 mm on its own
# (0.45 ns), so the shortest make of that chain was still 0.3 ns too long for
# the balance (run r1, runs record 17).
# nominal delay of each kind of link at the slow corner (ns)
set delay_links {sg13g2_dlygate4sd3_1 0.62 sg13g2_dlygate4sd2_1 0.42 sg13g2_dlygate4sd1_1 0.26 sg13g2_buf_2 0.10}
set delay_end_delay 0.12  ;# ns, the end buffer
set delay_tolerance 0.03  ;# ns, a chain closer than this to its aim stays
proc any_delay {inst} { regexp {^(delaybuf_|clkdelay_|clkpad_)} [$inst getName] }

proc chain_head {inst} {
    if {![any_delay $inst]} { return 0 }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} { return 1 }
    set driver [$driver getInst]
    expr {![any_delay $driver] || [single_load $driver] ne $inst}
}

proc delay_chain {head} {
    set chain [list $head]
    while {[set next [single_load [lindex $chain end]]] ne "" && [any_delay $next] && ![chain_head $next]} {
        lappend chain $next
    }
    return $chain
}

proc arrival {pin clock} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    expr {[dict get [::clock_arrival::at_vertex $vertex rise] $clock slow] * 1e9}
}

proc chain_loads {tail} {
    set loads {}
    foreach iterm [[[$tail findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

# The links for a delay, the end buffer included, as the combination of
# delay cells and buf_2 links that comes nearest, with fewest cells.
proc delay_masters {delay} {
    set rest [expr {$delay - $::delay_end_delay}]
    lassign $::delay_links m3 d3 m2 d2 m1 d1 mb db
    set best {}
    set best_error 1e9
    for {set n3 0} {$n3 <= 10} {incr n3} {
        foreach n2 {0 1} {
            foreach n1 {0 1} {
                foreach nb {0 1 2} {
                    set sum [expr {$n3 * $d3 + $n2 * $d2 + $n1 * $d1 + $nb * $db}]
                    set error [expr {abs($rest - $sum) + 0.001 * ($n3 + $n2 + $n1 + $nb)}]
                    if {$error < $best_error} {
                        set best_error $error
                        set best [concat [lrepeat $n3 $m3] [lrepeat $n2 $m2] [lrepeat $n1 $m1] [lrepeat $nb $mb]]
                    }
                }
            }
        }
    }
    lappend best [lindex $::clock_sizes 0]
    return $best
}

proc nominal_delay {masters} {
    set sum $::delay_end_delay
    foreach master [lrange $masters 0 end-1] { set sum [expr {$sum + [dict get $::delay_links $master]}] }
    return $sum
}

# The smallest clock buffer that keeps the transition at its loads under the
# bound.
proc size_to_load {inst} {
    set net [[$inst findITerm X] getNet]
    foreach candidate $::clock_sizes {
        replace_cell [$inst getName] $candidate
        if {[load_slew $net] <= $::clock_slew_bound} return
    }
}

proc build_chain {name input loads masters at} {
    set block [ord::get_db_block]
    set count [llength $masters]
    set net $input
    set cells {}
    for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $masters $index]] ${name}_$index]
        set output [odb::dbNet_create $block ${name}_${index}_net]
        $output setSigType CLOCK
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $output
        $inst setLocation {*}$at
        $inst setPlacementStatus PLACED
        lappend cells $inst
        set net $output
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    return $cells
}

# A chain: its name, clock, cells, where it stands, and the makes of it that
# were tried, with their delays.
set chains {}
set chain_index 0
proc new_chain {clock input loads at delay scale} {
    if {$delay < 0.5 * $::delay_end_delay} {
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $input
        }
        return {}
    }
    return [make_chain $clock $input $loads $at [delay_masters [expr {$delay / $scale}]] {}]
}

proc make_chain {clock input loads at masters tried} {
    if {![llength $masters]} {
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $input
        }
        return {}
    }
    set name clkdelay_${::chain_index}_$clock
    incr ::chain_index
    set cells [build_chain $name $input $loads $masters $at]
    return [dict create name $name clock $clock cells $cells at $at tried $tried]
}

# Cells go with their output nets, once the loads are back on the input.
proc destroy_links {cells} {
    set input [[[lindex $cells 0] findITerm A] getNet]
    set loads [chain_loads [lindex $cells end]]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    set nets [lmap cell $cells { [$cell findITerm X] getNet }]
    foreach cell $cells { odb::dbInst_destroy $cell }
    foreach net $nets { odb::dbNet_destroy $net }
    return [list $input $loads]
}

proc chain_delay {chain} {
    set cells [dict get $chain cells]
    set clock [dict get $chain clock]
    expr {[arrival [[lindex $cells end] getName]/X $clock] - [arrival [[lindex $cells 0] getName]/A $clock]}
}

proc size_chain_ends {} {
    foreach chain $::chains { size_to_load [lindex [dict get $chain cells] end] }
}

proc legalize {} {
    global_connect
    detailed_placement
    estimate_parasitics -placement
    sta::worst_slack_cmd max
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set old_chains {}
foreach inst [$block getInsts] {
    if {![chain_head $inst]} continue
    set links [delay_chain $inst]
    set tail [lindex $links end]
    regexp {_(pix_clk|apb_clk)$} [$inst getName] -> clock
    set delay [expr {[arrival [$tail getName]/X $clock] - [arrival [$inst getName]/A $clock]}]
    lappend old_chains [list $links $clock $delay [$inst getLocation]]
}
set old_links 0
foreach entry $old_chains {
    lassign $entry links clock delay at
    incr old_links [llength $links]
    lassign [destroy_links $links] input loads
    set chain [new_chain $clock $input $loads $at $delay 1.0]
    if {[llength $chain]} { lappend chains $chain }
}
legalize
size_chain_ends
legalize
set new_cells 0
foreach chain $chains { incr new_cells [llength [dict get $chain cells]] }
puts "delay cells: [llength $old_chains] chains of $old_links delay buffers made again with $new_cells cells"

# BALANCE
# Each chain is set so that the latest sink below it meets the latest sink
# that no chain delays, and a subtree whose sinks all come well before that
# gets a chain of its own at its root, from the second round on. A chain inside
# another one that changes waits for the next round, and each round measures
# again.
set clock_skew_aim 0.35  ;# ns, slow corner, estimate: the earliest sink a pad lifts to
set clock_pad_least 0.10  ;# ns, the least delay worth a pad

proc sink_times {clock} {
    set times {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
        dict set times [get_full_name $pin] [expr {[dict get $corners slow] * 1e9}]
    }
    return $times
}

proc fanout_times {net times} {
    set values {}
    dict for {name kind} [clock_fanout $net] {
        if {$kind eq "sink" && [dict exists $times $name]} { lappend values [dict get $times $name] }
    }
    return $values
}

# Clock cells whose subtree may take a pad: below the root gate and the pin
# buffer, top down, through chains. A subtree with a chain made in this round
# was measured before it, so only its parts are judged.
proc pad_candidates {net times ceiling floor fresh} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf|dlygate|slgcp)} [[$inst getMaster] getName]]} continue
        set output [expr {[$inst findITerm X] ne "NULL" ? [$inst findITerm X] : [$inst findITerm GCLK]}]
        if {[any_delay $inst]} {
            # a chain takes no pad, but the subtrees below it may
            set found [concat $found [pad_candidates [$output getNet] $times $ceiling $floor $fresh]]
            continue
        }
        set fanout [clock_fanout [$output getNet]]
        set below {}
        set stale 0
        dict for {name kind} $fanout {
            if {$kind eq "sink" && [dict exists $times $name]} { lappend below [dict get $times $name] }
            if {$kind eq "cell" && [dict exists $fresh $name]} { set stale 1 }
        }
        if {![llength $below]} continue
        set earliest [tcl::mathfunc::min {*}$below]
        set latest [tcl::mathfunc::max {*}$below]
        if {$earliest >= $floor} continue
        set room [expr {$ceiling - $latest - $::delay_tolerance}]
        if {$room >= $::clock_pad_least && !$stale} {
            lappend found [list $iterm $room]
        } else {
            set found [concat $found [pad_candidates [$output getNet] $times $ceiling $floor $fresh]]
        }
    }
    return $found
}

# LEVEL ABOVE THE LEAVES
# A buffer over the leaves is made smaller where every sink below it then
# stays ahead of the latest sink that no chain delays, or of that sink plus
# the delay of the chains above it, which the balance below gives back. The
# subtrees that set the latest sink keep their size, so insertion does not
# grow.
set times [sink_times pix_clk]
set chain_fanouts {}
set delayed {}
foreach chain $chains {
    if {[dict get $chain clock] ne "pix_clk"} continue
    set fanout [clock_fanout [[[lindex [dict get $chain cells] end] findITerm X] getNet]]
    lappend chain_fanouts [list [chain_delay $chain] $fanout]
    set delayed [dict merge $delayed $fanout]
}
set natural {}
dict for {name time} $times {
    if {![dict exists $delayed $name]} { lappend natural $time }
}
set ceiling [tcl::mathfunc::max {*}$natural]
set level_changes {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [tree_height $inst] != 1} continue
    set master [[$inst getMaster] getName]
    set size [lsearch $clock_sizes $master]
    if {$size <= 0} continue
    set room 0.0
    foreach entry $chain_fanouts {
        lassign $entry delay fanout
        if {[dict exists $fanout [$inst getName]]} { set room [expr {$room + $delay}] }
    }
    set room [expr {max(0.0, $room - $delay_end_delay)}]
    set net [[$inst findITerm X] getNet]
    set sinks {}
    dict for {name kind} [clock_fanout $net] {
        if {$kind eq "sink" && [dict exists $times $name]} { lappend sinks $name }
    }
    if {![llength $sinks]} continue
    foreach candidate [lrange $clock_sizes 0 [expr {$size - 1}]] {
        replace_cell [$inst getName] $candidate
        if {[load_slew $net] <= $clock_slew_bound} {
            set latest [tcl::mathfunc::max {*}[lmap pin $sinks { arrival $pin pix_clk }]]
            if {$latest <= $ceiling + $room - $delay_tolerance} break
        }
        replace_cell [$inst getName] $master
    }
    set now [[$inst getMaster] getName]
    if {$now ne $master} { dict lappend level_changes "$master to $now" [$inst getName] }
}
dict for {change names} $level_changes { puts "level above the leaves, [llength $names] $change" }
puts [format "level above the leaves: ceiling %.3f ns" $ceiling]
legalize

set roots [list pix_clk [list [[$gate findITerm GCLK] getNet]]]
set pin_buffer_inst [$block findInst clkbuf_pix_clk_ungated]
if {$pin_buffer_inst ne "NULL"} { dict lappend roots pix_clk [[$pin_buffer_inst findITerm X] getNet] }

for {set round 0} {$round < 6} {incr round} {
    # every figure is read before anything changes
    set times_of {}
    foreach clock {pix_clk apb_clk} { dict set times_of $clock [sink_times $clock] }
    set measured {}
    foreach chain $chains { dict set measured [dict get $chain name] [chain_delay $chain] }
    set changed 0
    set pads 0
    foreach clock {pix_clk apb_clk} {
        set moved 0
        set fresh {}
        set times [dict get $times_of $clock]
        set delayed {}
        foreach chain $chains {
            if {[dict get $chain clock] ne $clock} continue
            set delayed [dict merge $delayed [clock_fanout [[[lindex [dict get $chain cells] end] findITerm X] getNet]]]
        }
        set natural {}
        dict for {name time} $times {
            if {![dict exists $delayed $name]} { lappend natural $time }
        }
        if {![llength $natural]} { fail "every $clock sink is behind a delay chain" }
        set ceiling [tcl::mathfunc::max {*}$natural]
        set floor [expr {$ceiling - $clock_skew_aim}]

        # chains to move, outer ones first
        set moving {}
        foreach chain $chains {
            if {[dict get $chain clock] ne $clock} continue
            set tail [lindex [dict get $chain cells] end]
            set below [fanout_times [[$tail findITerm X] getNet] $times]
            if {![llength $below]} continue
            set shift [expr {$ceiling - [tcl::mathfunc::max {*}$below]}]
            if {abs($shift) < $delay_tolerance} continue
            # a chain that would be made the same stays
            set delay [dict get $measured [dict get $chain name]]
            set masters [lmap cell [dict get $chain cells] { [$cell getMaster] getName }]
            set scale [expr {max(0.5, min(2.0, $delay / [nominal_delay $masters]))}]
            set aim [expr {$delay + $shift}]
            # each make of a chain is kept with its delay, and one that was
            # tried is not tried again: the nearest tried one is taken
            set key [lreplace $masters end end [lindex $clock_sizes 0]]
            set tried [dict get $chain tried]
            dict set tried $key $delay
            set next [delay_masters [expr {$aim / $scale}]]
            if {$aim < 0.5 * $delay_end_delay} {
                set next {}
            } elseif {[dict exists $tried $next]} {
                set best_error 1e9
                dict for {made made_delay} $tried {
                    if {abs($made_delay - $aim) < $best_error} {
                        set best_error [expr {abs($made_delay - $aim)}]
                        set next $made
                    }
                }
            }
            if {$next eq $key} continue
            set head [[lindex [dict get $chain cells] 0] getName]
            set inside 0
            foreach other $chains {
                if {$other eq $chain || [dict get $other clock] ne $clock} continue
                if {[dict exists [clock_fanout [[[lindex [dict get $other cells] end] findITerm X] getNet]] $head]} {
                    set inside 1
                    break
                }
            }
            lappend moving [list [dict get $chain name] $next $tried $inside]
        }
        # a chain inside another that moves waits for the next round
        set outer_moving 0
        foreach entry $moving { if {![lindex $entry 3]} { incr outer_moving } }
        set kept {}
        foreach chain $chains {
            set entry {}
            foreach candidate $moving {
                if {[lindex $candidate 0] eq [dict get $chain name]} { set entry $candidate }
            }
            if {![llength $entry] || ([lindex $entry 3] && $outer_moving)} { lappend kept $chain; continue }
            lassign $entry name next tried
            lassign [destroy_links [dict get $chain cells]] input loads
            set chain [make_chain $clock $input $loads [dict get $chain at] $next $tried]
            if {[llength $chain]} {
                lappend kept $chain
                foreach cell [dict get $chain cells] { dict set fresh [$cell getName] 1 }
            }
            incr moved
        }
        set chains $kept
        incr changed $moved

        # pads on the subtrees that come early, from the second round on
        if {$round && [dict exists $roots $clock]} {
            foreach net [dict get $roots $clock] {
                foreach candidate [pad_candidates $net $times $ceiling $floor $fresh] {
                    lassign $candidate iterm room
                    set inst [$iterm getInst]
                    set chain [new_chain $clock [$iterm getNet] [list $iterm] [$inst getLocation] $room 1.0]
                    if {[llength $chain]} { lappend chains $chain; incr pads }
                }
            }
        }
        puts [format "balance round %d, %s: ceiling %.3f ns, %d natural sinks, %d chains moved so far, %d pads" \
            $round $clock $ceiling [llength $natural] $changed $pads]
    }
    legalize
    size_chain_ends
    legalize
    if {!$changed && !$pads} break
}
set cells 0
foreach chain $chains { incr cells [llength [dict get $chain cells]] }
puts "balance: [llength $chains] chains of $cells cells"

# PROPAGATED CLOCKS
# Port budgets count from the mean clock arrival, so the constraints are read
# again now that the tree exists.
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -clocks pix_clk -scenes slow -digits 3 > $stage_dir/latency_before_repair.rpt

# SETUP REPAIR
repair_design -max_utilization $max_utilization
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization

# HOLD REPAIR
set before_hold {}
foreach inst [$block getInsts] { dict set before_hold [$inst getName] 1 }
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
set_dont_use $dont_use
detailed_placement
check_placement -verbose

set hold_count 0
set hold_area 0.0
foreach inst [$block getInsts] {
    if {[dict exists $before_hold [$inst getName]]} continue
    set master [$inst getMaster]
    incr hold_count
    set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# REPORTS
estimate_parasitics -placement
set report $stage_dir/cts.rpt
set file [open $report w]
foreach clock {pix_clk apb_clk} {
    set times {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
        lappend times [expr {[dict get $corners slow] * 1e9}]
    }
    puts $file [format "%-8s slow corner: %d registers, insertion %.3f to %.3f ns, skew %.3f ns" $clock \
        [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
}
foreach corner {slow fast} {
    puts $file [format "%-4s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]] \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min]]]
}
puts $file [format "hold cells added: %d, %.0f um2" $hold_count $hold_area]
set gated [clock_fanout [[$gate findITerm GCLK] getNet]]
set branches {}
dict for {pin corners} [dict get [::clock_arrival::latencies] pix_clk] {
    set name [get_full_name $pin]
    set branch [expr {[string match */A_CLK $name] ? "SRAM clock pins" :
        [dict exists $gated $name] ? "gated registers" : "ungated registers"}]
    dict lappend branches $branch [expr {[dict get $corners slow] * 1e9}]
}
dict for {branch times} $branches {
    puts $file [format "pix_clk %-17s %4d sinks, %.3f min %.3f mean %.3f max ns" $branch [llength $times] \
        [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}
close $file
puts [exec cat $report]
report_clock_latency -clocks {pix_clk apb_clk} -scenes slow -digits 3 > $stage_dir/latency.rpt
report_clock_skew -digits 3 >> $stage_dir/latency.rpt
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $stage_dir/worst_setup.rpt
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $stage_dir/worst_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt

close_stage cts
