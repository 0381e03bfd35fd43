source flow/common.tcl
set source $::env(SOURCE_STAGE)
read_db $build/$source/pds_$source.odb

# EXTRACTION
# The repairs after routing read the routed wires as sign-off extracts them,
# at each corner's capacitance factor.
define_process_corner -ext_model_index 0 nominal
foreach {corner file} {slow max fast min} {
    extract_parasitics -ext_model_file $rcx_rules
    set factor [dict get $corner_capacitance $corner]
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef $stage_dir/pds_${source}_$file.spef
}
