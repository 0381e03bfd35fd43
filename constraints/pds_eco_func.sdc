source [file join [file dirname [info script]] pds_func.sdc]

# EXTENDED-LIFE GRADE
# The second stepping ships with more hold uncertainty and a tighter
# transition limit than the base; every other constraint is the base's.
set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 0.8 [current_design]
