.. ============================================================================
.. integration.rst : placing mcb in the switch
.. ============================================================================

######################################################
Moccasin-MCB Multicast Cell Buffer: Integration Notes
######################################################

=========
1 Design
=========

``mcb`` is a hardened block in ASAP7, placed eight times in the switch, once
for each group of eight 100GbE egress ports. It is one flat level with eight
SRAM macros, three asynchronous clocks and 18 scan chains, and it is fed over
M9 straps. Its function, ports and registers are specified in the
Moccasin-MCB Multicast Cell Buffer: Specification and the Moccasin-MCB
Multicast Cell Buffer: Interface Specification.

The block is signed off: its final database, from run 45 (runs/r23), gave
SIGNOFF PASS. Every figure below names the run that measured it. The views
of section 10 are built by ``make views`` from that database. Since release
1.0 no port, pin or clock has changed. The reset values of ``LIMIT`` (96)
and ``HELD_LIMIT`` (416) have, and the ingress must pace each owner as
section 5 states.

=====================
2 Outline and Layers
=====================

The outline is fixed at RTL freeze (Specification, section 8.1). The
abstract's origin is the south-west corner of the die, and the core sits
2.16 µm inside the die on every side. Its sizes are given below.

=========  ==================  ===========
Outline    Width x height      Area (µm²)
=========  ==================  ===========
Die        308.448 x 142.560   43,972.3
Core       304.128 x 138.240   42,042.7
=========  ==================  ===========

The block's layers are given below. Only M9 is open over the block, for the
supply straps of the level above, which reaches the signal pins at the die
edge on M5.

=========  ==========================================  =====================
Layer      Use in the block                            In the abstract
=========  ==========================================  =====================
M1 to M7   cells, signal routing, rails, M5 straps,     obstructed over the
           signal pins on M5                            whole die
M8         the block's power mesh                       obstructed over the
                                                        whole die
M9         supply straps, 2.0 µm wide, each net every   ``VDD`` and ``VSS``
           7.2 µm, running north to south               pins, no obstruction
=========  ==========================================  =====================

The abstract states no symmetry. The pin order of section 3 and the feed
points of section 9 are those of orientation R0. A copy placed mirrored
about the y axis (MY) takes the south edge order reversed, so its read bus
bits meet the egress crossbar in the opposite order.

============
3 Pin File
============

The pin file is ``flow/pins.tcl``. It places every signal pin on M5 at the
die edge, 0.024 µm wide and 0.24 µm deep, on an M5 track, and writes the
order of the egress crossbar (Specification, section 8.3). From west to east
the south edge holds the following, each vector from bit 0 upward:

#. the write bus: ``wr_valid``, ``wr_ready``, ``wr_header``, ``wr_data``,
#. the four read buses interleaved bit by bit. Bus position j runs over
   ``valid``, ``output``, ``priority`` and ``data``, and each position holds
   ``rd0_`` to ``rd3_`` in order,
#. ``clk_core`` and ``rst_core_n`` between the two halves of the read bus
   pins, at the middle of the edge,
#. the pause requests: ``pr_valid``, ``pr_owner``, ``pr_xoff``.

The north edge holds the register port, ``scan_en``, ``test_mode``,
``scan_in`` and ``scan_out`` at the west end, and ``clk_pfc``,
``rst_pfc_n`` and ``pfc_pause`` at the east end. The groups are given below
at L = 2.

=====================  =====  ===========  ===========
Group                  Pins   Span (µm)    Pitch (µm)
=====================  =====  ===========  ===========
South, write bus       290    41.8         0.144
South, read buses      1,054  202.4        0.192
South, pause requests  9      1.7          0.192
North west             119    22.8         0.192
North east             66     12.7         0.192
=====================  =====  ===========  ===========

``make check-views`` reads the abstract back and holds every pin to this
order, its edge and M5 (Moccasin-MCB Implementation Checks, section 12).

