===================================================================
Run r09: the timing ECO on the routed block
===================================================================

This record covers runs 21 and 22 of ``runs/runs.rst``, which both start
from run 20's detailed route (three passes, 30,644 violations, record r08),
and run 23, the next full flow. Run 21 continued the router on run 20's
database and was stopped. Run 22 is the ECO stage (``flow/eco.tcl``,
``ECO=1``) on the same database, which repairs slew, setup and hold, sizes
the clock branch drivers, and routes the changed nets together with the old
violations. It was stopped in its incremental global route, so that the
sign-off run of run 20 could finish in the session.

Run 21: more passes of the router
=================================

The router takes a database that already holds wires as an incremental
route. Its first three passes then leave every routed net alone, so a
second session cannot start at the violation passes. Pass 0 of run 21
re-read the layout and found the violations of run 20 again::

   [INFO DRT-0199]   Number of violations = 30341.
   [INFO DRT-0267] cpu time = 04:15:07, elapsed time = 00:24:52, memory = 37414.64 (MB), peak = 41162.41 (MB)

Pass 1 had changed nothing after 60% of its work (13 minutes), so the run
was stopped. Each routing session on this database costs about 75 minutes
before its first violation pass, so the ECO's own detailed route now runs
up to 30 passes and takes up run 20's violations with the changed nets,
in one session.

Causes found on run 20's sign-off reports
=========================================

Clock slew. Of the 1,888 clock pins over the 60 ps limit at TT, 1,850 hang
on the BUFx4 branch drivers that the group stage inserts (``balance_drive``,
``sram_bank_drive`` and ``accounting_drive``), with up to 30 registers
each. Upsizing those drivers by their load (BUFx16f above 16 loads, BUFx12f
above 6) on run 20's database, with sign-off's TT parasitics, left 123 pins
over and moved the group offsets by less than 7 ps at TT.

Port-register skew. The late port registers are the write port's head
registers. Their clock passes a tree net of the head gate with a long wire
(72 ps of wire delay, 238 ps of slew at TT) and then a balance branch::

   clkbuf_1_1_0_u_write_port.head_clock/Y   BUFx16f, 8 loads       1148.0
   clkbuf_leaf_3_u_write_port.head_clock/A  slew 238.2, wire 72.0  1219.9
   balance_drive_16019611/Y                 BUFx4, 20 loads        1269.0
   u_write_port.head_data[213]/CLK                                 1271.8

Upsizing the branch driver gains about 10 ps, not the 20 ps that the
registers need, so the port skew waits for the next tree (smaller leaf
clusters and sized branch drivers, committed for the next run).

Shift-mode hold. Of the 922 hold misses in shift mode at FF, most end on D
of a scan flip-flop (skid to head registers 115, register port to
statistics counters 159, cell store to descriptor store 70, pause capture to
first synchronizer stage 55). The kit's SDFH views condition their hold
checks on D on SE low, and with SE held high the timer falls back on the
cells' unconditioned default arc. With scan_en high the scan mux takes SI,
so those checks guard no shifted bit. Shift mode now drops the hold checks
on D of the scan flip-flops (``constraints/shift.sdc``), and ``make
check-scan-mux`` proves, from each of the 36 SDFH views, that the next
state ignores D with SE high. The proof fails on a cell with an inverted
select (``tests/cases/scan_mux_swapped.lib``). Sign-off's exceptions,
constrained and sdc checks pass with the exception (``signoff run
--only exceptions,constrained,sdc`` on run 20), and shift-mode hold at FF
falls to 459 misses, all on SI, worst -96.2 ps, as in functional mode.

