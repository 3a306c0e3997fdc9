======================================================================
Run r23: headroom, held limits, register response and bank sinks
======================================================================

Three faults of the signed-off design of run 43 and one clock target are
mended here: rows D14 to D16 of the design review, reviewed in its section
6, and the bank sinks counted with the nominal sinks of the clock report.
Run 44 tried the RTL of D14 at its first value and the new clock stages to
the trim stage. Run 45 is the layout of the mended design, signed off.

Faults and fixes
================

- An owner at ``LIMIT`` held the write bus for every owner (D14). With the
  reset values of 48 and 64, the 16 cells of headroom were fewer than one
  100 Gb/s port sends while its XOFF change waits behind 63 other beats,
  about 24, and the oldest cell in admission blocks all later cells. The
  bench run ``headroom_rate`` took no cell for 1,451 cycles. ``LIMIT`` now
  resets to 96. The first value, 80, covered the port rate alone; the
  review's case of an owner that starts with a backlog of 12 cells reached
  80 and stopped the bus for 1,440 cycles, so the Interface Specification,
  section 4, now bounds one owner on the bus to 0.368 n + 20 cells in any n
  cycles and the reset covers that burst.
- The store ran out of pairs with a class below its held limit (D15). Each
  list keeps up to five cells outside the held counts, not four, and a held
  count passes its limit while the 64 beats of its class go out (70 cells in
  the bench). ``HELD_LIMIT`` now resets to (1,024 - 40) / L less 72, rounded
  down to a multiple of 8, 416 at L = 2. ``held_store`` ended with
  ``HELD_1`` at 491 of 496 and no free pair before, and at 486 of 416 with
  41 free pairs after.
- A core reset restarted a register access that the register side was
  completing, and the response register was reloaded under a sampled done
  level (D16). A flag now records that a request has had a done level; it is
  kept through a core reset and clears with the request, and while it is
  set the response register is not loaded. ``register_response_reset``
  found 26 early acknowledges with the value after the reset before, none
  after. The crossing reason in ``signoff/mcb.toml`` now says what holds.
- The clock report left the group ``sram_bank`` out of the insertion delay
  and skew, although its intent was 0 ps and it served no path. Counted
  with the nominal sinks on run 43's parasitics, the latest arrival was
  351.0 ps and the skew 87.3 ps, over the limits of 350 and 80 ps. The group
  is gone from the SDC, so the report counts the cell-store and descriptor
  read clocks and the cell write registers with the nominal sinks. The trim
  stage now treats them so too, and also removes a group stage ahead of a
  late nominal sink and delays a leaf whose sinks come more than 70 ps before
  the latest.

The new bench tests fail on the RTL of run 43 and pass on the mended RTL.
The three runs that chain them take under 2 s each.

Run 44
======

Run 44 is the RTL with ``LIMIT`` at 80 (d96f039) and the flow of 512c2b3,
through the detailed route and the ECO stage, and the trim stage with the
trim stage of commit 3a587e9. Its figures are in the run table. Its routed
database, on the flow's own extraction, had the nominal sinks from 267.7 to
344.9 ps, with the configuration registers of ``u_regs`` earliest (eight
leaves behind their clock gates) and the write port head registers latest.
No late sink stood behind a group stage, and no clock wire on the way to a
late sink took more than 40 ps, so the trim stage added no repeater and
removed no stage. It delayed the eight configuration leaves by 18 ps each,
since their sinks came before 274.9 ps, 70 ps ahead of the latest. On parasitics that sign-off
extracted (``signoff run --only parasitics,clocks,slack``), the clock report
gave the figures below.

=====================================  ==================  ==================
``clk_core`` at SS                     Run 43, as counted  Run 44
                                       now
=====================================  ==================  ==================
Latest nominal sink                    351.0 ps            345.0 ps
Skew of the nominal sinks              87.3 ps             67.5 ps
Nominal sinks                          -                   8,538
``desc_write``, ``accounting`` offset  +124.6, +120.1 ps   +127.1, +120.5 ps
=====================================  ==================  ==================

Sign-off's slack and clocks checks passed on run 44 (setup +7.35 ps, hold
+0.42 ps). Run 44 was not taken further, because its RTL was superseded.

Run 45
======

Run 45 is the RTL with ``LIMIT`` at 96 (d1f7fba), ``make eco`` in an empty
build folder, then ``make signoff`` at b13903b in the same folder. Between
the two commits only ``flow/trim.tcl`` changed among the RTL, constraint
and flow files, so the stages up to the ECO kept their databases. The table
sets it beside run 43.