=========
4 Clocks
=========

4.1 Clock entry
===============

``clk_core`` (941.18 ps) enters at the middle of the south edge, between the
two halves of the read bus pins, and the block's own tree runs from that
pin. ``clk_reg`` (10 ns) is the first pin of the north-west group, and
``clk_pfc`` (1,280 ps) the first pin of the north-east group. The three
clocks are asynchronous to each other in functional mode.

The tree above must deliver ``clk_core`` to each copy early by the block's
insertion delay, so that the block's port registers and the registers of
the level above are clocked together. The insertion delay that the tree
above balances is the mean arrival at the block's nominal sinks, every
``clk_core`` sink outside the two scheduled groups. They include the
cell-store ``clk`` and descriptor ``rclk`` pins of the macros and the
cell-store write registers, so the latest arrival below includes those
sinks. It is given below together with its spread.

==============================================  =========================  =========================
``clk_core`` figure                             SS                         FF
==============================================  =========================  =========================
Mean arrival, nominal sinks                     304.4 ps                   210.2 ps
Earliest and latest arrival, same sinks         277.0 ps, 348.4 ps         177.8 ps, 248.7 ps
Skew, same sinks                                71.4 ps                    70.9 ps
Port registers, farthest from the mean          31.9 ps                    38.3 ps
``clk_pfc`` mean arrival, sign-off's measure    81.2 ps                    57.2 ps
``clk_reg`` mean arrival, sign-off's measure    70.3 ps                    47.4 ps
==============================================  =========================  =========================

The figures are late arrivals with the constraints' 5 % derate, from
``make clock_report`` and sign-off's port-skew check on the parasitics that
sign-off extracted from run 45's final database (runs/r23), which passes
sign-off. The tree meets the specification's limits of 350 ps insertion
delay and 80 ps skew at SS, and the port registers are within sign-off's
5 % of the period at every corner.

4.2 Scheduled groups
====================

Two groups of core sinks are clocked apart on purpose (Specification,
section 7). They are internal to the block and need nothing from the level
above, but they shift the block's hold and setup margins between corners.
Their offsets from the mean are given below.

==============  =========  ===========================  ===========================
Group           Intended   Achieved at SS (run 45)      Achieved at FF (run 45)
==============  =========  ===========================  ===========================
``desc_write``  +120 ps    +120.7 ps                    +67.0 ps
``accounting``  +120 ps    +118.3 ps                    +68.9 ps
==============  =========  ===========================  ===========================

===============
5 Port Budgets
===============

Every budget is an external delay counted from the mean clock arrival at
the block's port registers, not from the clock pin (Interface
Specification, section 1). With ``clk_core`` delivered early by the mean
insertion delay of section 4.1, the level above has the budget for its own
logic and wire between its registers and the pin. Every input is driven by
a ``BUFx4_ASAP7_75t_R``, the read bus outputs see 10 fF and every other
output 4 fF. The budgets and the time that each leaves inside the block
(Specification, section 9) are given below.

======================  ==============  ========  ============  =========
Ports                   Clock           Budget    Left inside   Mode
======================  ==============  ========  ============  =========
``wr_valid``,           ``clk_core``    420 ps    493 ps        ``func``
``wr_header``,
``wr_data`` (in)
``wr_ready`` (out)      ``clk_core``    420 ps    493 ps        ``func``
``rdN_*`` (out)         ``clk_core``    470 ps    443 ps        ``func``
``pr_*`` (out)          ``clk_core``    330 ps    583 ps        ``func``
``pfc_pause`` (in)      ``clk_pfc``     600 ps    652 ps        ``func``
``reg_*`` (in, out)     ``clk_reg``     4 ns      5,972 ps      ``func``
``scan_in`` (in),       chain's clock   4 ns      5,972 ps      ``shift``
``scan_out`` (out)
======================  ==============  ========  ============  =========