The ``rtl`` check. A simulation of the RTL against the synthesized netlist,
cycle by cycle from reset with random write, pause and register traffic
(8 seeds of 5,000 cycles, all 1,113 output bits compared every cycle), found
no output differing. The check pairs registers by name, and the memory pass
of synthesis packs the entries of unpacked register arrays that are written
together into wide words named after the word index. The netlist's
``u_crossbar.ahead_readers[1][0]`` holds the RTL's ``ahead_readers[4][0]``,
so the 89 registers that the check calls different are mispaired, and the
registers that depend on them (among them ``rdN_priority`` through
``copy_list``) could not be proved. Mapping the arrays before synthesis,
without widening (``memory -nordff -nowiden``), keeps the RTL's names for
467 of the 487 unpartnered registers and gives 72,133 cells (74,033 before),
but that netlist placed far worse (run 23, below), so the change was not
kept, and the check has not been run on it. The harness was a throw-away
build and is not kept.

IR drop. The macro grid joined the macros' M4 supply bars to M5 straps and
those to the core's M6 straps, but no via stack went from the macro straps
to the M8 straps above them, so the current of the descriptor column
reached M8 only beyond the macro row. The project's own static analysis
(OpenROAD's ``analyze_power_grid`` with sign-off's 14 source points per net
and the macros' full-rate power) reads the old grid within a point of
sign-off's figure (10.8% and 11.2% against 10.1% and 10.2%). With a via
stack from every macro M5 strap to each M8 strap of its net above it, and
M9 straps widened from 1.6 to 2.2 um, the same method read 5.4% on VDD and
5.5% on VSS, still over the 3% limit. With the stacks in and M8 and M9 taken
as ideal, the descriptor banks drop only 8 to 9 mV, so the rest lies in the
M8 and M9 mesh between the source points. Only the stacks are committed for
the next run: the wider M9 has not been checked against the rule deck, and
the stacks alone were not measured. The stacks cut about 30% of the M6
tracks over the macros and have not been routed.

Run 22: the ECO stage
=====================

The stage extracted run 20's routed database in a session of its own
(3 minutes) and repaired it at SS and FF with the scan enable free::

   eco: timing before
   worst slack max -362.55
   worst slack min -96.23
   eco: 281 clock branch drivers upsized
   eco: 12 clock leaves over 80 ps at the slow corner, 11 drivers upsized
   [INFO RSZ-0034] Found 727 slew violations.
   [INFO RSZ-0038] Inserted 1035 buffers in 732 nets.
   final |  0 | 4563 |  0 | 29 | 458 | +0.1% | -112.839 | -28809.7 | -8994.5 | 372 | u_accounting.xoff_change[35]/D
   final |  0 |   41 |  0 |    | +1.6% | -43.106 | -281.526 | u_cell_store.bank[0].entry[1].cell_wreg_tag[1]/SI
   eco: 10949 cells new, resized or moved; wires of 15189 nets removed

Setup repair took the worst slack from -375.7 to -112.8 ps (4,563 cells
resized, 3,884 of them to a faster flavour), and hold repair from -97.3 to
-43.1 ps with 41 buffers. These figures rest on the resizer's own estimate
for every changed net, since it found no parasitics for them (EST-0027), and
were not confirmed by extraction.

The incremental global route of the 15,189 changed nets did not end. With
the router's default of 50 congestion passes it was stopped after 29
minutes; with five passes and congestion allowed it was still in its maze
routing after 16 minutes, on one thread. Together with the 75 minutes that
the detailed router spends on a routed database before its violation
passes (run 21), the ECO could not have ended in time for a sign-off run in
the same session, so it was stopped and run 20's routed database went to
sign-off as it was (``make signoff ECO=0``).

What the ECO showed for the next run: the repairs belong before detailed
routing, where they cost no incremental route. The scan enable is now left
free in the repair stages, the branch drivers are sized by load when they
are inserted, the leaf clusters are smaller, and detailed routing runs its
violation passes in the same session.

Run 23: the next flow with register arrays mapped early
=======================================================

Run 23 took the flow of the next run (scan enable free in repair, smaller
leaf clusters, branch drivers sized by load, macro grid stacked to M8, up to
20 routing passes) with the register arrays mapped before synthesis, to
placement. The netlist's unplaced timing equalled run 20's (-154.0 ps, TNS
-17.30 ns, no wires), but placement did not::

   =========================  ======================  ======================
   Stage                      Run 20                  Run 23
   =========================  ======================  ======================
   synthesis, cells           74,033                  72,133
   floorplan check            53.6%                   53.4%
   electrical repair          356 nets, 683 buffers   1,480 nets, 3,242 buffers
   start of setup repair      -736.8 ps / -219.0 ns   -835.0 ps / -447.8 ns
   placement, WNS / TNS       -113.4 ps / -11.0 ns    -236.7 ps / -128.6 ns
   =========================  ======================  ======================

The worst paths are the increments of the statistics and occupancy counter
arrays, an OR chain of eleven gates whose stages take 80 to 100 ps placed
against 30 to 55 ps unplaced. The same placement stage with the scan enable
held by case analysis started its setup repair from the same -835.0 ps
(1,233 nets and 2,562 buffers of electrical repair), so the loss lies in the
netlist's placement, not in the freed scan enable. The early mapping was
dropped, and the next flow (run 24) restarts from run 20's synthesized
netlist and floorplan with the other changes.

Run 24: the next flow from run 20's netlist
===========================================

Run 24 is the flow of the next run from run 20's synthesized netlist and
floorplan. Global placement repeated run 20's figure (-1,101.4 ps before
repair). With the scan enable free, electrical repair buffered 552 nets with
1,172 buffers (run 20: 356 and 683), and placement ended at -111.0 ps, TNS
-12.7 ns (run 20: -109.7 ps, -12.7 ns), design area 23,882 um2.

