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
