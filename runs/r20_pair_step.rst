======================================================================
Run r20: the pair step of design review row D13 (runs 38 and 39)
======================================================================

Design review fault V3 left one output that had been paused for a long time
about 500 cells behind the others, stepping at most one cell per read,
which is the rate of the input, so it never caught up (``pause_recovery``:
915 cells and 2,742 copies per 1,000 cycles). Row D13 adds the pair step
and the pair release (Moccasin-MCB Specification, sections 4.3.1 and 4.5).
This record covers the RTL change and the two runs that took it through the
flow and sign-off.

The change
==========

A grant of a half-0 cell is marked in its read cycle when its half-1 cell is
visible. In the resolve cycle a marked grant steps every reader that steps
to the half-1 cell's next field, when no reader of the grant has its bit in
the half-1 bitmap. The release check one cycle later releases both halves
when no head stands on the half-1 cell. The RTL (commit eee3474) changes
the crossbar (mark, pair step and step select), the readers (a compare of
each head with the half-1 cell of the release pointer), the list retire
(pair flag, half-1 next field and class, second release), the accounting
(up to eight releases per class and cycle) and the cell writer (the pair
returns on a pair release).

The RTL was reviewed from the requirements and the specification alone
(design review, section 5), the pipeline model was extended and run
(Moccasin-MCB Models, section 4), and the bench gained ``pair_step`` and
``pair_step_rate`` (checks, section 13.6). ``make review-runs`` then gave:

==========================  ==========================  ==========================
Run                         RTL before D13              RTL of D13
==========================  ==========================  ==========================
``pause_recovery``          915 / 2,742, fails          989 / 2,935, passes
``workload_one_priority``   250 / 750 and 499 / 1,500   the same, fails
every other run             passes                      passes
==========================  ==========================  ==========================

Run 38
======

Run 38 is ``make gds`` at commit 4b38370 in an empty build folder, the
committed flow of run 37 on the RTL of D13. The stage figures against run
37 are given below (setup at SS, from each stage's log).

==================================  ======================  ======================
Stage                               Run 37                  Run 38
==================================  ======================  ======================
Synthesized cells                   74,540                  76,560
Placement, setup                    +0.83 ps                +1.27 ps
Tree, latest outside the groups     328.1 ps                311.6 ps
Route stage, setup after repair     -2.79 ps, overflow 0    -8.10 ps, overflow 0
Detailed route, violations by pass  29,657 to 0 in six      28,903, 5,799, 4,523,
                                                            136, 14, 0 (30 min)
ECO stage, setup at its end         -37.58 ps               -57.21 ps
Trim stage, setup and hold          +6.07 ps, +4.11 ps      +10.31 ps, +6.73 ps
==================================  ======================  ======================

The route stage's worst paths start at the step register of reader 0
(``step_cell[6]``), whose fanout grew with the compare of the half-1 cell,
into the release pointers and the reader's request register. The ECO
stage's are the accounting's limit flags, as in run 37, and the trim stage's
threshold swaps took them to +12.1 ps.

``make signoff`` on run 38 gave **SIGNOFF FAIL**, 27 checks passed and
``electrical`` failed::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/FF: 20 pins over; worst _119352_/A 0.3291 ns (at most 0.32), _120486_/B 0.3282 ns (at most 0.32)
         fail slew/shift/FF: 20 pins over; worst _119352_/A 0.3291 ns (at most 0.32), _120486_/B 0.3282 ns (at most 0.32)
   PASS  slack        42 of 42 items passed
   SIGNOFF FAIL mcb (not signed off): 27 passed; failed: electrical

Its other figures: setup +10.31 ps at SS
(``u_write_port.head_owner_onehot[28]`` to ``u_accounting.at_limit[54][1]``),
hold +6.73 ps at FF, port skew 32.4 ps at SS and 38.6 ps at FF, clock slew
27.6 ps at TT, IR 2.08% and 2.01%, power 122.5 mW. The project's checks of
``make signoff`` were stopped once the cause was known.

The cause
=========

The 20 pins sit on two nets, ``net26271`` (43 loads behind a
``BUFx16f_ASAP7_75t_SL``) and ``net14944`` (58 loads behind a
``BUFx10_ASAP7_75t_SL``). On sign-off's parasitics the driver of
``net26271`` switches in 12 ps at FF, and its far pins read 329 ps: the
slew comes from the wire. The fast corner's input pins load the net more
(25.8 to 44.9 fF against 21.7 to 37.9 fF at SS), so the same wire slews
more there than at SS (309 ps), and the trim stage, which repairs far loads
in its slow session only, left both nets.

Attempts after run 38
=====================

The trim stage's fast-corner session (``flow/trim_hold.tcl``, commit
a832319) was given far-load buffers at FF: each net with a pin over the
limit at FF gets one buffer at the centre of its loads over 90% of the
limit, ahead of the hold repair, and the changes are replayed with the hold
buffers. On run 38's final database with sign-off's FF parasitics the
session buffered exactly the two nets (20 far loads each).

Run 39 redid the trim stage with it on run 38's ECO database, in run 38's
build folder. The fast session buffered ``net26271`` (20 far loads) and
``net27214`` (31), and the stage's route stopped in its third pass::

   [ERROR DRT-1231] Pin u_cell_writer.free_bank\[0\].bank_map\[79\]$_SDFF_PN1_/SE does not have access point

The pin is at (180.5, 11.6) um, about 50 um from the nearest new cell, and
its net was taken up whole for a pin elsewhere. Commits 4ec763c and 94a2f8a
then caught the error, removed the wires of the 157 nets on the cells
within 2 um of the pin and routed again. That route ran its 30 passes and
stopped at 583 violations from its eighth pass on (367 end-of-line
keep-out, 70 shorts, 65 end-of-line spacing, 62 metal spacing), most of
them in the south 10 um of the core from x = 70 to 250 um, where the read
bus and port nets run to the south pins. Its timing was setup +11.68 ps at
SS and hold +6.73 ps at FF, with no slew violation at either corner, but
the database is not clean and sign-off was not run on it.

The three commits were reverted (ccbc089), so the flow of this branch is
again that of runs 37 and 38. Slew at FF on the two nets stays open, with
its cause. The next trial should keep the far-load buffers at FF and find
why the route then takes up the cell writer's scan enable net (whether
legalization moved a leaf delay buffer beside it), rather than clear
wires around the pin.

CI
==

``.ci/run`` in a clean clone of commit a54b63f with an empty ``HOME``:
``ci-function`` passes (lock, design, bench, coverage, mutants), and
``ci-flow`` fails in the floorplan check::

   starting utilization 54.2 %
   FAIL starting utilization 54.2 % is outside 50 to 54 %

The outline is fixed at RTL freeze (Moccasin-MCB Specification, section
8.1), where the same core held 52.8%, and release 1.0 held 53.7%. The pair
step adds 2,020 synthesized cells (217 um2), which take the design over
the band. A trial that shared the half-1 compare of the readers with the
release compare synthesized to 77,315 cells, more than before, and was
dropped. Until the change fits the band, it stays on this branch.
