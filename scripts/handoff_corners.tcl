source flow/config.tcl

proc fail {message} {
    puts "ERROR: $message"
    exit 1
}

# CORNERS
# corner, cell library, SRAM library: the views of flow/config.tcl. The SRAM
# has no -40 C view, so the fast corner takes its -55 C one, as the flow does.
set handoff_corners [list \
    slow_1p08V_125C $cell_lib_slow $macro_lib_slow \
    typ_1p20V_25C   $cell_lib_typ  $macro_lib_typ \
    fast_1p32V_m40C $cell_lib_fast $macro_lib_fast]

proc read_corner {corner} {
    foreach {name cells macro} $::handoff_corners {
        if {$name ne $corner} continue
        foreach file [list $cells $macro] {
            if {![file readable $file]} { fail "cannot read $file" }
            read_liberty -corner $corner $file
        }
        return
    }
    fail "unknown corner $corner"
}

proc require {args} {
    foreach file $args {
        if {![file readable $file] || [file size $file] == 0} { fail "cannot read $file" }
    }
}

# Every driver must carry extracted parasitics except the unread input ports,
# which drive no wire.
proc check_annotation {corner} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> bare]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        fail "cannot read the parasitic annotation at $corner"
    }
    puts "$corner: $bare unannotated and $partial partly annotated drivers"
    if {$partial} { fail "$partial nets partly annotated at $corner" }
    foreach line [split $text \n] {
        if {[regexp {^ (\S+)$} $line -> name] && [llength [get_ports -quiet $name]] == 0} {
            fail "driver $name has no parasitics at $corner"
        }
    }
}
