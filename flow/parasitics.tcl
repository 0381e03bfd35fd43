# Wire parasitics for estimates, for each corner that is defined.
proc set_wire_parasitics {} {
    set corners {}
    foreach {corner factor} $::corner_capacitance {
        if {[sta::find_scene $corner] ne "NULL"} { lappend corners $corner $factor }
    }
    if {![llength $corners]} { set corners [list "" [dict get $::corner_capacitance slow]] }
    foreach {corner factor} $corners {
        set scope [expr {$corner eq "" ? {} : [list -corner $corner]}]
        foreach {layer resistance capacitance} $::layer_rc {
            set_layer_rc {*}$scope -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
        }
        lassign $::signal_wire_rc resistance capacitance
        set_wire_rc {*}$scope -signal -resistance $resistance -capacitance [expr {$capacitance * $factor}]
        lassign $::clock_wire_rc resistance capacitance
        set_wire_rc {*}$scope -clock -resistance $resistance -capacitance [expr {$capacitance * $factor}]
    }
}
