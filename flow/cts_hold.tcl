# ==============================================================================
# cts_hold.tcl : hold repair at both corners on the built clock trees
# ==============================================================================

set build $::env(BUILD_DIR)
read_db $build/cts/mcb_cts_setup.odb
source $::env(FLOW_DIR)/corners.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/../constraints/func.sdc
# Repair sees the scan enable free, so that its nets get slew repair and the
# scan inputs hold repair. Sign-off's modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# The margin covers the difference between placement estimates and extracted
# wires. The late groups cost hold on the paths into their registers.
repair_timing -hold -hold_margin 15 -max_buffer_percent 25 -max_utilization 70

detailed_placement -max_displacement {40 60}
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Timing after repair
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -format end \
    > $build/cts/setup_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -format end \
    > $build/cts/hold_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} \
    > $build/cts/setup_paths.rpt
report_design_area

write_db $build/cts/mcb_cts_repaired.odb
