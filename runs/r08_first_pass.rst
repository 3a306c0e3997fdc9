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
router takes as three passes (0 to 2), 2 hours 19 minutes in all::

   pass 0:  83,622 violations, 46 minutes, peak 39.0 GB (run 19: 100,431)
   pass 1:  33,312 violations, 53 minutes, peak 42.0 GB
   pass 2:  30,644 violations, 39 minutes

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0   1622      0    889      0    875      0    143      0     53      0      0
   Metal Spacing       90    768      0   3306      0   1319      0    156      0    534      0      7
   Short                0   2461    156   1499     44   2120     24    200      3    163      2     16
   eolKeepOut           0   6601      0   2859      0   4451      0    735      0    153      0      4

The overflow of global routing fell tenfold from run 18, but the first pass
left only a sixth fewer violations. They lie on M2 to M4, end-of-line
keep-outs and shorts first, in the two bands of rows that carry every
macro's wires: the north band over the cell-store write pins and the south
band under the read pins. The final report's markers, counted in 20 um
squares (x to the right, y upward, um)::

          x:  0    20    40    60    80   100   120   140   160   180   200   220   240   260   280
   y 120     27   129   976  1823   348  1028   318   155   191   207   432   388   623   521   164
   y 100     45   341  1077   114    19   179    18    96    29    21    19     9   118   481   339
   y  40     57   168   133     0     0     0     6   375    35     0     1     0    14   225    95
   y  20    103   481   863   685   190   888   718   299   280   167   304   281   148   234   268
   y   0    168   106   503  1143   310  1211  1129   180   274   557   545  1177   444   390   576

(rows y = 60 and 80 lie beside the macros and hold under 240 each). So the
violations come from the density of pins and wires in the two bands at 58%
design utilization, rather than from the few overflowing gcells. Three
passes cannot clear them, and each pass takes 40 to 50 minutes; the bands
need fewer cells or more room, or the router its full iteration count.

Final database and sign-off of run 20
=====================================

The ECO stage ran with ``ECO=0``: it extracted the routed database with the
platform's OpenRCX rules and wrote it as the final database without repair,
because the ECO's router would take up all 30,644 violations again. Its
report at SS, with the flow's SDC (scan enable free), reads::

   worst slack max -362.55
   worst slack min -96.23
   tns max -154293.05

The worst setup path is the admission loop into the limit flags, from the
staging register through the room check and the charge broadcast::

   u_cell_store.stage_bank[1]/QN       435.12
   _069371_/Y (OR5x1, 51.7 fF wire)    692.89
   place7079 .. place7070 (charge)    1028.34 .. 1260.44
   u_accounting.at_limit[0][59]/D     1692.04   slack -362.55

An OR5x1 drives a long wire for 229 ps, and the charge reaches the 128
counters through a BUFx5 and a BUFx2 at slews over 100 ps: placement
estimates did not see these wires. The hold misses of that report are on
scan inputs, which sign-off's functional mode holds by case analysis.

The GDS took 31 seconds to stream (184 MB). The project's own checks on the
final database all pass: the scan shift through 18 chains (10,230 scan
flops), the four-state reset run, the scan-order check, and the cell mix
(93,308 standard cells, hold buffers 4.42% of cell area, SLVT 17.64% of
cells). The hand-off views were written from it.

``signoff run signoff/mcb.toml -j 8 --record`` was still running when this
record was committed. The checks that had reported::

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   FAIL  structure    5 of 6 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  grid         7 of 7 items passed
   FAIL  crossings    6 of 9 items passed
   PASS  gatesim      22 of 22 items passed, 647 s
   PASS  placement    4 of 4 items passed
   PASS  macros       11 of 11 items passed
   FAIL  lvs          5 of 7 items passed
         fail gds/wires: 12 wires, vias or pins of the database are missing from the GDS: on M2 ...
         fail shorts: 1439 shorts: VDD to VSS to _000001_ to _000039_, wr_data[108] to wr_data[151], ...

Structure failed on the 15 reserved header inputs, which are now listed under
``[[allow]]``. Crossings failed on the configuration: the register-port
entry named the RTL's request registers, which synthesis names after the
outputs that they drive, and the shift-mode reset entry matched nothing,
since sign-off does not search the shift mode. Both are corrected. The LVS
shorts come from the routing violations; the 12 missing M2 shapes are not
yet explained.

