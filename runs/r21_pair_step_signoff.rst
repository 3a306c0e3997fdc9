======================================================================
Run r21: the pair step signed off (run 40)
======================================================================

Run 38 took the RTL of design review row D13 (the pair step, commit
eee3474) through the flow of release 1.0 and gave SIGNOFF FAIL on slew at
FF alone, and ``make ci`` failed the floorplan check at 54.2% starting
utilization (record r20). This record covers the flow changes that followed
and run 40, which signed that RTL off.

Causes and fixes
================

Starting utilization
--------------------

The floorplan check reads the area of every cell of the database that scan
insertion leaves. On run 38 that was 22,798 um2 over a core of 42,042.7 um2,
54.2%. A split of that database by cell type, read here with a short
OpenROAD script: logic 5,737, flip-flops 3,794, inverters 366, buffers 522,
taps 83, macros 12,296 um2. Of the buffers, 6,540 cells and about 500 um2
come from the mapper, which buffers and sizes for the clock period without
placement (the platform's speed script ends with ``buffer``, ``upsize`` and
``dnsize``). Three rewrites of the pair step's logic were synthesized first
and all came out larger (+125, +36 and +97 um2: the readers' two release
compares sharing their pair part, the accounting's release count added as a
tree, and both); they were not kept.

Fix (commit afd7935): the floorplan stage removes the mapper's buffers
(``remove_buffers``), and the resizer buffers each net again at placement,
as it did before for every net that needed more. Scan insertion's database
then holds 22,315 um2, 53.08% (53.1% in the floorplan check), and the
outline stands unchanged (specification, section 8.1).

Slew at FF
----------

Run 38's two failing nets (43 and 58 loads, BUFx16f and BUFx10 drivers)
read 309 ps at SS after the route and 329 ps at FF, where the input pins
load the wire more. Every repair before sign-off ran at SS and saw them
under the limit of 320 ps.

Fix (commit afd7935): the route stage repairs slew with a margin of 10%
(``repair_design -slew_margin 10``; on run 40 it buffered 49 nets with 88
buffers), and the trim stage buffers the far loads of a net when a load is
over 95% of the limit at SS, not only over the limit. The fast-corner
session of run 39 is not brought back.

ECO route retry
---------------

Run 40's first ECO route stopped in its first pass on
``u_cell_store.bank[1].entry[0].cell_wreg_desc[5]/SE`` (DRT-1231, no access
point), and the stage's retry failed with ``DRT-1231 without a pin in the
log``: the log file is not yet written when the error returns, as run 39's
trim had shown. Fix (commit d07c1c7): the retry reads the router's
messages from a tee string and removes the wires of every net on the cells
within 2 um of the pin.

Run 40
======

Run 40 is ``make signoff`` in an empty build folder at commit afd7935.
After the ECO route stopped, ``make signoff`` was started again at d07c1c7
in the same folder; the stages before the ECO have unchanged inputs and
kept their databases, and the ECO stage and every stage after it ran again.

=====================================  ======================  ======================
Stage                                  Run 38                  Run 40
=====================================  ======================  ======================
Synthesized area (um2, with macros)    21,731                  21,731
Starting utilization                   54.2%                   53.1%
Placement, setup                       +1.27 ps                -0.16 ps
Tree and hold repair, setup / hold     -0.76 / -96.7 ps        +0.72 / +7.2 ps
Route stage, setup after repair        -8.10 ps, overflow 0    -6.50 ps, overflow 0
Detailed route, violations by pass     28,903 to 0 in six      27,288, 4,524, 3,844,
                                                               193, 4, 0 (six passes)
ECO stage, setup at its end            -57.21 ps               -22.49 ps
ECO route, violations left             0                       21,854
Trim route, violations by pass         (not recorded here)     8,030, 779, 458, 35, 4, 0
Trim stage, setup / hold               +10.31 / +6.73 ps       +9.29 / +5.70 ps
=====================================  ======================  ======================

