# ==============================================================================
# route.tcl : global route with repair on its parasitics
# ==============================================================================

set build $::env(BUILD_DIR)
read_db $build/cts/mcb_cts_repaired.odb
source $::env(FLOW_DIR)/corners.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/../constraints/func.sdc
# Repair sees the scan enable free, so that its nets get slew repair and the
# scan inputs hold repair. Sign-off's modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

source $::env(FLOW_DIR)/layers.tcl

# ------------------------------------------------------------------------------
# Pin access
# ------------------------------------------------------------------------------
# One free site on each side of every cell, so that the detailed router finds
# M1 pins of neighbours apart. The run 20 route failed on end-of-line and short
# rules on M2 to M4 among abutting cells in the bands.
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {40 60}
check_placement -verbose

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# Congestion is allowed here only so that the report and the database are
# written. The overflow is counted below, and the detailed route refuses a
# database that has any.
file delete -force $build/route/congestion.rpt $build/route/congestion_repaired.rpt
global_route -congestion_report_file $build/route/congestion.rpt \
    -congestion_iterations 15 -allow_congestion -verbose

# The router writes the report only when congestion is left.
proc overflow_count {report} {
    if {![file exists $report]} {
        return 0
    }
    set source [open $report]
    set count [regexp -all -line {^violation type:} [read $source]]
    close $source
    return $count
}

# ------------------------------------------------------------------------------
# Timing on global routes
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
puts "route: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# ------------------------------------------------------------------------------
# Repair on global-route parasitics
# ------------------------------------------------------------------------------
# The incremental global route stopped in the middle of setup repair with an
# edge usage of 65535 (GRT-0229, run 29), an underflow of the router's usage
# count. Each round repairs without it and routes the whole design again. The
# second route moved the worst setup slack of run 29 from +0.1 to -38.7 ps,
# so a second round follows while the slack is more than 10 ps short.
#
# Slew is repaired with a margin of 10 % of the limit. Run 38 left two nets of
# 43 and 58 loads at 309 ps at the slow corner after the route, and their far
# loads read 329 ps at the fast corner, whose input pins load the wire more;
# both repairs before the detailed route left them alone, under the limit.
for {set round 1} {$round <= 2} {incr round} {
    repair_design -slew_margin 10
    repair_timing -setup -repair_tns 100 -max_utilization 70 -max_iterations 3000
    repair_timing -hold -hold_margin 15 -max_buffer_percent 25 -max_utilization 70
    detailed_placement -max_displacement {40 60}
    check_placement -verbose
    global_connect
    file delete -force $build/route/congestion_repaired.rpt
    global_route -congestion_report_file $build/route/congestion_repaired.rpt \
        -congestion_iterations 30 -allow_congestion -verbose
    estimate_parasitics -global_routing
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    puts [format "route: round %d, worst setup slack %.1f ps" $round $worst]
    if {$worst > -10.0} {
        break
    }
}

estimate_parasitics -global_routing
puts "route: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -format end \
    > $build/route/setup_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} \
    > $build/route/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -format end \
    > $build/route/hold_endpoints.rpt
report_design_area

set overflow [overflow_count $build/route/congestion_repaired.rpt]
set outfile [open $build/route/overflow.txt w]
puts $outfile $overflow
close $outfile
puts "route: $overflow congested global-route cells after repair"

write_db $build/route/mcb_global_route.odb
