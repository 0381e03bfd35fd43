source scripts/handoff_corners.tcl
set odb $::env(HANDOFF_ODB)
set sdc $::env(HANDOFF_SDC)
set corner $::env(HANDOFF_CORNER)
set spef $::env(HANDOFF_SPEF)
set liberty $::env(HANDOFF_LIBERTY)
require $odb $sdc $spef

# DESIGN AND CORNER
# One corner a session. With several loaded, the fast model takes the slow
# corner's clock-to-output and hides hold misses at the top.
read_db $odb
define_corners $corner
read_corner $corner

# CONSTRAINTS
# No port gets a driving cell, because write_timing_model adds its delay to
# every arc of the port, which the top would count beside its own drivers:
# 60 ps on pix_clk's clock-to-output at the fast corner, and up to 29 ps
# (fast) and 106 ps (slow) off the data inputs' hold constraints. The data inputs keep the transition that the SDC's
# driver gives them at this corner (scripts/handoff_port_slews.tcl). Port
# delays are read without the mean-arrival reference, since the model is
# made without them.
set port_slews $::env(HANDOFF_PORT_SLEWS)
require $port_slews
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $sdc
source $port_slews
set_propagated_clock [all_clocks]

# PARASITICS
read_spef -corner $corner $spef
check_annotation $corner

# MODEL
write_timing_model -scene $corner -library_name pds_top_$corner -cell_name pds_top $liberty
require $liberty

# SUPPLY PINS
# The model lists VDD and VSS as plain inputs. They are rewritten as supply
# pins on the library's voltage map, as the abstract has them.
set file [open $liberty]
set text [read $file]
close $file
if {![regexp {\n  nom_voltage\s*: ([0-9.]+);\n} $text -> volts]} { fail "no nominal voltage in $liberty" }
regsub {\n  nom_voltage\s*: [0-9.]+;\n} $text "&  voltage_map (VDD, $volts);\n  voltage_map (VSS, 0.0);\n" text
foreach {name type} {VDD primary_power VSS primary_ground} {
    set pattern "\n    pin\\(\"$name\"\\) \\{\n\[^\{\}\]*\n    \\}\n"
    set group "\n    pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }\n"
    if {[regsub $pattern $text $group text] != 1} { fail "cannot find the $name pin in $liberty" }
}
set file [open $liberty w]
puts -nonewline $file $text
close $file
