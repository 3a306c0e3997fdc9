# ==============================================================================
# extract.tcl : SPEF of a routed database for the ECO stage
# ==============================================================================

# extract_parasitics drops the routed wires' patches from the database that
# it reads, so it runs in a session of its own and the ECO reads its SPEF.
read_db $::env(EXTRACT_DB)
set_thread_count 8

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
