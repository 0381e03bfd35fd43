# Both clocks shift at 25 MHz, and every port budget is a quarter period.
set pix_period 40.0
set apb_period 40.0
set scan_state 1
set pix_in_max 10.0
set pix_out_max 10.0
set apb_in_max 10.0
set apb_out_max 10.0

source [file join [file dirname [info script]] pds_common.sdc]
