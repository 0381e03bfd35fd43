# ENABLE FLIP-FLOP BEHIND THE ROOT GATE
# The root gate's own enable flip-flop is moved onto the gate's output net,
# where a closed gate would stop it for good. The routed database keeps its
# clock nets dont_touch, so the case lifts that on both nets first.
set block [ord::get_db_block]
set root [$block findInst $pix_root_gate]
if {$root eq "NULL"} { error "case: no root gate $pix_root_gate" }
set gated_net [[$root findITerm GCLK] getNet]

set enable_flops {}
foreach inst [$block getInsts] {
    if {[string match clk_en_q* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} { lappend enable_flops $inst }
}
if {[llength $enable_flops] != 1} { error "case: [llength $enable_flops] flip-flops named clk_en_q*" }
set enable_flop [lindex $enable_flops 0]

set clock_iterm [$enable_flop findITerm CLK]
[$clock_iterm getNet] setDoNotTouch 0
$gated_net setDoNotTouch 0
$clock_iterm disconnect
$clock_iterm connect $gated_net
puts "case: [$enable_flop getName] moved behind $pix_root_gate onto net [$gated_net getName]"
