include = "signoff/pds.limits.toml"
design = "design.json"

[files]
synth = "build/pds/synth/pds_synth.v"
odb = "build/pds/final/pds_final.odb"
gds = "build/pds/final/pds_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/pds_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pds_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added by the flow after synthesis; scan_out is tied low in the RTL"

[power]
workload = "test=workload"
