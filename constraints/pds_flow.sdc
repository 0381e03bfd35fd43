# Placement and repair run in one session, so scan_en and scan_mode stay free
# and both the functional paths and the shift paths are repaired. Sign-off
# holds them constant in each of its modes.
set pix_period 7.518
set shift_period 40.0
set apb_period 20.0
set scan_state free
set pix_in_max 3.0
set pix_out_max 3.75
set apb_in_max 9.0
set apb_out_max 9.0

source [file join [file dirname [info script]] pds_common.sdc]