The ingress arbiter that drives the write bus must obey each pause beat
within one cycle and pace each owner to its port, at most 0.368 n + 20 cells
of one owner in any n consecutive core cycles (Interface Specification,
section 4). An owner sent faster can meet its ``LIMIT``, and its waiting
cell then holds the whole bus until a credit.

Header bits 31 to 17 of ``wr_header`` are reserved and unread, so they have
no timing arc. The reset pins, ``scan_en`` and ``test_mode`` have no
budget. Each reset pin is bounded to one core period (941.18 ps) up to its
synchronizers, and ``scan_en`` and ``test_mode`` are static in functional
mode.

The timing models give setup and hold at each input and clock-to-output
at each output, relative to the clock pin, from extracted parasitics. From
the final database of run 45 the latest clock-to-output is 893.4 ps at SS
and 507.7 ps at FF, and the models' ``clk_core`` clock tree path
(``min_clock_tree_path`` to ``max_clock_tree_path``, largest table value)
reads 258.8 to 455.9 ps at SS and 163.6 to 291.6 ps at FF, as ``make
check-views`` prints them. They carry no OCV
derate, because the model sets the block's 5 % derates aside, so the level
above applies its own.

==========
6 Resets
==========

Each reset pin is asynchronous, active low, and must be held low for at
least three cycles of its own clock. A reset of one domain leaves the
others running (Specification, section 6.3, and Interface Specification,
section 8). What each reset does alone, and what the level above must hold
during it, is given below.

==============  ======================================  ========================================
Reset           Effect alone                            The level above
==============  ======================================  ========================================
``rst_core_n``  Every stored cell, copy, list,          Keeps ``clk_core`` running, because the
                counter, threshold and statistic        reset is sampled by it. No cell is taken
                returns to its reset value.             from core edge 3 after the fall, and the
                ``wr_ready`` is low from core edge 2,   first can be taken at core edge 4 after
                ``rdN_valid`` and ``pr_valid`` from     the rise. The ingress must expect 64
                edge 4. PFC sampling goes on.           restating pause beats, owners 0 to 63,
                                                        and the egress every stored cell lost.
                                                        The host repeats a write acknowledged
                                                        at register edge 3 or earlier after the
                                                        fall, because the reset may have undone
                                                        it. A later acknowledge follows an
                                                        access performed after the reset, and a
                                                        write may be performed twice.
``rst_pfc_n``   The pause port register and its valid   May stop ``clk_pfc``, because the
                flag clear. Every pause level is taken  assertion is asynchronous. No copy is
                as high, so no copy is sent. Cells are  loaded from core edge 4 after the fall
                still taken and charged.                until a level sampled after the release
                                                        has reached the core.
``rst_reg_n``   The handshake state of the register     Keeps ``clk_reg`` running. ``reg_ack`` is
                port clears. No register is written     low from register edge 2 after the fall,
                and no access starts. Registers keep    and no access starts before register
                their values and statistics count on.   edge 4 after the rise. The host repeats
                                                        an access that the reset cut.
==============  ======================================  ========================================

``test_mode`` must be low in functional mode. When it is high, each domain's
reset follows its pin without synchronization.

============
7 Crossings
============

The block makes its own crossings between its three clocks, so the level
above assumes no relation between them (Specification, section 6.4). The
crossings and their bounds in the block's constraints are given below. Each
bound ignores clock latency and has no hold check.

==========================  ============  ============  ================================  ============
Signals                     From          To            Scheme                            Bound
==========================  ============  ============  ================================  ============
Pause levels, valid flag    ``clk_pfc``   ``clk_core``  two-stage ``mcb_sync``            941.18 ps
Register request            ``clk_reg``   ``clk_core``  two-stage ``mcb_sync``            941.18 ps
Address, write enable,      ``clk_reg``   ``clk_core``  held stable under the request     941.18 ps,
write data                                                                                1,882.36 ps
                                                                                          into the
                                                                                          readback and
                                                                                          response
                                                                                          registers
