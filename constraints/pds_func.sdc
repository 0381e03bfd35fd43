set pix_period 7.518
set apb_period 20.0
set scan_state 0
set pix_in_max 3.0
set pix_out_max 3.75
set apb_in_max 9.0
set apb_out_max 9.0

source [file join [file dirname [info script]] pds_common.sdc]
