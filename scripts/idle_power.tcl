source flow/config.tcl

# DATABASE AND TYPICAL LIBRARIES
# Power reads sign-off's cell views. The simulation models of the cells are
# built from the kit's copy, whose functions are written with '!' where the
# flow platform's use a trailing quote.
read_db $::env(POWER_ODB)
puts "INSTANCES [llength [[ord::get_db_block] getInsts]]"
read_liberty $cell_views/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/${macro_master}_typ_1p20V_25C.lib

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
