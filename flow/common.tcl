source flow/config.tcl
source flow/parasitics.tcl
set build $::env(BUILD_DIR)
set stage_dir $::env(STAGE_DIR)
set_thread_count $::env(THREADS)
set stage_start [clock milliseconds]

proc fail {message} {
    puts "ERROR: $message"
    exit 1
}

proc read_libraries {} {
    read_liberty $::cell_lib_slow
    read_liberty $::macro_lib_slow
}

proc open_stage {previous} {
    read_db $::build/$previous/pds_$previous.odb
    read_libraries
}

# Unconstrained endpoints and other setup faults stop the run.
proc check_constraints {report} {
    check_setup -verbose > $report
    set file [open $report]
    set text [string trim [read $file]]
    close $file
    if {$text ne ""} {
        puts $text
        fail "check_setup found faults, see $report"
    }
}

proc close_stage {stage} {
    write_db $::stage_dir/pds_$stage.odb
    set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
    set file [open $::stage_dir/runtime.txt w]
    puts $file [format "%s %.1f s" $stage $seconds]
    close $file
}

proc masters_named {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

