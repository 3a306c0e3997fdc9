# ==============================================================================
# eco_route.tcl : detailed route of the ECO's changed nets
# ==============================================================================
# Runs in a session of its own on the database that eco.tcl wrote. A stop on
# a pin without access point (DRT-1231) takes up the wires around that pin,
# writes the database back and ends with status 3, so that eco.tcl starts
# the next attempt in a fresh session.

set build $::env(BUILD_DIR)
set route_db $build/eco/mcb_eco_unrouted.odb
read_db $route_db
set_routing_layers -signal M2-M7 -clock M4-M7
set_thread_count 12

# The error carries its code alone, so the router's messages are kept in a
# string to find the pin.
utl::teeStringBegin
set failed [catch {
    detailed_route \
        -droute_end_iter 30 \
        -output_drc $build/eco/route_drc.rpt \
        -drc_report_iter_step 1 \
        -verbose 1
} message]
set text [utl::teeStringEnd]

if {!$failed} {
    write_db $build/eco/mcb_eco.odb
    exit 0
}
if {![string match *DRT-1231* $message]} {
    puts "eco_route: $message"
    exit 1
}

# Wires around each named pin
set found [regexp -all -inline {Pin (\S+) does not have access point} $text]
set pins [lmap {line pin} $found {set pin}]
if {[llength $pins] == 0} {
    puts "eco_route: the route stopped on DRT-1231 and named no pin"
    exit 1
}

# The messages give the database's names, brackets escaped. Every net on a
# cell within 2 um of the pin is taken up, the pin's own clock net too.
set block [ord::get_db_block]
set reach [expr {2 * [$block getDbUnitsPerMicron]}]
set cleared 0
foreach pin $pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        puts "eco_route: DRT-1231 names $pin, whose cell is not in the database"
        exit 1
    }
    set box [$inst getBBox]
    foreach other [$block getInsts] {
        if {[[$other getMaster] getType] ne "CORE"} continue
        set obox [$other getBBox]
        if {[$obox xMax] < [$box xMin] - $reach || [$obox xMin] > [$box xMax] + $reach ||
            [$obox yMax] < [$box yMin] - $reach || [$obox yMin] > [$box yMax] + $reach} continue
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getSigType] eq "CLOCK" && $other ne $inst} continue
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
        }
    }
}
puts "eco_route: stopped at [join $pins {, }] (DRT-1231); wires of $cleared more nets removed"

write_db $route_db
exit 3
