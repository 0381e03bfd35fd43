source scripts/handoff_corners.tcl
set views $::env(HANDOFF_VIEWS)
set pins_csv $::env(HANDOFF_PINS)
set work $views/check
file mkdir $work

proc fail {message} {
    puts "FAIL handoff_check $message"
    exit 1
}
require $pins_csv $views/pds_top.lef
foreach {corner cells macro} $handoff_corners {
    require $views/pds_top_$corner.lib
}

# PINS OF THE DATABASE
set file [open $pins_csv]
set lines [split [string trim [read $file]] \n]
close $file
set signals {}
set supplies {}
foreach line [lrange $lines 1 end] {
    lassign [split $line ,] name direction use edge order layer x y
    if {$use eq "signal"} {
        dict set signals $name [list $direction $layer $x $y]
    } else {
        dict set supplies $name $layer
    }
}
if {[dict size $signals] == 0} { fail "no signal pins in $pins_csv" }

# ABSTRACT
# Every signal pin must come back on its layer and at its centre, and the
# supply pins on theirs.
read_lef $tech_lef
read_lef $cell_lef
read_lef $views/pds_top.lef
set master [[ord::get_db] findMaster pds_top]
if {$master eq "NULL"} { fail "no macro pds_top in pds_top.lef" }
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set terms {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] \
                [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
                [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]]
        }
    }
    dict set terms $name [list [string tolower [$mterm getIoType]] $shapes]
}
dict for {name expected} $signals {
    lassign $expected direction layer x y
    if {![dict exists $terms $name]} { fail "$name missing from pds_top.lef" }
    lassign [dict get $terms $name] lef_direction shapes
    if {$lef_direction ne $direction} { fail "$name is $lef_direction in pds_top.lef, $direction in the database" }
    if {[list $layer $x $y] ni $shapes} { fail "$name in pds_top.lef is not on $layer at $x $y" }
}
dict for {name layer} $supplies {
    if {![dict exists $terms $name]} { fail "supply $name missing from pds_top.lef" }
    if {[lsearch -index 0 [lindex [dict get $terms $name] 1] $layer] < 0} { fail "supply $name has no $layer shape" }
}
foreach name [dict keys $terms] {
    if {![dict exists $signals $name] && ![dict exists $supplies $name]} { fail "$name in pds_top.lef is no pin of the database" }
}
puts [format "PASS abstract %.2f x %.2f um, %d signal and %d supply pins" \
    [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
    [dict size $signals] [dict size $supplies]]

# MODELS
set corners {}
foreach {corner cells macro} $handoff_corners {
    lappend corners $corner
}
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $views/pds_top_$corner.lib
    set cell [lindex [get_lib_cells -quiet pds_top_$corner/pds_top] 0]
    if {$cell eq ""} { fail "no cell pds_top in pds_top_$corner.lib" }
    set found {}
    set supply {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_pwr_gnd]} {
            dict set supply [$port bus_name] 1
        } elseif {[$port is_bus]} {
            set bits [$port member_iterator]
            while {[$bits has_next]} { dict set found [[$bits next] bus_name] 1 }
            $bits finish
        } else {
            dict set found [$port bus_name] 1
        }
    }
    $ports finish
    foreach name [dict keys $signals] {
        if {![dict exists $found $name]} { fail "$name missing from pds_top_$corner.lib" }
    }
    foreach name [dict keys $found] {
        if {![dict exists $signals $name]} { fail "$name in pds_top_$corner.lib is no pin of the database" }
    }
    if {[lsort [dict keys $supply]] ne [lsort [dict keys $supplies]]} {
        fail "supply pins [dict keys $supply] in pds_top_$corner.lib, [dict keys $supplies] in the database"
    }
}
puts "PASS models [join $corners {, }], [dict size $signals] signal pins each"

# TOP
# A top that holds the block alone, its ports wired straight through.
set buses {}
dict for {name expected} $signals {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        dict lappend buses $base $bit
    } else {
        dict set buses $name {}
    }
}
set declarations {}
set connections {}
dict for {base bits} $buses {
    set direction [lindex [dict get $signals [expr {[llength $bits] ? "$base\[[lindex $bits 0]\]" : $base}]] 0]
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    lappend declarations "  $direction $range$base"
    lappend connections "    .$base\($base\)"
}
set file [open $work/handoff_top.v w]
puts $file "module handoff_top (\n[join [dict keys $buses] ,\n]\n);\n[join $declarations ";\n"];\n"
puts $file "  pds_top u_block (\n[join $connections ,\n]\n  );\nendmodule"
close $file
read_verilog $work/handoff_top.v
link_design handoff_top

create_clock -name pix_clk -period 7.518 [get_ports pix_clk]
create_clock -name apb_clk -period 20.0 [get_ports apb_pclk]
set_propagated_clock [all_clocks]
foreach port [all_inputs -no_clocks] {
    set_input_delay 0.0 -clock [expr {[string match apb_* [get_name $port]] ? "apb_clk" : "pix_clk"}] $port
}
foreach port [all_outputs] {
    set_output_delay 0.0 -clock [expr {[string match apb_* [get_name $port]] ? "apb_clk" : "pix_clk"}] $port
}

# PATHS
# Each model must give setup and hold checks at the pixel inputs and
# clock-to-output arcs at the pixel outputs.
proc worst {corner check args} {
    sta::redirect_string_begin
    report_checks -path_delay $check -scenes $corner {*}$args -format end -digits 3
    set text [sta::redirect_string_end]
    if {![regexp -line {^\S+ \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text -> slack]} {
        fail "no $check path [lrange $args 0 0] [get_full_name [lindex $args 1 0]] at $corner"
    }
    return $slack
}
foreach corner $corners {
    set inputs [get_ports pix_in_*]
    set outputs [get_ports pix_out_*]
    puts [format "corner %-16s pixel inputs setup %7s hold %7s, pixel outputs setup %7s hold %7s" $corner \
        [worst $corner max -from $inputs] [worst $corner min -from $inputs] \
        [worst $corner max -to $outputs] [worst $corner min -to $outputs]]
}
report_clock_latency -include_internal_latency -digits 3
puts "PASS handoff_check abstract, [llength $corners] models and their arcs"
