# ==============================================================================
# cts.tcl : clock gates and clock trees, macro clock pins off the tree
# ==============================================================================

set build $::env(BUILD_DIR)
read_db $build/place/mcb_placed.odb
source $::env(FLOW_DIR)/corners.tcl

# The tree is built here, so the groups' ideal latencies are not read.
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/../constraints/func.sdc

set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Macro clock pins off the tree
# ------------------------------------------------------------------------------
# The tree builder would put the macros on a tree of their own, clocked well
# before the registers. Their pins are hung on the register tree afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram7_256x256   { set pins {clk} }
        fakeregfile_128x64 { set pins {rclk wclk} }
        default            { continue }
    }
    foreach pin $pins {
        set iterm [$inst findITerm $pin]
        lappend macro_clock_pins [list $inst $pin [$iterm getNet]]
        $iterm disconnect
    }
}
if {[llength $macro_clock_pins] != 12} {
    error "expected 12 macro clock pins, found [llength $macro_clock_pins]"
}

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------
# The wrapper's ICGx1 drives a whole gated subtree. At that size its stage
# took 113 ps at the slow corner, and the tree builder then delayed every
# other branch to match, so each gate is upsized before the tree is built.
# Gates and tree buffers are SLVT: with LVT the latest register outside the
# groups was clocked at 412.9 ps against 350 (run 18).
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
    }
}
detailed_placement -max_displacement {40 60}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------
# Without a layout view for the tree builder's dummy load cell (CTS-0118), the
# leaves are balanced by the buffers alone. Clusters of 30 sinks within 80 um
# and BUFx16f took the mean register arrival of one trial from 422.7 to
# 381.8 ps at placement estimates, but leaves of 21 to 31 registers then saw
# more than the 60 ps clock slew allowed at TT on routed wires (run 20), so
# the clusters are smaller.
clock_tree_synthesis \
    -root_buf BUFx24_ASAP7_75t_SL \
    -buf_list {BUFx16f_ASAP7_75t_SL} \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 60 \
    -dont_use_dummy_load \
    -repair_clock_nets

estimate_parasitics -placement
write_db $build/cts/mcb_cts_tree.odb
