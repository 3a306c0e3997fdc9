===================================================================
Run r17: a second ECO round that keeps the wires (run 35)
===================================================================

This record covers the trim stage (``flow/trim.tcl``, ``make trim``), which
takes run 35's ECO database (record r16) to the final database, and the
sign-off of its result.

The cause
=========

The ECO stage repairs setup by sizing on the extracted wires, and then
removes the wires of every net of every cell within 2 um of a changed cell
(38,767 nets), since its router had stopped twice on a pin without an
access point (``DRT-1231``) beside a moved cell. That route brought back
setup -37.6 ps at SS, hold -19.5 ps and -17.5 ps at FF and slew on 60 pins
(record r16). A repair whose changes must be routed again loses part of
itself to that route, so the second round uses, where it can, moves that
keep every wire:

- The kit's three threshold libraries draw each cell with the same outline
  and pins; the LEF of a cell at the regular and the super-low threshold
  differ in their implant layers alone (``AO22x1`` compared line by line).
  A threshold swap changes no wire.
- The resizer's move sequence can be held to threshold swaps alone
  (``repair_timing -setup -sequence vt_swap``).

What must add cells (clock delay, far-load buffers, hold buffers) is placed
with every other cell locked, and only the nets of those cells and of cells
within 1 um of them are routed again.

Analysis of run 35's final database
===================================

A session with sign-off's SS and FF parasitics and the ``func`` constraints
read the same figures as sign-off (setup -37.58 ps, hold -19.54 ps,
``_117661_/C1`` at 350.23 ps). From it:

- Setup: the failing paths of the accounting (``xoff_copy`` into
  ``xoff_change``, ``head_owner_onehot`` into ``at_limit``) run through
  cells at the low and regular threshold: ``BUFx5`` and ``BUFx10`` at L,
  four ``MAJx2``, ``OA31x2`` and ``OA211x2`` at R on the worst one.
- Hold: ``head_data[186]`` into ``stage_data[186]`` is a flop, an inverter
  and a flop; the head register's clock came at 153.0 ps at FF and the
  stage register's at 202.1 ps. The other two endpoints are the cell-store
  write data into bank 0's ``wd_in``, whose macro clock comes 39 ps after the
  write register's.
