source scripts/handoff_corners.tcl
set odb $::env(HANDOFF_ODB)
set sdc $::env(HANDOFF_SDC)
set views $::env(HANDOFF_VIEWS)
set flat $::env(HANDOFF_FLAT_SDC)

# DESIGN AND CORNERS
# All three corners are loaded with their parasitics, so that the reference
# pin of each port budget is the register nearest the mean arrival at every
# corner at once.
read_db $odb
set corners {}
foreach {name cells macro} $handoff_corners {
    lappend corners $name
}
define_corners {*}$corners
foreach corner $corners {
    read_corner $corner
}
foreach corner $corners {
    set spef $views/pds_top_$corner.spef
    require $spef
    read_spef -corner $corner $spef
    check_annotation $corner
}

# CONSTRAINTS
require $sdc
set ::clock_tree_built 1
read_sdc $sdc
write_sdc -no_timestamp $flat
require $flat
