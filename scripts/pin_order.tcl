set odb $::env(PIN_ORDER_ODB)
set csv $::env(PIN_ORDER_CSV)
set reference [expr {[info exists ::env(PIN_ORDER_REFERENCE)] ? $::env(PIN_ORDER_REFERENCE) : ""}]

proc fail {message} {
    puts "FAIL pin_order $message"
    exit 1
}

if {![file readable $odb]} { fail "cannot read $odb" }
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

# PIN SHAPES
# Signal pins have one shape on the die edge. Supply pins are TopMetal1
# straps over the core, each listed as a pin of its own on edge "top".
set rows {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set use [string tolower [$bterm getSigType]]
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend shapes $box }
    }
    if {[llength $shapes] == 0} { fail "$name has no pin shape" }
    if {$use ni {power ground} && [llength $shapes] != 1} { fail "$name has [llength $shapes] shapes" }
    foreach box $shapes {
        set x1 [$box xMin]
        set y1 [$box yMin]
        set x2 [$box xMax]
        set y2 [$box yMax]
        if {$use in {power ground}} {
            set edge top
        } elseif {$x1 == [$die xMin]} {
            set edge west
        } elseif {$x2 == [$die xMax]} {
            set edge east
        } elseif {$y1 == [$die yMin]} {
            set edge south
        } elseif {$y2 == [$die yMax]} {
            set edge north
        } else {
            fail "$name lies off the die edge"
        }
        set x [expr {($x1 + $x2) / 2.0}]
        set y [expr {($y1 + $y2) / 2.0}]
        lappend rows [list $name [string tolower [$bterm getIoType]] $use $edge \
            [[$box getTechLayer] getName] $x $y [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    }
}

# ORDER
# Counter-clockwise from the south-west corner: south from west to east, east
# from south to north, north from east to west, west from north to south.
# Supply straps count from west to east.
set sorting {south {5 -increasing} east {6 -increasing} north {5 -decreasing} west {6 -decreasing} top {5 -increasing}}
set lines [list "pin,direction,use,edge,order,layer,x_um,y_um,width_um,height_um"]
dict for {edge rule} $sorting {
    lassign $rule index direction
    set on_edge [lsearch -all -inline -index 3 -exact $rows $edge]
    set order 0
    foreach row [lsort -real -index $index $direction $on_edge] {
        lassign $row name io use edge layer x y width height
        lappend lines [join [list $name $io $use $edge [incr order] $layer [um $x] [um $y] [um $width] [um $height]] ,]
    }
}
file mkdir [file dirname $csv]
set file [open $csv w]
puts $file [join $lines \n]
close $file
puts "wrote [expr {[llength $lines] - 1}] pins to $csv"

# COMPARISON
# A pin is keyed by its name and, for the straps of one supply, its order.
if {$reference eq ""} { exit 0 }
if {![file readable $reference]} { fail "cannot read $reference" }
set file [open $reference]
set expected [split [string trimright [read $file] \n] \n]
close $file
if {[lindex $expected 0] ne [lindex $lines 0]} { fail "header of $reference is [lindex $expected 0]" }

proc keyed {lines} {
    set found {}
    foreach line [lrange $lines 1 end] {
        set fields [split $line ,]
        if {[llength $fields] != 10} { fail "cannot parse line: $line" }
        set key [lindex $fields 0]
        if {[lindex $fields 2] in {power ground}} { append key " strap [lindex $fields 4]" }
        if {[dict exists $found $key]} { fail "$key is listed twice" }
        dict set found $key [lrange $fields 1 end]
    }
    return $found
}
set built [keyed $lines]
set committed [keyed $expected]
set columns [lrange [split [lindex $lines 0] ,] 1 end]
set differences 0
dict for {key fields} $committed {
    if {![dict exists $built $key]} {
        puts "missing: $key"
        incr differences
        continue
    }
    foreach column $columns want $fields have [dict get $built $key] {
        if {$want ne $have} {
            puts "moved: $key $column $have, committed $want"
            incr differences
        }
    }
}
dict for {key fields} $built {
    if {![dict exists $committed $key]} {
        puts "added: $key"
        incr differences
    }
}
if {$differences} { fail "$differences differences from $reference" }
puts "PASS pin_order [dict size $built] pins equal $reference"
