proc fail {message} {
    puts "FAIL power_breakdown $message"
    exit 1
}

foreach name {BUILD_DIR BREAKDOWN_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set build $::env(BUILD_DIR)
set out $::env(BREAKDOWN_DIR)
file mkdir $out

proc plain {name} { string map {\\ ""} $name }

# INSTANCES OF EVERY STAGE
foreach stage {scan floorplan pdn place cts grt route postroute clockslew final} {
    set odb $build/$stage/pds_$stage.odb
    if {![file readable $odb]} { fail "cannot read $odb" }
    set db [odb::dbDatabase_create]
    odb::read_db $db $odb
    if {[$db getChip] eq "NULL"} { fail "no design in $odb" }
    set block [[$db getChip] getBlock]

    set file [open $out/$stage.tsv w]
    puts $file "instance\tmaster"
    foreach inst [$block getInsts] {
        puts $file "[plain [$inst getName]]\t[[$inst getMaster] getName]"
    }
    close $file
    puts "$stage: [llength [$block getInsts]] instances"

    # Connections of the final database, for the clock tree and the units.
    if {$stage eq "final"} {
        set file [open $out/connections.tsv w]
        puts $file "net\tinstance\tpin\trole"
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND}} continue
            set name [plain [$net getName]]
            foreach iterm [$net getITerms] {
                set role [expr {[$iterm isOutputSignal] ? "driver" : "load"}]
                puts $file "$name\t[plain [[$iterm getInst] getName]]\t[[$iterm getMTerm] getName]\t$role"
            }
            foreach bterm [$net getBTerms] {
                set role [expr {[$bterm getIoType] eq "OUTPUT" ? "load" : "driver"}]
                puts $file "$name\t<port>\t[plain [$bterm getName]]\t$role"
            }
        }
        close $file
    }
    odb::dbDatabase_destroy $db
}
puts "power_breakdown: databases written to $out"