- Port skew: the write port's head data registers came at 238.6 to
  267.9 ps at SS against a clock mean of 298.5 ps (sign-off's measure); the
  same head gate clocks the head owner and priority registers at 288 to
  294 ps.
- Slew: the 60 pins sit on 6 nets. Three drivers were at L or R. On the
  other three the driver switches fast (``net11507``: ``BUFx10`` at
  95.7 ps) and the far loads of the wire see up to 363 ps; the resizer's
  ``repair_design`` found 3 of the 37 pins left after the swaps.

The trim stage
==============

In order, on the ECO database and its own extraction:

1. Clock: a delay buffer ahead of each leaf driver under the head gate
   whose earliest register comes more than 30 ps before the mean of the
   clock's registers; the smallest of six candidates that brings it within
   30 ps. A first trial put one buffer ahead of the whole gate (+32.1 ps):
   setup went from -37.6 to -69.2 ps, since the gate's owner registers launch
   the accounting's limit paths. It was stopped and replaced by the leaf
   buffers.
2. Setup: ``repair_timing -setup -sequence vt_swap -setup_margin 8`` with
   every other move off.
3. Slew: drivers of violating pins to the super-low threshold, then one
   ``BUFx4f`` at the centre of each net's loads over 90% of the limit,
   driving those loads alone; ``repair_design`` only if pins are left.
4. Hold: ``repair_timing -hold -hold_margin 6``.
5. Legalization of the new cells with every other cell locked (a free site
   each side), removal of the wires of their nets and of the nets of cells
   within 1 um, incremental global route, detailed route.

From the stage's log (``build/mcb/trim/trim.out``; the mean is the timer's
late arrival, 1.05 times sign-off's)::

   trim: timing before            setup -37.58 ps, hold -19.54 ps, TNS -0.43 ns, 60 slew pins
   trim: mean clock arrival 316.2 ps at SS over 10357 registers
   trim: 13 leaves under the head gate delayed (BUFx2 at SL, L or R: +18.6 to +32.0 ps)
   RSZ-0051 Resized 154 instances: 0 up, 0 up match, 0 down, 154 VT
   trim: timing setup             setup +8.02 ps
   trim: slew pass 1, 6 drivers, 5 swapped to the super-low threshold
   trim: 3 far-load buffers (net11507, net11501, net11371)
   trim: 0 slew and capacitance violations at the slow corner (far_loads)
   RSZ-0032 Inserted 8 hold buffers
   trim: timing hold              hold +7.08 ps
   trim: 159 threshold swaps in place, 0 cells resized
   trim: 24 cells new or moved, 1070 nets of neighbours; wires of 1094 nets removed

The detailed route ended clean after four passes (4,423, 149, 49, 0) in
17.9 minutes on 12 threads, peak 22.5 GB. The stage's own extraction of
the final database then read::

   trim: timing after             setup +5.33 ps (xoff_change[19]), hold +5.83 ps
                                  (head_data[249] at FF), TNS 0, no slew or capacitance pin
   Design area 24614 um^2 59% utilization.

A first run of the stage ended after its clean route with ``STA-0341``
(incomplete command at end of file), because ``flow/trim.tcl`` was edited
while it ran; nothing of it was kept.

Sign-off
========

``signoff run signoff/mcb.toml -j 8 --record`` at commit c380164 on the
trim stage's final database, 36 minutes::

   PASS  lock, size, placement, structure, grid, design, equiv, crossings,
         bench, coverage, macros, parasitics, electrical, corners, lvs, power,
         gatesim, rtl, ir, exceptions, constrained, sdc, routing, drc,
         mutants, goals
   OPEN  slack    setup/func/SS: -23.1 ps, wr_header[11] to
                  u_write_port.head_owner_onehot[55]; 28 of 22,299 endpoints,
                  0.37 ns in all. Hold passes in func and shift at every
                  corner (worst +5.8 ps).
   OPEN  clocks   port_skew/func/SS: 47.7 ps (at most 47.1) on 4 of 1,688
                  port registers, u_crossbar.rd3_data[70] at 251.6 ps against
                  a mean of 299.3 ps; TT passes.
   SIGNOFF OPEN mcb (not signed off): 26 passed; open: slack, clocks

Electrical (slew), func and shift hold, and the head registers' port skew,
which failed on run 35 before this stage, pass. Power 121.79 mW. The own
checks on the same database: ``make checks`` passes (hold buffers 6.08% of
area, SLVT 10.82% of cells, scan shift through 18 chains, xprop, scan order,
scan mux). ``make clock_report`` and ``make views check-views`` were started
at the end of the session; their results were not read before it landed.

Causes left for the next run
============================

- Setup on the wr_header[11] paths: sign-off times each corner in a session
  of its own, and ``at_mean_arrival`` takes the register nearest the mean
  at that corner (``u_cell_store.bank[0].entry[0].cell_wreg_desc[27]``,
  late arrival 320.4 ps at SS). The flow's sessions load SS and FF together,
  and the helper takes the register nearest the mean over both corners,
  whose late arrival at SS is 287.3 ps; every input budget is therefore
  counted 33 ps earlier in the flow than in sign-off, and the trim stage's
  hold buffer on wr_header[11] (BUFx2 at R, 54 ps) and its setup repair
  saw +10.0 ps where sign-off sees -23.1 ps. A probe that read the SDC again
  after the clock changes in the same two-corner session read +10.0 ps too,
  so reading it again does not help. Next: time setup in a session with the
  slow corner alone (threshold swaps on these 28 paths keep the wires), and
  hold in one with the fast corner alone.
- Port skew: the crossbar's read data registers of rd3 come 47.7 ps before
  the mean; the same leaf delay as the head gate's, for any leaf whose
  earliest port register is more than 30 ps early, would close it.
- The clock tree's insertion (356.9 ps on run 35) is not changed by this
  stage except for the delayed leaves; it still needs a tree run.
