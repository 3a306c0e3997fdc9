# ==============================================================================
# route.tcl : global route
# ==============================================================================

set build $::env(BUILD_DIR)
read_db $build/cts/mcb_cts_repaired.odb
source $::env(FLOW_DIR)/libraries.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/../constraints/func.sdc
# Repair sees the scan enable free, so that its nets get slew repair and the
# scan inputs hold repair. Sign-off's modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# Signals stay on M2 to M7. The lower layers are derated so that the detailed
# router has room beside the cells' own pins. With 0.5 on M2, 0.3 on M3 and
# 0.2 above, the router was still removing overflow after seven of its extra
# iterations at 1.5 minutes each, so the derating is lighter and the
# remaining overflow is reported and left to the detailed router.
set_routing_layers -signal M2-M7 -clock M4-M7

# The tree's upper nets carry the builder's double-spacing rule. With overflow
# left, the global router gave up that rule two nets at a time, each after 15
# more iterations, and did not finish, so the rule is taken off first.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# The overflow of run 18 was horizontal (M6 1,388, M4 751, M2 353): the
# read data of each cell-store pair runs from its pin channel to the
# bit-interleaved read pins along the south band, and over the inner banks
# on M6, the only horizontal layer above them (runs/r07). The layers above M4
# carry no cell pins, so they keep their full capacity, and M4 keeps 95 %.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5-M7 0.0

global_route -congestion_report_file $build/route/congestion.rpt \
    -congestion_iterations 15 -allow_congestion -verbose

# ------------------------------------------------------------------------------
# Timing on global routes, slow corner
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $build/route/mcb_global_route.odb
