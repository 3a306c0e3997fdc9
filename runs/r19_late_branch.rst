====================================================================
Run r19: a repeater on the late routed clock branch (runs 36 and 37)
====================================================================

Record r18 left the project's clock report open: insertion delay 356.7 ps
and skew 88.2 ps outside the scheduled groups at SS on sign-off's
parasitics of run 36, against 350 and 80. This record covers the trim
stage's new step for it, judged on run 36's ECO database, and run 37, the
committed flow of commit 1995d8c from synthesis in an empty build folder.

The cause
=========

On the sign-off parasitics of run 36 (``build/signoff/mcb/parasitics``,
SS), the 30 latest registers of ``clk_core`` outside the groups (343.3 to
356.7 ps) all hang below one net of the cell store's stage gate tree,
``clock_tree_34614787``. Its driver, ``clock_tree_34614806``
(``BUFx24_ASAP7_75t_SL`` at (154.2, 10.5) um in the south band), drives four
``BUFx16f`` up to 85 um away. The routed net runs from the driver 36 um
north on M5 to y = 46.8 um, 60 um west on M6 through the logic region, and back
south on M5 and west on M4 to the two west loads at (95.6, 23.8) and
(70.0, 10.2) um: about 160 um of wire for loads 60 and 85 um away. The
direct way runs through the south band, above the read-bus registers that
line the south edge. The comment in ``flow/trim.tcl`` at commit 1995d8c
says "over the macros"; the west cell-store pair ends at x = 94 um, so the
M6 run is over logic, not over a macro. Clock
path of the latest register, ``u_cell_store.stage_desc[22]``, from the
timer on that SPEF:

======================================  ===============  ==========
Stage                                   Arrival at SS    Takes
======================================  ===============  ==========
root buffers, root net, balance stage   72.5 ps          72.5 ps
feed (two BUFx24)                       119.9 ps         47.4 ps
stage gate (ICGx4)                      159.1 ps         39.2 ps
repeater and level 3 (two BUFx24)       220.2 ps         61.1 ps
wire of ``clock_tree_34614787``         274.4 ps         54.2 ps
level 2 (BUFx16f, 165 ps input slew)    313.0 ps         38.6 ps
wire 100 um north to the leaf           331.3 ps         18.3 ps
leaf and register                       356.7 ps         25.4 ps
======================================  ===============  ==========

At placement estimates the same net reads 14 ps (record r18), so the tree
stage does not see it. The next latest registers outside the groups
(330.6 ps and below) hang on the same net's other loads; the crossbar's read
registers follow at 317.6 ps. The earliest are at 268.5 ps.

The fix
=======

The trim stage (``flow/trim.tcl``, section "Late branches"), which already
times the routed database on its own extraction, now walks the clock path
of every register of ``clk_core`` outside the groups that comes later than
335 ps at SS. Each net on the way whose routed wire to a load takes more
than 40 ps (about a stage and a half of the tree) gets one
``BUFx24_ASAP7_75t_SL`` for those far loads alone, placed halfway from the
driver to their centre, unless every load of the net is far. The new cell
and the net's changed pins are legalized and routed with the stage's other
changes. Record r18 had tried a buffer at the far loads at placement
estimates, where the wire is not seen; this one is chosen on the routed
wires and placed halfway along them.

Judged on run 36's ECO database
===============================

The trim stage of commit 1995d8c was run on run 36's ECO database
(``build/mcb/eco/mcb_eco.odb``, the same database as in record r18). From
the stage's log, condensed::

   trim: timing before            setup -37.58 ps, hold -3.03 ps, 60 slew pins
   trim: 63 leaves delayed        (as in record r18)
   trim: 30 registers of clk_core outside the groups after 335.0 ps at SS
   trim: net clock_tree_34614787, 2 of 4 loads far (58.4, 54.3 ps);
         BUFx24_ASAP7_75t_SL at (119.2, 13.8) um drives them
   trim: timing setup             setup +12.04 ps
   trim_hold: Inserted 11 hold buffers
   trim: 277 threshold swaps in place, 0 cells resized
   trim: 78 cells new or moved, 3032 nets of neighbours; wires of 3109 nets removed

The detailed route was clean after seven passes (9,460, 777, 466, 30, 3,
3, 0), 8.5 minutes on 12 threads. After the threshold swaps on its
extraction the stage read setup +6.07 ps at SS and hold +4.11 ps at FF.

