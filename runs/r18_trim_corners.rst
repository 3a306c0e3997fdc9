===================================================================
Run r18: the trim stage at one corner a session (run 36)
===================================================================

Run 36 is the committed flow from synthesis in an empty build folder. It
repeats run 35 exactly through the ECO stage (clock tree repair +0.23 ps
setup and +13.4 ps hold, route stage -42.6, -20.4 and -2.8 ps, ECO
-37.58 ps and -19.54 ps), so this record covers the trim stage alone.

The cause
=========

Record r17 left setup at -23.1 ps on the wr_header[11] input paths and
port skew at 47.7 ps on four crossbar read registers. The input budgets
count from the register that ``at_mean_arrival`` picks while the SDC is
read, and two things moved that register in the flow:

- The trim session loaded the slow and fast corners together, and
  ``at_mean_arrival`` then picks the register nearest the mean at both.
- Every stage reads the SDC ahead of its parasitics, so the register is
  picked from arrivals without wires. In the first trim of this run, with
  the slow corner alone but the SPEF read after the SDC, the stage read
  +2.9 ps after its route; sign-off read -4.9 ps on the same database. A
  session that reads the SPEF ahead of the SDC reads -4.92 ps on the same
  path, with sign-off's SPEF and with the stage's own alike, and picks
  sign-off's register (``u_cell_store.stage_row[2]``, 322.1 ps late
  arrival at SS, mean 301.2 ps).

The fix
=======

- The trim session loads the slow corner alone (``flow/corner_one.tcl``)
  and reads the SPEF ahead of the SDC. Hold is repaired in a fast-corner
  session of its own (``flow/trim_hold.tcl``), which writes its new buffers
  and connections as a script that the main session replays, so the
  incremental global route still sees every change.
- Leaf delays now serve every clock leaf whose port registers come more
  than 30 ps before the mean, not only the write port's head gate.
- After the route and a fresh extraction, one more round of threshold
  swaps, for setup and for the drivers of pins over the slew limit, is
  chosen on the routed database in a slow-corner session and applied in a
  session of its own. It keeps every wire, so nothing is routed again.
- The stage's own reading after the route is one session a corner.

From the stage's log (``build/mcb/trim/trim.out``)::

   trim: timing before            setup -37.58 ps, hold -3.03 ps, 60 slew pins
   trim: mean clock arrival 298.5 ps at SS over 10180 registers
   trim: 1116 early port registers under 63 leaves
   trim: 63 leaves delayed        51 BUFx2 at SL, 9 at R, 3 at L; +10.7 to +32.0 ps
   RSZ-0051 Resized 272 instances: 272 VT
   trim: timing setup             setup +12.04 ps
   trim: 3 far-load buffers       (net11507, net11501, net11371)
   trim_hold: Inserted 8 hold buffers, hold +7.08 ps at FF
   trim: timing setup_after_hold  setup +12.04 ps
   trim: 277 threshold swaps in place, 0 cells resized
   trim: 74 cells new or moved, 2818 nets of neighbours; wires of 2892 nets removed

The detailed route was clean after six passes (9,301, 735, 396, 24, 3,
0), about ten minutes on 12 threads. On its extraction the slow corner read
-0.39 ps (``u_accounting.xoff_change[22]``). The swaps after the route
changed 2 cells and took it to +5.17 ps. The fast corner read +6.31 ps of
hold.

The swaps after the route took two tries. The first session for them
crashed with ``SIGSEGV`` in the global router's dirty-net callback
(``GlobalRouter::addDirtyNet`` called from ``dbInst::swapMaster``), because
no global route state existed in it. With an incremental global route
started first it ran, but the router then removed the wires of the nets of
the two swapped cells (``place11494`` and ``_089153_``), and sign-off of
commit c6e094e found those six nets open (``routing``, ``lvs`` and
``parasitics`` failed, 4 pins of the scan enable over the slew limit at SS
since their nets had partial parasitics), while ``slack`` and ``clocks``
passed. The swaps are now chosen in the timing session and written as a
list, and ``flow/trim_swap.tcl`` applies them in a session with neither the
timer nor the router, where every wire stays.

