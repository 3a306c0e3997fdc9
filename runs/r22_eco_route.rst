======================================================================
Run r22: the ECO route in a fresh session (run 42)
======================================================================

The ECO stage of run 40 (record r21) took up the wires of 20,710 nets, its
route stopped twice on a pin without access point (DRT-1231), and the third
attempt, run in the session of the stopped ones, ended after 30 passes with
21,854 violations that its last 16 passes did not lower. The trim stage's
route cleared them. This record covers the change to the ECO stage and
run 42, which checked it.

Cause
=====

The ECO's route log of run 41 shows how the attempts went. The first began
its first pass from the database and stood at 20,819 violations when it
stopped at 80%. The second and third began their first pass at that count,
not at zero, and ended it at 48,725 and 49,863. The router kept the stopped
attempt's state in the session, and its repair passes never returned to a
clean start. The stops themselves were on scan enable pins
(``u_cell_store.bank[1].entry[0].cell_wreg_desc[5]/SE``, then
``bank[2].entry[1].cell_wreg_data[118]/SE``) far from any repaired cell.
Their nets were on the list only because the stage took up every net of
every cell within 2 um of a changed one: 20,249 of the 20,710 nets.

Fix
===

Commit e782451 changes the ECO stage in two ways.

- Each route attempt runs in a session of its own (``flow/eco_route.tcl``).
  The ECO session writes the database before the route, and an attempt that
  stops on DRT-1231 takes up the wires of every net on the cells within 2 um
  of the named pin, writes the database back and ends with status 3, so the
  ECO session starts the next attempt afresh, at most four in all.
- Neighbour nets are those of the cells within 1 um of a changed cell, as in
  the trim stage, and only nets of at most eight pins. A net with more pins
  reaches far from the change, and was where the route stopped.

Run 42
======

Run 42 is ``make signoff`` at e782451 in a copy of run 41's build folder, so
that the stages before the ECO kept their databases (their inputs are the
same files) and the ECO stage and every stage after it ran again. The table
sets it beside run 40, whose ECO and final databases run 41 repeats byte for
byte.

=====================================  ======================  ======================
Stage                                  Run 40                  Run 42
=====================================  ======================  ======================
ECO, nets taken up                     20,710                  8,799, then 206 more
ECO route attempts                     3 in one session        2, each in its own
ECO route, first pass of the last      48,725 (carried over)   11,863
ECO route, violations by pass          30 passes, 21,854 left  11,863, 446, 252, 10, 0
ECO stage, setup / hold at its end     -22.49 / -9.96 ps       -25.81 / -10.08 ps
ECO stage, wall time                   42 min                  27 min
Trim route, violations by pass         8,030 to 0 in six       8,721, 735, 463, 15, 2,
                                                               2, 0 (seven passes)
Trim stage, wall time                  19 min                  29 min
Sign-off setup, SS                     +9.29 ps                +10.60 ps
Sign-off hold, FF                      +5.70 ps                +5.45 ps
Worst slew, SS                         0.3016 ns               0.3135 ns
Port-register skew, SS / TT / FF       31.1 / 31.7 / 32.7 ps   31.3 / 31.9 / 32.9 ps
Insertion outside groups, max, SS      340.4 ps                341.6 ps
Skew outside groups, SS                64.8 ps                 65.9 ps
Offsets at SS (0, +120, +120)          +6.4, +124.5, +119.9    +6.1, +124.6, +120.1
IR drop, VDD / VSS                     1.85 / 1.58%            1.85 / 1.58%
Power on the workload, TT              122.74 mW               122.75 mW
Hold buffers, SLVT cells               6.40%, 11.37%           6.40%, 11.36%
=====================================  ======================  ======================

The ECO route now ends with no violation. The trim stage's route converges
as before, one pass longer. Sign-off gave **SIGNOFF PASS**, 28 checks, in
``func`` and ``shift`` at SS, TT and FF::

   PASS  electrical   13 of 13 items passed, 423 s
   PASS  slack        42 of 42 items passed, 428 s
   PASS  clocks       22 of 22 items passed, 1066 s
   PASS  drc          3 of 3 items passed, 1289 s
   SIGNOFF PASS mcb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst setup at SS: ``u_desc_store.bank[1].u_sram.u_macro/rdata_out[10]`` to
``u_crossbar.copy_reader[2][1]``, +10.60 ps. Worst hold at FF:
``u_write_port.head_priority_onehot[4]`` to
``u_accounting.credit_group_onehot_q[0][13]/SI``, +5.45 ps. Worst slew:
``trim_slew_430110/A``, 0.3135 ns at SS against 0.32 ns.

The project's checks in the same ``make signoff`` pass (scan shift through
18 chains, four-state reset, cells, scan order, scan mux), as do the clock
report and the feed currents (175.4 mA per net, largest 16.73 mA on VDD and
18.08 mA on VSS). ``make review-runs`` passes five runs and fails
``workload_one_priority`` (250 and 499 cells per 1,000 cycles, fault V2), as
on run 40.

What this does not settle
=========================

- The ECO's repair is still undone by its route: it ended its repair at
  +0.06 ps on the extraction before the route, and read -25.81 ps after it.
  Fewer nets taken up did not change that, so the loss does not come from
  the neighbour nets alone. The ECO session loads both corners and reads
  the SDC before the parasitics, unlike sign-off and the trim stage, so its
  own reading after the route is not sign-off's; that was not measured here.
- The worst slew rose from 0.3016 to 0.3135 ns on a buffer that the trim
  stage added, which leaves 6.5 ps to the limit.
- The first attempt still stopped on the scan enable pin of
  ``cell_wreg_desc[5]``. Its net, ``scan_en_chain7_11``, has 33 pins and so
  was not taken up as a neighbour net. A comparison of run 43's routed and
  ECO databases shows that the net's pins are the same and that no cell on
  it, and no cell within 2 um of the flip-flop, was added, resized or moved.
  Why the pin loses its access point was not found.

Run 43
======

Run 43 is ``make signoff`` at e782451 from a clean checkout with an empty
build folder, in one invocation. Its databases up to the detailed route are
byte for byte run 40's (``cmp`` of the placed and routed databases), and its
ECO and final databases are byte for byte run 42's. Sign-off gave
**SIGNOFF PASS**, 28 checks, with the figures of run 42 above, and they are
the figures of ``runs/signoff.csv``. The project's checks, the clock report,
the feed currents and the views check pass, and ``make review-runs`` fails
``workload_one_priority`` alone, so ``make signoff`` ends with status 2.

``signoff run signoff/mcb.toml --release -j 8`` on run 43's database, with
its own output folder, gave the release verdict below::

   PASS  slack        42 of 42 items passed
   PASS  clocks       22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS mcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.2 (tag ``v1.2``) is this state.
