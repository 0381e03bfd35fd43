source scripts/handoff_corners.tcl
set odb $::env(HANDOFF_ODB)
set lef $::env(HANDOFF_LEF)
require $odb

read_db $odb

# ABSTRACT
# Every layer that the block uses is blocked whole over the die, so the top
# routes over it on TopMetal2 alone.
write_abstract_lef -bloat_occupied_layers $lef
require $lef
