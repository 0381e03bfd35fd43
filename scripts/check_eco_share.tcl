source flow/eco_config.tcl

set base_odb [expr {[info exists ::env(BASE_ODB)] ? $::env(BASE_ODB) : "build/pds/final/pds_final.odb"}]
set eco_odb [expr {[info exists ::env(ECO_ODB)] ? $::env(ECO_ODB) : "build/pds/eco/pds_eco.odb"}]
set case [expr {[info exists ::env(CASE)] ? $::env(CASE) : ""}]

proc fail {message} {
    puts "FAIL eco_share $message"
    exit 1
}

# DATABASES
foreach file [concat $base_odb $eco_odb $case] {
    if {![file readable $file]} { fail "cannot read $file" }
}
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $base_odb
if {[$base_db getChip] eq "NULL"} { fail "no chip in $base_odb" }
set base_block [[$base_db getChip] getBlock]
read_db $eco_odb
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no block in $eco_odb" }

if {$case ne ""} {
    puts "perturbed by $case"
    source $case
}

# INSTANCES
# Fill is placed afresh by every stage and is left out on both sides.
proc cells {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        dict set found [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $found
}

set base_cells [cells $base_block]
set eco_cells [cells $block]
set base_count [dict size $base_cells]
if {$base_count == 0} { fail "no instances in $base_odb" }
set cap [expr {$base_count * $eco_cap_percent / 100}]

set added {}
set resized 0
set legalized 0
set moved 0
dict for {name eco} $eco_cells {
    if {![dict exists $base_cells $name]} {
        dict incr added [lindex $eco 0]
        continue
    }
    set base [dict get $base_cells $name]
    if {[lindex $eco 0] ne [lindex $base 0]} {
        incr resized
        if {[lrange $eco 1 2] ne [lrange $base 1 2]} { incr legalized }
    } elseif {[lrange $eco 1 2] ne [lrange $base 1 2]} {
        incr moved
    }
}
set removed 0
foreach name [dict keys $base_cells] {
    if {![dict exists $eco_cells $name]} { incr removed }
}
set added_count [tcl::mathop::+ 0 {*}[dict values $added]]
set changed [expr {$added_count + $resized}]

# REPORT
puts "base $base_odb: $base_count instances without fill"
puts "ECO  $eco_odb: [dict size $eco_cells] instances without fill"
puts [format "%-24s %6s" master added]
foreach master [lsort [dict keys $added]] {
    puts [format "%-24s %6d" $master [dict get $added $master]]
}
puts [format "added %d, resized %d (%d of them moved), other cells moved %d, removed %d" \
    $added_count $resized $legalized $moved $removed]

# VERDICT
set figure [format "%d added and resized of %d instances, %.2f%% (cap %d, %d%%)" \
    $changed $base_count [expr {100.0 * $changed / $base_count}] $cap $eco_cap_percent]
if {$changed > $cap} { fail "$figure, over the cap" }
puts "PASS eco_share $figure"
