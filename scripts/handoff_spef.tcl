source flow/config.tcl
set odb $::env(HANDOFF_ODB)
set spef $::env(HANDOFF_SPEF)

read_db $odb

# NOMINAL EXTRACTION
# The flow's corners scale this extraction by 1.12 and 0.88. The typical
# view takes it unscaled.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $spef