Access done                 ``clk_core``  ``clk_reg``   two-stage ``mcb_sync``            941.18 ps
Read data                   ``clk_core``  ``clk_reg``   held from the first done level    941.18 ps
                                                          until the request falls
Reset pins                  pin           each domain   ``mcb_reset_sync``                941.18 ps
==========================  ============  ============  ================================  ============

=======
8 Scan
=======

The block has 18 chains of full scan (Specification, section 6.1). Chains 0
to 15 are clocked by ``clk_core``, chain 16 by ``clk_pfc`` and chain 17 by
``clk_reg``. The tester shifts every chain at 100 MHz on all three clock
pins, with ``test_mode`` and ``scan_en`` high, every reset pin held high,
the functional inputs held and the functional outputs masked. Each
``scan_in`` and ``scan_out`` has a budget of 4 ns on its chain's clock.
The chains are given below.

==========  ============  ===================================================
Chains      Clock         Length
==========  ============  ===================================================
0 to 14     ``clk_core``  641 flip-flops
15          ``clk_core``  642 flip-flops
16          ``clk_pfc``   64 flip-flops
17          ``clk_reg``   85 flip-flops
==========  ============  ===================================================

The lengths are those that ``make checks`` traced on run 45's final
database, 10,406 scan flip-flops in all, none outside a chain; the scan
shift simulation through all 18 chains passed on the same database
(Moccasin-MCB Implementation Checks, section 3). Chains 0 to 14 and 17
invert: the kit's scan flip-flop has only an inverted output, and these
chains hold an odd number of them. The
scan enable tree meets sign-off's slew limit of 0.32 ns at every corner (run 45).

==========
9 Power
==========

9.1 Feed points
===============

The block's supply pins are its M9 straps. The project assumes that the
level above feeds each net at 14 points on its M9 straps, in seven columns
43.2 µm apart and two rows 71.28 µm apart, and the grid places a strap of
the net on every column (Specification, section 8.4). These points are the sources of the sign-off drop analysis, so the
block's drop figures hold only for a level above that feeds at least these
points. They are given below in µm from the die's south-west corner.

=======  =====  ==========================================  ===============
Net      Layer  x                                           y
=======  =====  ==========================================  ===============
``VDD``  M9     18.16, 61.36, 104.56, 147.76, 190.96,       35.64, 106.92
                234.16, 277.36
``VSS``  M9     14.96, 58.16, 101.36, 144.56, 187.76,       35.64, 106.92
                230.96, 274.16
=======  =====  ==========================================  ===============

The sign-off run of run 45 gave 122.39 mW for the block on the bench's
workload at the typical corner (0.7 V, runs/signoff.csv). The current that
the feed points carry is given below.

===============================  ===========================================
Figure                           Value
===============================  ===========================================
Current of each net              174.8 mA (122.39 mW at 0.7 V, run 45)
Mean current of one point        12.5 mA (174.8 mA over 14 points, run 45)
Largest current of one point     16.7 mA on ``VDD`` at (234.16, 106.92), 18.0 mA
                                 on ``VSS`` at (230.96, 106.92) (run 45)
Smallest current of one point    9.1 mA on ``VDD``, 9.0 mA on ``VSS``, both at
                                 x = 147.76 and 144.56, y = 106.92 (run 45)
===============================  ===========================================

The current of each point is the sum of the branch currents that sign-off's
drop analysis writes for the branches leaving a 2 µm square of M9 round the
point (``make feed-currents``, Moccasin-MCB Implementation Checks, section
16). The 14 points of each net sum to 174.8 mA, the block's power over
0.7 V. The mean is 12.5 mA; a level above that feeds fewer or other points
changes these figures and the drop of section 9.2.

9.2 Macros and drop
===================

The sign-off limits assume the power of each macro at full rate, and the
drop analysis adds it at each macro instance. The assumption is given
below.

