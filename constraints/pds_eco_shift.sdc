source [file join [file dirname [info script]] pds_shift.sdc]

# EXTENDED-LIFE GRADE
set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 0.8 [current_design]
