# DELAY CELLS
# Unplaced delay cells under a name of their own, twice the limit's share of
# the standard-cell area, must count as hold cells and fail the check.
set flood_cell sg13g2_dlygate4sd3_1

set flood_master [[ord::get_db] findMaster $flood_cell]
set design_area 0
foreach inst [[ord::get_db_block] getInsts] {
    set inst_master [$inst getMaster]
    if {![$inst_master isBlock]} {
        set design_area [expr {$design_area + [$inst_master getWidth] * [$inst_master getHeight]}]
    }
}
set flood_area [expr {[$flood_master getWidth] * [$flood_master getHeight]}]
set flood [expr {int(ceil(2 * $hold_limit / 100.0 * $design_area / $flood_area))}]
for {set n 0} {$n < $flood} {incr n} {
    odb::dbInst_create [ord::get_db_block] $flood_master case_delay_$n
}
puts "case: $flood $flood_cell added as case_delay_<N>"
