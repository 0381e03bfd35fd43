source flow/config.tcl

# DATABASE AND TYPICAL LIBRARIES
# The typical views of flow/config.tcl, which sign-off's corners name too.
read_db $::env(POWER_ODB)
puts "INSTANCES [llength [[ord::get_db_block] getInsts]]"
read_liberty $cell_lib_typ
read_liberty $macro_lib_typ

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/pds_func.sdc

# PARASITICS
if {$::env(POWER_SPEF) eq "none"} {
    source flow/parasitics.tcl
    set_wire_parasitics
    estimate_parasitics -placement
    puts "PARASITICS estimate from placement"
} else {
    read_spef $::env(POWER_SPEF)
    puts "PARASITICS spef $::env(POWER_SPEF)"
}

# ACTIVITY
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
puts "ANNOTATION"
report_activity_annotation

# POWER
puts "POWER"
report_power -digits 4
puts "END"
