source flow/common.tcl
read_db $::env(ODB)
define_corners typ
read_liberty -corner typ $cell_lib_typ
read_liberty -corner typ $macro_lib_typ
set ::clock_tree_built 1
read_sdc constraints/pds_func.sdc
set_propagated_clock [all_clocks]
set_wire_parasitics
estimate_parasitics -placement
report_power -corner typ -digits 3