Sign-off of run 20 with the pending list
========================================

``make signoff ECO=0`` at d06d0be rewrote the final database from run 20's
routed database with the router's patches, streamed the GDS and ran
``signoff run signoff/mcb.toml -j 8 --record``. A first attempt, with the rows of
run 20's first sign-off, failed LVS on a pending row under which nothing failed any more::

   fail pending/gds/wires: nothing fails under the pending row mcb:lvs:gds/wires: remove the row

The 12 M2 shapes that run 20's first sign-off found missing from the GDS were
the router's patches, which that final database had lost in extraction.
With the rows removed, the run gave::

   PASS  lock, design, bench, coverage, mutants, gatesim, size, equiv,
         structure, crossings, placement, macros, grid, power, corners,
         parasitics, sdc, constrained, exceptions, goals (5 of 5)
   OPEN  rtl 3 of 6, routing 3 of 39, ir 0 of 2, drc 3 of 21, lvs 6 of 7,
         slack 33 of 42, clocks 17 of 22, electrical 1 of 13
   SIGNOFF OPEN mcb (not signed off): 20 passed; open: rtl, routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The routing check now fails 36 of its 39 items, where the first run failed
46 of 49 (the minimum-area markers came from the lost patches), and LVS 1,474
shorts. Timing, clocks, electrical and IR read as in run 20's first sign-off
run, except shift-mode hold, which now ends on scan inputs alone (-96.2 ps
at FF, 459 endpoints). The project's own checks in the same run: scan shift,
four-state reset, cell mix (hold buffers 4.42% of cell area, SLVT 17.6% of
cells), scan order and scan mux pass; the clock report fails on insertion
delay (472.9 ps) and skew (136.1 ps) and meets the three offsets.

The checks and the clock report were run with ``make checks clock_report
ECO=0`` on the same final database while the sign-off run finished, and
``make signoff`` ran them again after it. The run took about 2 hours 27 minutes, nearly
all of it in the ``rtl`` check (8,808 s).

At the tree, the latest register outside the groups came at 377.1 ps and the
spread of those registers was 61.7 ps at placement estimates (run 20: 405.2
and 82.8 ps), with the groups at -1.1, +110.4 and +115.2 ps. After setup and
hold repair the block read -105.8 ps (TNS -4.9 ns) and +13.7 ps. Global
routing ended with an overflow of 296 (run 20: 249), of which M6 182 (run
20: 117), the cost of the macro stacks on M6, and -188.1 ps setup (TNS
-35.6 ns) and -98.3 ps hold on global-route parasitics (run 20: -201.9 ps,
-40.7 ns, -34.8 ps). The hold figure is with the scan enable free and has
not been analysed. Run 24's detailed route has not been started.