=====================================  ======================  ======================
Figure                                 Run 43                  Run 45
=====================================  ======================  ======================
Synthesized cells                      76,552                  75,960
Detailed route, violations after the   27,288, six passes      25,853, eight passes
first pass
ECO route, violations by pass          11,863, 446, 252, 10,   13,337, 484, 236, 19, 0
                                       0 (second attempt)      (first attempt)
Trim route, violations by pass         8,721 to 0 in seven     7,665, 742, 464, 25, 0
Sign-off setup, SS                     +10.60 ps               +3.79 ps
Sign-off hold, FF                      +5.45 ps                +6.95 ps
Worst slew, SS                         0.3135 ns               0.3015 ns
Port-register skew, SS / TT / FF       31.3 / 31.9 / 32.9 ps   31.9 / 34.5 / 38.3 ps
Clock slew at TT                       31.7 ps                 26.2 ps
Nominal sinks, latest and skew, SS     351.0, 87.3 ps          348.4, 71.4 ps
                                       (counted now)
Offsets at SS (+120, +120)             +124.6, +120.1          +120.7, +118.3
IR drop, VDD / VSS                     1.85 / 1.58%            1.82 / 1.53%
Power on the workload, TT              122.75 mW               122.39 mW
Hold buffers, SLVT cells               6.40%, 11.36%           6.24%, 15.91%
Standard cells, final                  95,843                  94,401
=====================================  ======================  ======================

The trim stage found 93 nominal sinks after 335 ps, none behind a long
routed wire or a group stage, so it added no repeater and removed no stage.
With the latest sink at 348.4 ps on the flow's extraction it set the early
limit at 278.4 ps and delayed four leaves, among them one branch of
cell-store write registers. Sign-off gave **SIGNOFF PASS**, 28 checks, in
``func`` and ``shift`` at SS, TT and FF::

   PASS  slack        42 of 42 items passed, 514 s
   PASS  clocks       22 of 22 items passed, 1097 s
   PASS  gatesim      24 of 24 items passed, 1108 s
   PASS  drc          3 of 3 items passed, 1352 s
   PASS  mutants      2 of 2 items passed, 1444 s
   SIGNOFF PASS mcb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst setup at SS: ``wr_valid`` to ``u_write_port.u_head_gate.u_icg/ENA``,
+3.79 ps. Worst hold at FF: ``u_cell_store.stage_data[184]`` to
``u_write_port.head_data[185]/SI``, +6.95 ps. Worst slew:
``_080161_/B``, 0.3015 ns at SS against 0.32 ns.

The clock report on sign-off's parasitics, with the macro read clocks and
the cell write registers among the nominal sinks::

   sinks (ps)               count     mean      min      max  check
   outside the groups        8538    304.4    277.0    348.4  pass
   skew                                                 71.4  pass
   group (ps from mean)    intent     mean      min      max   sinks  check
   desc_write                 120    120.7    102.6    139.2     184  pass
   accounting                 120    118.3     96.3    139.2    1547  pass

The project's checks in the same ``make signoff`` pass (scan shift through
18 chains, four-state reset, cells, scan order, scan mux), as do the clock
report and the feed currents (174.8 mA per net, largest 16.68 mA on VDD and
18.03 mA on VSS). ``make review-runs`` passes five runs and fails
``workload_one_priority`` (250 and 499 cells per 1,000 cycles, fault V2), as
on run 43, and ``pause_recovery`` gives 991 cells and 2,950 copies per 1,000
cycles. The views check passes (latest clock-to-output 893.4 ps at SS and
507.7 ps at FF).

What this does not settle
=========================

- Setup at SS is +3.79 ps, on the input path from ``wr_valid`` into the
  write port's head clock gate, and the latest nominal sink is 1.6 ps under
  the limit of 350 ps. Both are met, with less margin than run 43 had.
- The cell-store write registers and the stage data registers come latest,
  behind clock wires of 28 to 39 ps that are under the trim stage's 40 ps
  for a repeater. No change was tried on them.
- The clock tree stage's hold repair stopped at -87.7 ps on the
  ``rst_core_n`` input into its synchronizer; the route stage repaired it.
- Run 45 is not a single invocation from an empty folder, unlike run 43; a
  repeat from an empty build folder was not run.

Release
=======

``signoff run signoff/mcb.toml --release -j 8`` on run 45's database, with
its own output folder, gave the release verdict below::

   PASS  slack        42 of 42 items passed
   PASS  clocks       22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS mcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.3 (tag ``v1.3``) is this state.
