# CONSTRAINTS
set eco_sdc constraints/pds_eco_func.sdc

# REPAIR
# Slews are repaired this many percent under the limits, because rerouted
# and extracted wires load more than the estimate of a new net.
set eco_slew_margin 25
set eco_hold_margin 0.03
set eco_long_wire_buffer sg13g2_buf_8
set eco_long_wire_rounds 2

# CAP
# Added plus resized instances, in percent of the base's instances without fill
set eco_cap_percent 3
