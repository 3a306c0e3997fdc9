===================================================================
Run r16: clock gates on the way from the pin, and run 35
===================================================================

This record covers the cause of the ``rtl`` check's stalled read (row D12),
the tree change of commit d5b9d69 and run 35, which takes run 34's placement
(flow of commit fc3f572 from synthesis, RTL of row D11) from the clock tree
on with that tree.

The rtl check's read
====================

Run 32's sign-off stopped in the ``rtl`` check after 110 minutes, in its
optimizing read of the RTL (record r15). The same Yosys passes, run one by
one on the RTL, stopped in ``fsm_extract``: it took the round-robin pointer
``last_owner`` of the pause request unit (``rtl/mcb_pause_request.sv``) for
a state machine, with the 64 grant bits among its control inputs, and did
not end. The pointer now carries ``(* fsm_encoding = "none" *)`` (design
review, row D12). The passes then take 55 s. The project's synthesis runs
with ``-nofsm``, so its netlist of the changed RTL is the same as run 34's,
byte for byte, and no stage after synthesis was redone.

``signoff run signoff/mcb.toml --only rtl`` on run 34's placed netlist
against the RTL of row D12 (a probe, with the placed database standing for
the final one)::

   FAIL  rtl          7 of 8 items passed, 465 s
           fail pending/*: nothing fails under the pending row mcb:rtl:*: remove the row
           note: not a full proof: 26 of 33855 compare points rest on 20000 random cycles
                 (u_cell_store.bank[0].entry[0].cell_wreg_desc[29], ... and 23 more)

The design's items all pass; the row was removed. The same probe on run 32's
final netlist against its own RTL (commit a01bbb8 with the attribute) ran in
495 s and failed on 1,710 registers' next states and 40 macro inputs, with
152 of the RTL's registers without a partner in the netlist
(``u_arbiter.pointer[3][1]`` and others) and 75 of the netlist's without one
in the RTL. Its cause was not looked into, since run 32 is superseded; the
check is judged again on run 35's final database.

Clock gates
===========

Run 34's tree stage clocked the latest register outside the groups at
386.6 ps at placement estimates. The branch that set it held the write
port's head gate: its 345 registers lay round (45, 41) um, but placement had
put the gate at (66, 120) um, beside the cell-store gates of banks 0 and 1,
so the clock ran 208 um north to the gate and came back south. Its latest
register came at 385.6 ps, and the balance brought every other branch to
within 20 ps of it (56 stages).

The tree stage now weighs three places for each gate that does not clock a
row of registers: where placement put it, the mean of its registers, and the
point nearest where placement put it on a shortest way from the clock pin to
the registers' box. It takes the first of them whose way from the pin,
through the gate, to its farthest register is within 10 um of the shortest.
The cell-store bank gates share feeds only with one another, so that the
branch balance brings their registers to the mean on their own; sharing a
feed with the head gate had put them 32 ps after it. From the stage's log::

   gate bank[0].entry[0]  way 357.2 um where placed, 307.7 at the mean, 259.6 on the way; moved 133.9 um
   gate bank[1].entry[0]  way 341.1 um where placed, 280.6 at the mean, 241.8 on the way; moved 145.0 um
   gate bank[2].entry[0]  way 242.2 um where placed, 285.0 at the mean, 242.2 on the way; moved 0.0 um
   gate u_stage_gate      way 268.2 um where placed, 324.6 at the mean, 187.0 on the way; moved 65.3 um
   gate u_head_gate       way 373.6 um where placed, 299.4 at the mean, 202.5 on the way; moved 153.5 um

The head gate's enable comes from ``wr_valid`` through the write port's
accept logic; at its new place it missed setup by 152.7 ps after the tree,
and the setup repair after the tree mended it (worst slack +0.23 ps).

``scripts/clock_report.sh --placement`` on run 35's database after the
tree's hold repair::

   registers (ps)           sinks     mean      min      max  check
   outside the groups        6045    277.7    257.9    318.1  pass
   skew                                                 60.3  pass
   group (ps from mean)    intent     mean      min      max   sinks  check
   sram_bank                    0     14.7    -14.0     48.4    2416  pass
   desc_write                 120    119.1    104.7    132.9     184  pass
   accounting                 120    118.0    104.9    132.8    1547  pass

At FF the groups read +9.2, +65.6 and +65.7 ps (not judged).

Route stage
===========

Hold repair after the tree added 3,622 buffers (+2.5% of area) to reach
+13.4 ps. The route stage on global-route parasitics::

   before repair        setup -42.64 ps, hold -7.52 ps
   round 1              setup -20.4 ps (124 cells resized, 287 hold buffers)
   round 2, after       setup -2.79 ps, TNS -0.01 ns, hold +10.42 ps
   overflow             0 congested global-route cells
   design area          24,584 um2, 58% utilization

This meets the entry condition of the detailed route (specification section
8.5), with 17 ps to spare; run 32 entered at -17.7 ps.

Detailed route
==============

Twelve threads, up to 40 passes, nothing else on the machine but short
probes::

   Pass  Violations  Time (min)
   0        29,657       11.8
   1         5,575       12.2
   2         4,430       10.7
   3           154        5.2
   4             7        0.8
   5             0        0.1

40 min 49 s in all, peak 19.4 GB (run 32: 2 h 10 min, 38.4 GB, with four
threads of other work from pass 1 on), 1.09 million vias.

Timing ECO
==========

The ECO stage's extraction of the routed database read setup -93.42 ps,
hold -6.00 ps and TNS -4.56 ns at SS: the XOFF change flags and limit flags
of the accounting, as on run 32. The worst path runs from
``u_accounting.xon_copy[0][19]`` through an ``INVx1`` driving 9.9 fF
(118 ps), an ``OA222x2`` (143 ps) and two ``AND5x1`` (115 and 110 ps) into
``xoff_change[53]``, whose leaf clocks it 35 ps before the launching one.

The first attempt of the stage estimated the changed nets by placement under
the SPEF (a fix committed after run 32). ``repair_design`` stopped with
``EST-0104`` (inconsistent parasitics state) after the clock drivers were
swapped, and with the estimates made again after the swaps ``repair_timing``
stopped with ``GRT-0703``. Two short trials of the setup repair alone, with
the incremental global route started before and after reading the
parasitics, crashed in the resizer's buffering moves (signal 11 in
``stitchTrees``). The stage now repairs setup on the extracted parasitics
alone, with sizing, threshold swaps and pin swaps, which keep every net and
its extracted wires::

   eco: timing before          setup -93.42 ps, hold -6.00 ps, TNS -4.56 ns
   eco: 167 clock branch drivers upsized
   repair_design               82 buffers in 60 nets, 6 cells resized
   repair_timing -setup        348 cells resized (89 up, 259 threshold), 18 pin swaps,
                               resizer's slack +0.045 ps
   repair_timing -hold         159 hold buffers, +10.0 ps at FF

The stage's detailed route then stopped twice in its third pass, once in
each of two runs of the stage, with ``DRT-1231`` on the same register pin,
``u_accounting.occupancy[23][11]/D``, whose net the repair had not touched
(9,323 and 9,394 violations after the first pass, 437 and 410 after the
second). A free site on each side of the legalized cells did not change
it, and the retry that reads the pin from the log found the log not yet
written. The stage now also removes the wires of every net of each cell
within 2 um of a changed cell (37,516 nets; 38,767 wires removed in all),
so that the router sets their pin access afresh.

The route then ended with no violation after eight passes (38,409, 3,385,
1,944, 85, 6, 5, 5, 0). The stage's own extraction after it read -37.6 ps
setup, -19.5 ps hold and TNS -0.43 ns; design area 24,612 um2.

Sign-off
========

``signoff run signoff/mcb.toml -j 8 --record`` at commit 29be933 on run
35's final database, 35.5 minutes::

   PASS  placement, size, structure, grid, design, crossings, bench, equiv,
         coverage, macros, parasitics, corners, lvs, power, rtl (1,074 s),
         ir, gatesim, exceptions, constrained, sdc, routing, drc, mutants, goals
   FAIL  electrical   7 of 13 items passed
         slew/func/SS: 60 pins over; worst _117661_/C1 0.3502 ns (at most 0.32)
   FAIL  slack        37 of 42 items passed
         hold/shift/FF: -0.017485 ns, cell_wreg_data[0] of bank 0 entry 1 to the macro's wd_in[0]
         setup/func/SS: -0.037575 ns, u_accounting.xoff_copy[0][0] to xoff_change[1]; 73 of 22299 miss [open]
         hold/func/SS, TT, FF: -0.003, -0.011, -0.020 ns, head_data[186] to stage_data[186] [open]
   FAIL  clocks       20 of 22 items passed
         port_skew/func/SS/clk_core: 0.059886 ns (at most 0.047059), u_write_port.head_data[243]
         at 0.2386, mean 0.2985; 240 of 1688 port registers over (TT: 0.051 ns, 118)
   SIGNOFF FAIL mcb (not signed off): 25 passed; failed: slack, clocks, electrical

The verdict is FAIL rather than OPEN because the rows for shift hold, port
skew and slew had been removed before the run, on the expectation that the
fixes of record r15 would clear them; they are back in ``signoff/pending``
with this run's figures. Clock slew at TT, the crossings of row D9 and the
``rtl`` check, all open after run 32, pass. IR drop: 2.05% on VDD and 1.81%
on VSS. Power on the workload (``scripts/power_split.py``): 121.8 mW, of
which macros 84.5 (48.0 of it their assumed full-rate power), clock network
3.5, registers 10.8, other logic 22.9; internal 107.3, switching 13.2,
leakage 1.3.

Project checks on the same database: scan shift through 18 chains, xprop,
scan order and scan mux pass; hold buffers 6.08% of area, SLVT 10.65% of
cells. ``make clock_report`` on sign-off's parasitics fails::

   registers (ps)           sinks     mean      min      max  check
   outside the groups        6045    297.9    255.9    356.9  FAIL
   skew                                                101.0  FAIL
   group (ps from mean)    intent     mean      min      max   sinks  check
   sram_bank                    0      3.7    -27.7     32.2    2416  pass
   desc_write                 120    130.5    106.8    144.1     184  pass
   accounting                 120    125.1    104.2    143.3    1547  pass

At FF: mean 210.3 ps, skew 80.5 ps, groups -2.3, +74.3 and +72.1 ps (not
judged). The tree lost 39 ps of insertion and 41 ps of skew between
placement estimates and extraction; the earliest registers are the write
port's head registers beside the moved head gate, which also set the port
skew miss. ``make views check-views`` pass; ``make review-runs``: 4 pass,
``workload_one_priority`` and ``pause_recovery`` fail as before.

Causes left for the next run
============================

- Setup: the ECO repairs by sizing on the extracted wires, but its route
  then takes up the nets of every cell within 2 um of a changed cell, and
  -37.6 ps comes back on the same accounting paths. A narrower reach, or a
  second round of sizing after the route, is the next step.
- Hold after that reroute: three func and two shift endpoints, all on the
  cell-store write data.
- Electrical slew: 60 pins, after the same reroute; the ECO's electrical
  repair runs before its route.
- The head gate's leaves: the gate at the corner of its box clocks its
  nearest registers about 60 ps before the port's mean.
