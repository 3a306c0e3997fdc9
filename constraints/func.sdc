# ==============================================================================
# func.sdc : functional mode constraints of mcb (ps, fF)
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk_core -period 941.18 [get_ports clk_core]
create_clock -name clk_pfc  -period 1280   [get_ports clk_pfc]
create_clock -name clk_reg  -period 10000  [get_ports clk_reg]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
} else {
    # Scheduled clock groups. Before the tree exists their offsets are ideal
    # latencies on the sinks, so that placement sees the paths that the
    # offsets relieve. The tree builder ignores these, and the offsets are
    # built as delays on each group's branch after the tree. The cell-store
    # clocks, the descriptor read clocks and the cell write registers form no
    # group: they stand at nominal arrival and count with every other sink.
    set desc_write [concat \
        [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64"] -filter "name == wclk"] \
        [get_pins u_desc_store.*desc_wreg*/CLK] \
        [get_pins u_desc_store.*bypass*/CLK]]
    set accounting [concat \
        [get_pins u_accounting.*occupancy*/CLK] \
        [get_pins u_accounting.*at_limit*/CLK]]

    # The copy-count loop gains the difference to the read clock.
    set_clock_latency 120 $desc_write
    # Credits into the counters and limit flags were 145 ps short at +80 ps
    # and the paths out of the group kept over 90 ps, so it moves to +120 ps.
    set_clock_latency 120 $accounting
}

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------
# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use, not bypassed
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------
set write_inputs     [get_ports {wr_valid wr_header* wr_data*}]
set register_inputs  [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set read_buses       [get_ports {rd0_* rd1_* rd2_* rd3_*}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 4  [all_outputs]
set_load 10 $read_buses

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The macros have a typical view alone, so they carry 10 % either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64}]

# ------------------------------------------------------------------------------
# Port budgets from the mean clock arrival
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# Cell write bus, clk_core
set core_edge [at_mean_arrival clk_core]
set_input_delay  {*}$core_edge -max 420 $write_inputs
set_input_delay  {*}$core_edge -min 0   $write_inputs
set_output_delay {*}$core_edge -max 420 [get_ports wr_ready]
set_output_delay {*}$core_edge -min 0   [get_ports wr_ready]

# Read buses, clk_core
set_output_delay {*}$core_edge -max 470 $read_buses
set_output_delay {*}$core_edge -min 0   $read_buses

# Pause request, clk_core
set_output_delay {*}$core_edge -max 330 [get_ports pr_*]
set_output_delay {*}$core_edge -min 0   [get_ports pr_*]

# Pause levels, clk_pfc
set pfc_edge [at_mean_arrival clk_pfc]
set_input_delay {*}$pfc_edge -max 600 [get_ports pfc_pause*]
set_input_delay {*}$pfc_edge -min 0   [get_ports pfc_pause*]

# Register port, clk_reg
set reg_edge [at_mean_arrival clk_reg]
set_input_delay  {*}$reg_edge -max 4000 $register_inputs
set_input_delay  {*}$reg_edge -min 0    $register_inputs
set_output_delay {*}$reg_edge -max 4000 $register_outputs
set_output_delay {*}$reg_edge -min 0    $register_outputs

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------
# The three clocks are asynchronous. Every crossing passes a two-stage
# synchronizer or is data held stable under a synchronized handshake, so each
# is bounded with clock latency left out, and has no hold check.

# Pause levels and the PFC valid flag enter the core through synchronizers
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks clk_pfc] -to [get_clocks clk_core]
# No hold check on the asynchronous PFC to core crossing
set_false_path -hold -from [get_clocks clk_pfc] -to [get_clocks clk_core]

# Register request flag, address and write data enter the core
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# No hold check on the asynchronous register to core crossing
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# The address launches with the request flag, which passes a two-stage
# synchronizer and a pending register before access_valid rises. The readback
# registers load only on access_valid, at the fourth core edge after the
# launch, and the response register one edge later, so the held address has
# at least three core periods into them. These paths are bounded to two.
set readback_registers [get_cells {u_regs.register_word_q* u_regs.occupancy_read*
    u_accounting.occupancy_value* u_reg_port.response_data*}]
set_max_delay 1882.36 -ignore_clock_latency -from [get_clocks clk_reg] -to $readback_registers

# Done flag and read data return to the register port
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# No hold check on the asynchronous core to register crossing
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------
set reset_pins [get_ports {rst_core_n rst_pfc_n rst_reg_n}]

# Each reset pin reaches only reset synchronizers on the clocks that it resets
set_max_delay 941.18 -ignore_clock_latency -from $reset_pins

# A zero input delay on each pin's own clock gives the synchronizers' first
# stages a timing check, which a maximum delay from an unclocked port does not
# give in check_setup. The maximum delay above still sets the bound.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_pfc  [get_ports rst_pfc_n]
set_input_delay 0 -clock clk_reg  [get_ports rst_reg_n]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------
# With scan_en low a scan input reaches only the held-off scan mux of its
# chain's first flip-flop, so it is bounded like an asynchronous input.
set_max_delay 941.18 -ignore_clock_latency -from [get_ports scan_in*]
# Zero input delay from the mean arrival of each chain's clock, as in shift
# mode, so that the hold check at the first flip-flop counts from where the
# tester's data arrives and not from the clock pin before the tree. On
# clk_core alone, chain 17's input had no hold check here (the crossing to
# clk_reg has none), and run 32 missed it by 8.6 ps in shift.
set_input_delay {*}$core_edge 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]
    scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]
    scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$pfc_edge 0 [get_ports {scan_in[16]}]
set_input_delay {*}$reg_edge 0 [get_ports {scan_in[17]}]

# A scan output carries a chain's last flip-flop to the tester alone, which
# reads it in shift mode, so here it is bounded like an asynchronous output.
set_max_delay 941.18 -ignore_clock_latency -to [get_ports scan_out*]
