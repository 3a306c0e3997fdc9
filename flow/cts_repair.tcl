# ==============================================================================
# cts_repair.tcl : setup repair on the built clock trees
# ==============================================================================

set build $::env(BUILD_DIR)
read_db $build/cts/mcb_cts_scan.odb

# Setup is repaired with the slow corner alone, which takes a fraction of the
# time that two loaded corners take. Hold follows in cts_hold.tcl.
source $::env(FLOW_DIR)/libraries.tcl
set_wire_rc -clock -layer M5

# The port budgets count from the mean arrival of the built tree, so the SDC
# is read in a session of its own after the tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/../constraints/func.sdc
# Repair sees the scan enable free, so that its nets get slew repair and the
# scan inputs hold repair. Sign-off's modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

report_worst_slack -max
report_tns

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
repair_design
# The pass is bounded to 3,000 moves: on run 16 the repair took 40 minutes
# to reach -76 ps from -199 ps and was still moving in its last phase. What
# the bound leaves shows in the stage's last report and in sign-off.
repair_timing -setup -repair_tns 100 -max_utilization 70 -max_iterations 3000

detailed_placement -max_displacement {40 60}
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $build/cts/mcb_cts_setup.odb