Checks that reported later in the same run::

   PASS  power        5 of 5 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   1 of 13 items passed
         fail slew/func/SS: 11851 pins over; worst scan_en_buffer16/A 3.102 ns (at most 0.32)
         fail capacitance/func/SS: 5 pins over; worst _129202_/Y 30.05 fF (at most 23.04)
   FAIL  slack        33 of 42 items passed
         fail setup/func/SS: -0.36255 ns, u_cell_store.stage_bank[1]/QN to u_accounting.at_limit[0][59]/D; 2125 of 22101 endpoints miss
         fail hold/func/FF: -0.096233 ns, u_accounting.xoff[71]/QN to u_cell_store.bank[0].entry[1].cell_wreg_data[17]/SI; 679 of 22024 endpoints miss
         fail hold/shift/FF: -0.12903 ns, u_pause_sync.pause_capture[61]/QN to u_pause_sync.u_level_sync.sync_stage1[61]/D; 922 of 21753 endpoints miss
   PASS  corners      11 of 11 items passed
   FAIL  drc          2 of 26 items passed
         fail rule/M3.S.6: 4152 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   PASS  mutants      2 of 2 items passed
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 10.068 % (at most 3), 70.5 mV at u_desc_store.bank[1].u_sram.u_macro (142.654, 66.144)
         fail drop/VSS: 10.208 % (at most 3), 71.5 mV at u_desc_store.bank[0].u_sram.u_macro (142.654, 99.36)

Sign-off's setup figure at SS equals the ECO stage's own report to the
picosecond. The slew misses start at the scan enable tree, which the
functional SDC holds at 0, so that no repair sees its slew. The IR drop
peaks at the descriptor macros between the cell-store pairs, which the
macro grid reaches through M5 stripes alone.

The project's clock report on sign-off's SPEF (``make clock_report``)::

   registers (ps)           sinks     mean      min      max  check
   outside the groups        5957    385.0    336.8    472.9  FAIL
   skew                                                136.1  FAIL
   group (ps from mean)    intent     mean      min      max   sinks  check
   sram_bank                    0     -6.3    -64.2    103.4    2416  pass
   desc_write                 120    122.0     88.2    164.4     184  pass
   accounting                 120    110.3     80.8    144.7    1536  pass

At FF the groups come out at -13.5, +58.4 and +62.8 ps. Extraction widened
the spread of the free-running registers from 83.0 ps at placement
estimates to 136.1 ps.

The clock checks of sign-off::

   FAIL  clocks       17 of 22 items passed
         fail port_skew/func/SS/clk_core: 0.067018 ns (at most 0.047059), u_write_port.head_data[231]/CLK at 0.4418, mean 0.3748; 50 of 1688 port registers over
         fail slew/func/TT: 153.8 ps (at most 60), u_cell_store.bank[3].entry[1].cell_wreg_data[86]/CLK; 1884 of 10234 pins over
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          22 of 22 items passed

What the pass calls for
=======================

The layout, not the RTL, sets most of the misses: the routing violations
behind LVS and DRC, the scan enable tree's slew, the grid at the
descriptor macros, and wires that placement estimates did not see. Before
RTL freeze, the admission loop into ``at_limit`` must be repaired on routed
wires (the ECO stage) to show whether it needs an RTL change, and the write
port's head-register gate, whose enable comes from ``wr_valid`` (-94.5 ps in
run 18) and whose registers are clocked 67 ps late at the port, must be
settled. RTL freeze is therefore not declared in this pass.

State of the sign-off runs
==========================

The first run's routing check failed on the rule violations of the three
passes (3 of 49 items passed, in 70 minutes) and noted that no wire has a
patch, because the ECO stage had written the final database after
extracting it; that stage now extracts in a session of its own. Its ``rtl``
check ended after about two and a half hours::

   fail outputs: 12 of 1095 outputs differ from the RTL: rd0_priority[0], rd0_priority[1], ...
   fail registers: 3767 of 9848 registers' next states differ from the RTL: u_crossbar.ahead_readers[1][0], ...
   note: 487 registers of the RTL have no partner: u_reader[2].u_output_reader.head[4][8], ...
   PASS  goals        4 of 4 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL mcb (not signed off): 18 passed; failed: rtl, structure, crossings, routing, ir, drc, lvs, slack, clocks, electrical

Equivalence of the final netlist to the synthesized one and the bench on
both netlists pass, so the ``rtl`` differences lie between the RTL and the
synthesized netlist as that check pairs them; their cause is not yet found
and stands in ``signoff/pending``. ``runs/signoff.csv`` holds the run's 19
figures. A second full run on the same layout, with ``signoff/pending`` and
the corrected configuration, passed structure and crossings and every check
that the first run passed up to its own ``rtl`` check, which had not ended
when the session closed; its verdict is not known.
