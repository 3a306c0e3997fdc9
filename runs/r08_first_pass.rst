===================================================================
Run r08: the limit flag, the first detailed route and sign-off
===================================================================

This record covers runs 19 and 20 of ``runs/runs.rst``. Run 19 is the
detailed route of run 18's global route. Run 20 is the flow from synthesis
with the RTL of d637cfd (review row D6) and the flow of 725d8df and later.

Run 19: detailed route of run 18
================================

Run 18 ended global routing with an overflow of 2,519. Its detailed route,
with 20 passes on eight threads, took 72 minutes for the first pass and left
this many violations::

   [INFO DRT-0199]   Number of violations = 100431.
   [INFO DRT-0267] cpu time = 09:02:27, elapsed time = 01:11:47, memory = 36454.17 (MB), peak = 38006.49 (MB)

The second pass reached 20% after 15 minutes, as slowly as the first, so
twenty passes could not end in the day and the run was stopped. The route
stage now runs two passes on twelve threads and writes a violation report
after each. That run reached 70% of its first pass after 29 minutes, with
the same count at that point as the first run (46,540), and was stopped when
run 20's global route came out far less congested, to give the machine to
run 20. Run 19 left no routed database.

The limit flag (review row D6)
==============================

After the tree, run 18's worst paths ran from the decoded credit registers
into ``at_limit``::

   u_accounting.credit_member_onehot_q[1][5]/QN   432.05
   place18440 .. place18438 (BUFx12f)              492.01 .. 673.12
   wire19002, place8285                            821.72 .. 943.06
   _125705_ .. _125721_ (limit compare)           1103.32 .. 1419.01
   u_accounting.at_limit[0][43]/D                 1472.86   slack -114.06

Four wire buffers carry each credit register across the accounting, and the
adder, the 11-bit compare with the limit and the flag logic follow in
series. The flag now compares the registered occupancy, with the late charge
counted in, and leaves out the credits of its edge (specification section
5.1). One subtractor per counter against the limit less two gives the three
compares that the pending charge and a charge made now select from. The flag
errs high for one cycle after a credit, never low.

A first version with three compares per counter synthesized to 74,939 cells;
the subtractor version to 74,033 (72,491 before). The bench, coverage and
mutants pass (``signoff run --only lock,design,bench,coverage,mutants``),
and the cycle model's figures did not move (993.3 cells and 2,898.0 copies
per 1,000 cycles). Two new mutants survived in the flag logic of single
counters (owner 38 class 1 reading another owner's occupancy, owner 37
class 0 missing a charge made at its limit less one), because no test took
every counter to its limit. The new bench run ``limits`` does, with a
back-to-back burst at the limit less one for each of the 64 owners and both
classes, and catches both (29 of 30 and 18 of 20 mutants).

Run 20: the flow from synthesis
===============================

Besides the RTL, run 20 changed two settings, each for a cause in run 18:

* The clock gates, tree buffers, macro clock buffers and branch drivers are
  SLVT, since the latest register outside the groups was clocked at
  412.9 ps against 350 with LVT.
* Global routing keeps the full capacity of M5 to M7 and 95% of M4. Run
  18's overflow was horizontal (M6 1,388, M4 751, M2 353): the read data of
  each cell-store pair runs from its pin channel to the bit-interleaved read
  pins along the south band, and over the inner banks on M6.

The table gives run 20 against run 18 at each stage, at the slow corner.

=========================  ======================  ======================
Stage                      Run 18                  Run 20
=========================  ======================  ======================
synthesis, cells           72,491                  74,033
placement, WNS / TNS       -129.3 ps / -8.9 ns     -109.7 ps / -12.7 ns
after setup repair         -113.9 ps / -2.7 ns     -98.1 ps / -3.8 ns
hold buffers               1,358                   1,948
after hold repair, setup   -114.1 ps / -3.8 ns     -110.1 ps / -4.2 ns
after hold repair, hold    -54.7 ps                +12.8 ps
design area, utilization   24,551 um2, 58%         24,577 um2, 58%
global route overflow      2,519                   249
global route, setup        -404.2 ps / -190.8 ns   -201.9 ps / -40.7 ns
global route, hold         -51.7 ps                -34.8 ps
global route, minutes      44                      27
=========================  ======================  ======================

Run 17 and run 18 shared one placement (run 18 redid the stages from the
group branches). The placements of runs 17 and 20 differ in their worst
paths: the credit paths are gone from run 20's, and its worst after the tree
are the PFC reset flag of the core into the readers' request registers
(-110 ps), then the charge loop into ``at_limit`` (-53 ps) and the pause
request beat (-52 ps)::

   u_pause_sync.u_pfc_reset_core.g_sync.u_sync.q/QN   403.43
   wire18461, wire18440                                717.05 .. 819.92
   u_reader[1].u_output_reader.request_cell[0]/D     1335.61   slack -110.05

Global route overflow by layer: M2 29, M4 101, M6 117, M7 2.

The clock report on the repaired database (placement estimates) gives the
latest register outside the groups at 405.4 ps (run 18: 412.9) and skew
83.0 ps (81.6). SLVT took the mean arrival from 374.7 to 352.6 ps but not
the spread: the tree builder still clocks registers from 322.4 to 405.4 ps.
The groups came out at +3.2, +118.1 and +115.3 ps at SS (FF: -4.3, +54.4,
+68.1).

Detailed route of run 20
========================

The route stage ran on twelve threads with ``-droute_end_iter 2``, which the
router takes as three passes (0 to 2). The first two passes::

   pass 0:  83,622 violations, 46 minutes, peak 39.0 GB (run 19: 100,431)
   pass 1:  33,312 violations, 53 minutes, peak 42.0 GB

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0   1622      0    889      0    875      0    143      0     53      0      0
   Metal Spacing       90    768      0   3306      0   1319      0    156      0    534      0      7
   Short                0   2461    156   1499     44   2120     24    200      3    163      2     16
   eolKeepOut           0   6601      0   2859      0   4451      0    735      0    153      0      4

The overflow of global routing fell tenfold from run 18, but the first pass
left only a sixth fewer violations. They are spread over M2 to M4 in every
region, end-of-line keep-outs and shorts first, so they come from the
density of pins and wires at 58% design utilization rather than from the
few overflowing gcells. Three passes cannot clear them; the layout needs the
router's full iteration count, which takes longer than a session at this
density, or a lower cell density.
