include = "signoff/pds.limits.toml"
design = "design.json"

[files]
synth = "build/pds/synth/pds_synth.v"
odb = "build/pds/final/pds_final.odb"
gds = "build/pds/final/pds_final.gds"

# CORNERS AND VIEWS
# Release 1.2 times every corner with the kit's own cell and SRAM Liberty
# (sg13g2_stdcell revision 0.1.4), the folders that flow/config.tcl names as
# cell_views and macro_views for synthesis, every stage, the own checks and
# the hand-off models (scripts/check_views.py holds the two equal). Only the
# information run of make timing-lib013 sets other folders, with -D.
[vars]
cell_views = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"
macro_views = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$cell_views/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$cell_views/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$cell_views/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lib = { slow = "$macro_views/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$macro_views/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$macro_views/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

# HAND-OFF PIN ORDER, rebuilt by make handoff-base
[[rebuilt]]
committed = "doc/pin_order.csv"
built = "build/pds/handoff/base/pds_top_pin_order.csv"

# POWER, release 1.1 targets on the workload at the typical corner
[[goal]]
figure = "power_mw"
max = 55.0

[[goal]]
figure = "clock_power_mw"
max = 15.0

[[mode]]
name = "func"
sdc = ["constraints/pds_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pds_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added by the flow after synthesis; scan_out is tied low in the RTL"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned; the byte offset bits are ignored"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the widest register, a weight word, holds 24 bits"

[[allow]]
what = "unread_input"
names = ["pix_in_data[15]"]
reason = "reserved bit of the pixel word"

[power]
workload = "test=workload"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["pix_rst_n", "apb_presetn"]
modes = ["func"]
reason = "asserted asynchronously, released through a two-stage synchronizer of each clock that the reset reaches; apb_presetn has one of pix_clk for the pixel side of the status transfer"

[[crossing]]
scheme = "other"
from = ["pix_rst_n", "apb_presetn"]
modes = ["shift"]
reason = "in scan_mode each reset synchronizer's output follows its pin, which is held inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_q", "u_regs.acknowledge_q", "u_regs.status_request_q", "u_regs.status_acknowledge_q"]
reason = "four-phase handshakes of the configuration update and the status transfer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.width_stage", "u_regs.enable_stage", "u_regs.noise_a_stage", "u_regs.noise_b_stage", "u_regs.noise_c_stage", "u_regs.weight_stage", "u_regs.bias_stage"]
reason = "staging data are loaded into the active copy only while the synchronized request is held, and cannot be written while it is pending"

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_hold"]
reason = "the status holding register is copied only while the synchronized status request is held, and does not change until it is acknowledged; apb_presetn resets both sides of the transfer and pix_rst_n neither, so no reset of one side reloads it while the other copies"