The ECO route's retry ran twice: attempt 2 stopped in its third pass on
``u_cell_store.bank[2].entry[1].cell_wreg_data[118]/SE``, and attempt 3 ran
30 passes and ended with 21,854 violations (9,393 shorts, 8,471 end-of-line
keep-out, 1,872 metal spacing, 1,207 end-of-line spacing, 660 cut spacing),
spread over the whole core. Attempts 2 and 3 began with 48,725 and 49,863
violations after their first pass, against about 21,000 at 90% of the first
attempt's first pass. The cause is not checked. The log shows that each
attempt runs in the same OpenROAD session: the first stopped in its first
pass, after its workers had routed about 80% of the core, and the second
call of ``detailed_route`` built its region query and pin access again from
the database. If the router keeps the wires of the stopped pass in its own
copy of the design, the next attempt routes over them, which would give
about twice the violations. Running each retry in a fresh session, from a
database written after the wires are removed, would avoid that; it is not
built. The trim
stage's route, which takes up the nets of its changed cells and of their
neighbours within 1 um, began from those violations (8,030 after its first
pass) and ended with none after six passes, and sign-off's
``routing`` and ``drc`` pass. The ECO stage ending with violations is a
weakness of the flow, listed in the README.

``make signoff`` gave **SIGNOFF PASS**, 28 checks::

   PASS  slack        42 of 42 items passed (setup +9.29 ps at SS, hold +5.70 ps at FF)
   PASS  clocks       22 of 22 items passed (port skew 31.1 ps at SS, 32.7 ps at FF; clock slew 31.7 ps at TT)
   PASS  electrical   13 of 13 items passed (worst slew 0.3016 ns at SS, 0.2785 ns at FF)
   PASS  ir           2 of 2 items passed (VDD 1.85 %, VSS 1.58 %)
   PASS  power        5 of 5 items passed (122.7 mW on the workload at TT)
   SIGNOFF PASS mcb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst setup path at SS: ``u_accounting.occupancy[58][0]`` to
``u_accounting.occupancy_value[0]``, +9.29 ps. Worst hold at FF:
``u_write_port.head_priority_onehot[4]`` to the scan input of
``u_accounting.credit_group_onehot_q[0][13]``, +5.70 ps.

The project's checks in the same ``make signoff``: ``make checks`` passes
(scan shift through 18 chains, four-state reset, hold buffers 6.40% of
area, SLVT 11.37% of cells, scan order, scan mux), ``make clock_report``
passes (latest register outside the groups 340.4 ps and skew 64.8 ps at SS,
against 350 and 80; offsets sram_bank +6.4, desc_write +124.5, accounting
+119.9 ps at SS and +1.9, +68.3, +69.6 ps at FF), the feed currents pass,
the views are built and read back (pass). ``make review-runs`` passes five
runs, ``pause_recovery`` among them, and fails ``workload_one_priority``
(250 and 499 cells per 1,000 cycles), fault V2, so ``make signoff`` exits
with an error, as it must while V2 is open.

Run 41
======

Run 41 is ``make signoff`` at commit d07c1c7 from a clean checkout with an
empty build folder, in one invocation. Its ECO route stopped twice on the
same pins as run 40's, its ECO database and its final database are byte
for byte run 40's (``cmp``), and sign-off gave **SIGNOFF PASS**, 28 checks,
with the figures of ``runs/signoff.csv`` unchanged. The project's checks,
the clock report and the views check pass; ``make review-runs`` fails
``workload_one_priority`` alone, as on run 40.

``signoff run signoff/mcb.toml --release -j 8`` on run 41's database, with
its own output folder, gave the release verdict below (checks in the order
that they ended)::

   PASS  slack        42 of 42 items passed, 477 s
   PASS  clocks       22 of 22 items passed, 1314 s
   PASS  drc          3 of 3 items passed, 1465 s
   PASS  mutants      2 of 2 items passed, 1571 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS mcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1 (tag ``v1.1``) is this state.
