# ==============================================================================
# views.tcl : hand-off views of the final block, one corner
# ==============================================================================

set build  $::env(BUILD_DIR)
set corner $::env(CORNER)
set views  $build/views/handoff
file mkdir $views

read_db $build/final/mcb_final.odb

# ------------------------------------------------------------------------------
# Libraries of one corner
# ------------------------------------------------------------------------------
# A session reads one corner alone. With both loaded, a timing model of the
# fast corner takes the slow clock-to-output and hides hold misses above.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set suffix [dict get {slow SS fast FF} $corner]
suppress_message STA 1212
foreach vt {L R SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${suffix}_nldm_${date}.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${suffix}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/../constraints/func.sdc

# The model's arcs start at the port. A driving cell on the inputs would be
# counted into every arc, so it is taken off for the model.
set_drive 0 [all_inputs]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/mcb_$corner.spef
read_spef $views/mcb_$corner.spef

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
write_timing_model -library_name mcb_$corner -cell_name mcb $views/mcb_$corner.lib

# The abstract, netlist and constraints do not depend on the corner.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/mcb.lef
    write_verilog $views/mcb.v
    file copy -force $::env(FLOW_DIR)/../constraints/func.sdc $views/mcb_func.sdc
    file copy -force $::env(FLOW_DIR)/../constraints/shift.sdc $views/mcb_shift.sdc
}