========================  =========  ===============  ===========
Macro                     Count      Each, full rate  Total
========================  =========  ===============  ===========
``fakeram7_256x256``      4          9 mW             36 mW
``fakeregfile_128x64``    4          3 mW             12 mW
========================  =========  ===============  ===========

The static drop limit is 3 % per rail, and the specification gives the
whole of it to the block's own grid (Specification, section 8.4). Drops of
the levels add, so the level above and the block must share the 3 %. That
share is not yet agreed. Run 20 dropped 10.1 % on ``VDD`` (70.5 mV) and
10.2 % on ``VSS`` (71.5 mV) at the descriptor macros (runs/r08), and the
project's own analysis of the grid with via stacks over the macros read
5.4 % and 5.5 % (runs/r09). The grid of the Specification, section 8.4,
reads 2.30 % and 2.21 % in the same analysis on run 24's placement (run 31,
runs/r11). Sign-off's static analysis of run 45's final database, fed at
the 14 points of each net, gives 1.82 % on ``VDD`` (12.7 mV) and 1.53 % on
``VSS`` (10.7 mV), so of the 3 % the block's own grid uses 1.82 % and
1.53 % (run 37: 2.05 % and 1.81 %).

=========
10 Views
=========

``make views`` writes the views from the final database into
``build/mcb/views/handoff``, one OpenROAD session per corner, per mode and
for the abstract, and ``make check-views`` reads them back. None of them is
committed. They are listed below.

========================  ==========================================  ====================================
View                      File                                        Corner or mode
========================  ==========================================  ====================================
GDS                       ``mcb.gds``, a link to the final GDS        as drawn
LEF abstract              ``mcb.lef``                                 none
Liberty timing model      ``mcb_slow.lib``, ``mcb_fast.lib``          SS (0.63 V, 100 °C), FF (0.77 V,
                                                                      0 °C), ``func``
Netlist with scan         ``mcb.v``                                   none
SPEF                      ``mcb_slow.spef``, ``mcb_fast.spef``        SS, FF
Constraints               ``mcb_func.sdc``, ``mcb_shift.sdc``         ``func``, ``shift``
========================  ==========================================  ====================================

Each timing model is written in a session that holds its corner alone,
from the functional constraints without their driving cell, because the
model counts the clock pin's driving cell into every arc. The kit has one
set of extraction rules, so the two SPEF files hold the same parasitics.
The constraints are written by OpenROAD from the project's constraints of
each mode, with the tree built and the slow corner's parasitics read, so
every query and the budgets' reference register are resolved to names in
the block. The netlist holds the scan chains, the clock tree, the repair
buffers and the physical cells. No view is written at TT, where sign-off
also times the block.

=================================
11 Estimates and Known Limits
=================================

The macros have typical timing models alone. Every path through a macro
carries a 10 % derate either way, and the SS and FF timing models take the
same typical macro timing, so the block's internal slack, the arrival at
the macro clock pins and any arc that passes a macro are estimates. The
macros' power is the assumption of section 9.2, so the power, the current
of each feed point and the drop rest on it and are estimates too. The kit
has no layout for the two macros, so the GDS holds them as empty cells with
their LEF outline, and no DRC or LVS result covers their inside.

The views come from the final database of run 45, which passes
sign-off (SIGNOFF PASS, runs/r23). Its margins are small: setup +3.79 ps
at SS and hold +6.95 ps at FF inside the block, and the port registers
38.3 ps from the mean clock arrival at FF against sign-off's 47.1 ps. Sign-off timed the block alone. Flat timing at the level above, with the
neighbours' wires and cells, can read hold a few picoseconds worse, which
that margin barely covers, so the level above should time the boundary
paths flat. One bench run of the
design review fails on the block's RTL (design review, row V2): the
sustained rate on fewer than four priorities. The rate after a long pause
of one output (row V3) is met with the pair step.