``scripts/clock_report.sh`` on the final database with the stage's own
extraction (on run 36, the stage's extraction and sign-off's gave the same
report: 356.7 and 88.2 ps)::

   registers (ps)           sinks     mean      min      max  check
   outside the groups        6045    302.6    267.6    345.9  pass
   skew                                                 78.4  pass
   group (ps from mean)    intent     mean      min      max   sinks  check
   sram_bank                    0     -1.0    -32.4     27.5    2416  pass
   desc_write                 120    125.9    102.2    139.6     184  pass
   accounting                 120    120.5     99.6    138.4    1547  pass

The latest registers are now the four behind the level-2 buffer whose wire
runs 100 um north (345.9 ps); the rest of the stage gate's far registers
came from 343.3 to 345.8 ps down to 330.7 to 332.7 ps. ``signoff run
signoff/mcb.toml -j 8`` on that database (with its GDS, in a folder of its
own, not recorded) gave SIGNOFF PASS, 28 checks passed: setup +6.07 ps at
SS, hold +4.11 ps at FF, port skew at most 38.0 ps, clock slew at TT
29.3 ps, IR 2.05%, power 121.8 mW. That run is not a release run: its build
folder held run 36's ECO database, and it is recorded here only as the
judgement of the fix.

Run 37
======

Run 37 is ``make signoff`` at commit 1995d8c from a clean checkout with
``build/`` linked to an empty folder. A first release run, at commit
c2dbe46 without the late-branch step, had been started the same way. It
was stopped in its detailed route, to free memory and cores for run 37,
while the sign-off run of the step on run 36's ECO database was still
going (its slack, electrical and lvs checks had passed), and it gave no
figures.

Through the ECO stage it repeats run 36 exactly: the tree stage's log,
the route stage's slack and the detailed route's violations pass by pass
are the same, and its ECO database is the same file as run 36's, byte for
byte. Its trim stage's log is line for line the one above, and its final
database is byte for byte the one judged above. Synthesis to the final
database took about 1 h 45 min, sign-off about 21 min.

``signoff run signoff/mcb.toml -j 8 --record`` (in ``make signoff``)::

   PASS  slack        42 of 42 items passed
                      setup/func/SS +6.07 ps (u_accounting.xon_copy[0][6] to xoff_change[7])
                      hold/func/FF and hold/shift/FF +4.11 ps
                      (u_cell_store.stage_bank[1] to u_list_retire.check_next[0][9]/SI)
   PASS  clocks       22 of 22 items passed
                      port_skew/func/SS/clk_core 33.0 ps, FF 38.0 ps (at most 47.1)
                      clock slew at TT 29.3 ps (at most 60)
   PASS  electrical   13 of 13 items passed (slew at most 0.3185 ns at SS)
   PASS  ir           VDD 2.05%, VSS 1.81%
   PASS  power        121.8 mW on the workload at TT
   SIGNOFF PASS mcb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks in the same ``make signoff``:

- ``make checks`` passes: scan shift through 18 chains, four-state reset,
  hold buffers 6.08% of area, SLVT 11.00% of cells, scan order, scan mux.
- ``make clock_report`` passes on sign-off's parasitics, with the figures
  of the table above (SS: 345.9 ps, skew 78.4 ps; FF: 235.5 ps, skew
  52.4 ps; offsets -1.0, +125.9, +120.5 ps at SS and -4.9, +71.8,
  +69.6 ps at FF).
- ``make review-runs`` passes four runs and fails V2
  (``workload_one_priority``: 250 and 499 cells per 1,000 cycles) and V3
  (``pause_recovery``: 915 cells, 2,742 copies), as in run 36.
- ``make views check-views`` builds the views from the final database and
  reads them back (pass; 1,540 LEF pins, latest clock-to-output 890.4 ps
  at SS and 525.6 ps at FF).

``signoff run signoff/mcb.toml -j 8 --release --out
build/signoff/release`` on the same checkout and database, about 25
minutes::

   PASS  record       22 of 22 items passed
   SIGNOFF PASS mcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its other 28 checks passed with the figures above. Release 1.0 is tagged
on the commit of this record's figures (README, "Release 1.0").

Margins left
============

- Skew outside the groups passes by 1.6 ps and insertion by 4.1 ps on the
  figures above; the four registers at 345.9 ps sit behind a 100 um wire to
  the north band, which a repeater would slow (a stage takes about 25 ps,
  the wire 18 ps).
- Hold at FF is +4.11 ps, 2.2 ps less than run 36's. The worst hold path
  starts at one of the stage gate's registers (``u_cell_store.stage_bank[1]``
  to a scan input of ``u_list_retire.check_next[0][9]``); the cause of the
  change was not traced. The integration notes give this margin for timing
  at the level above.
