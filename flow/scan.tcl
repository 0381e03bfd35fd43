source flow/common.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_libraries
read_verilog $build/synth/pds_synth.v
link_design $top

set block [ord::get_db_block]
set db [ord::get_db]
set scan_net [$block findNet $scan_enable]

# SCAN FLIP-FLOPS
# Each flip-flop is rebuilt on its scan master under the same name, because
# odb swaps masters only between cells with the same pins.
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_swap $master_name] || [string match $scan_keep_out $name]} {
        continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $scan_swap $master_name]] $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_net
    incr swapped
}
puts "scan flip-flops: $swapped"

# CLOCK GATE TEST ENABLES
foreach gate [masters_named $clock_gate_cell] {
    set enable [$gate findITerm SCE]
    if {[$enable getNet] ne $scan_net} {
        $enable disconnect
        $enable connect $scan_net
    }
}

# UNUSED TIES
foreach tie [masters_named sg13g2_tie*] {
    set net NULL
    foreach iterm [$tie getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} { set net [$iterm getNet] }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        odb::dbInst_destroy $tie
    }
}

close_stage scan