Sign-off of commit a8c7993 then passed ``slack``, ``clocks``, ``lvs``,
``routing`` and ``parasitics``, and failed ``electrical`` on 4 SE pins of
one scan enable net (``scan_en_chain9_5``, 0.327 ns at SS against 0.32),
whose far pins crossed the limit after the route. The swap list now also
takes the drivers of the routed database's slew violators to the
super-low threshold (``scan_en_buffer9_5``, ``BUFx4`` at R), and the
stage's own report then finds none. That sign-off run was stopped once
``electrical`` had failed.

The stage's stamp was written again by hand after that change, and its
final database made by running the two new sessions on the stage's routed
database of the same run, since the stage up to its route is unchanged
and repeats exactly (the second and third runs of the stage gave the same
route, pass by pass).

Sign-off
========

Three sign-off runs were made on run 36. At commit dbeaffe (the first
trim, SPEF read after the SDC) it gave SIGNOFF FAIL: ``slack`` open at
-4.9 ps on the wr_header[11] paths (8 endpoints, 0.024 ns in all), and
``clocks`` failed only because its port-skew row in ``signoff/pending`` no
longer failed (33.1 ps against 47.1 at SS, every corner within the limit).
The run at a8c7993 is described above. ``signoff run signoff/mcb.toml
-j 8 --record`` at commit 9856079 (``make signoff``), about 26 minutes::

   PASS  lock, size, placement, structure, grid, design, crossings, equiv,
         macros, bench, coverage, lvs, parasitics, electrical, slack,
         corners, power, ir, clocks, exceptions, constrained, sdc, gatesim,
         rtl, routing, drc, mutants, goals
   slack      setup/func/SS +5.17 ps (xoff_copy[0][4] to xoff_change[11]),
              hold/func/FF and hold/shift/FF +6.31 ps
   clocks     port_skew/func/SS/clk_core 33.2 ps (at most 47.1),
              FF 38.2 ps; clock slew at TT 29.3 ps
   ir         VDD 2.05%, VSS 1.81%
   power      121.8 mW on the workload at TT
   SIGNOFF PASS mcb: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

The project's clock report on the same parasitics still misses its
insertion delay and skew outside the groups (356.7 ps and 88.2 ps at SS,
against 350 and 80), down from 100.7 ps of skew before the stage, since the
delayed leaves lifted the earliest registers from 255.6 to 268.5 ps. The
scheduled offsets are met (-1.2, +125.7, +120.3 ps).

The project's checks in the same ``make signoff``: ``make checks`` passes
(scan shift through 18 chains, xprop, hold buffers 6.08% of area, SLVT
11.00% of cells, scan order, scan mux); ``make review-runs`` fails V2 and
V3 as before, with the other four runs passing.``make views
check-views`` builds the views from the final database and reads them back
(pass; clock-to-output at most 892.0 ps at SS and 526.5 ps at FF).

Causes left for the next run
============================

- The stages before the trim (clock tree repair, hold, route, ECO) also
  read the SDC ahead of their parasitics and load both corners together,
  so their port budgets count from another register than sign-off's. Read
  the parasitics (or estimate them) first, and time each corner in a
  session of its own.
- Clock tree: insertion and skew outside the groups. On run 36's detailed
  route before the ECO, the latest registers (``u_cell_store.stage_desc``
  and ``stage_data``, 345 to 356 ps) sit behind the stage gate, where
  ``clock_tree_34614806`` (BUFx24) drives four BUFx16f up to 84 um away.
  The far ones see 175 ps of slew and arrive 58 ps after the driver's
  output at SS, and the next net adds 18 ps over 100 um to the north. At
  placement estimates the same net reads 14 ps, so the tree stage does not
  see it. A buffer inserted at the far loads, tried at placement
  estimates, made the latest register 9.6 ps later, so the branch needs a
  tree stage that weighs routed wire delay, not a later patch.
