# ==============================================================================
# corner_one.tcl : one kit corner for a session of the trim stage
# ==============================================================================

# The SDC's port budgets count from the register nearest the mean clock
# arrival at every loaded corner. With the slow and fast corners loaded
# together that register is another than in a one-corner session, and on run
# 35 the input budgets came 33 ps earlier than sign-off's (record r17), so
# the trim stage times each corner in a session of its own.
# Set corner_name to slow or fast before sourcing.
set_thread_count 4
suppress_message STA 1212
suppress_message STA 1111

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set suffix       [dict get {slow SS fast FF} $corner_name]

define_corners $corner_name
foreach vt {L R SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${suffix}_nldm_${date}.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${suffix}_nldm_220123.lib
}
foreach macro {fakeram7_256x256 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
