source flow/common.tcl
read_db $build/route/pds_route.odb

# EXTRACTION
# The repair after routing reads the routed wires as sign-off extracts them,
# at each corner's capacitance factor.
define_process_corner -ext_model_index 0 nominal
foreach {corner file} {slow max fast min} {
    extract_parasitics -ext_model_file $rcx_rules
    set factor [dict get $corner_capacitance $corner]
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef $stage_dir/pds_route_$file.spef
}
