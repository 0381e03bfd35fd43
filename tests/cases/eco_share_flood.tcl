# ADDED BUFFERS
# Unplaced buffers under a name of their own, twice the cap in number, must
# count as added instances and break the cap.
set flood_cell sg13g2_buf_1

set flood_master [[ord::get_db] findMaster $flood_cell]
set base_instances 0
foreach inst [$base_block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} { incr base_instances }
}
set flood [expr {2 * $base_instances * $eco_cap_percent / 100}]
for {set n 0} {$n < $flood} {incr n} {
    odb::dbInst_create [ord::get_db_block] $flood_master case_buffer_$n
}
puts "case: $flood $flood_cell added as case_buffer_<N>"
