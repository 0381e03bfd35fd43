source flow/common.tcl
open_stage floorplan

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer $rail_layer -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width [dict get $strap_width Metal5] \
    -pitch [dict get $strap_pitch Metal5] -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width [dict get $strap_width TopMetal1] \
    -pitch [dict get $strap_pitch TopMetal1] -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core -layers [list $rail_layer TopMetal1]
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# Horizontal Metal5 straps cross the upright Metal4 supply pins of each SRAM.
define_pdn_grid -name sram -macro -cells $macro_master -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width \
    -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# CONNECTIVITY
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Every supply pin must be on a supply net.
set block [ord::get_db_block]
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr loose
        }
    }
}
if {$loose} {
    fail "$loose supply pins unconnected"
}

close_stage pdn
