# Moccasin-MCB

Moccasin-MCB is the lossless multicast cell buffer of one group of eight
100GbE egress ports of an RDMA data-center switch. A 256-bit cell is stored
once in a 1,024-cell SRAM store, linked into the list of its priority, and
copied onto four 256-bit read buses once for each destined output. Every cell
is charged to the ingress port that wrote it, and the block asks that port to
pause a lossless class when its occupancy crosses XOFF. An output paused by
PFC stops reading within six core cycles. The block is one flat level, `mcb`,
in ASAP7 at 1.0625 GHz, with eight SRAM macros and scheduled clock skew on its
SRAM and accounting loops.

![Routed mcb, units coloured](doc/layout_routed.png)

The picture is the final database of run 32 (`runs/runs.rst`, record
runs/r15) after its detailed route and timing ECO, drawn by
`scripts/layout_dump.tcl` and `scripts/layout_picture.py`. Macros are dark
grey, accounting red, write port orange, cell writer yellow, cell write
registers olive, readers blue, crossbar green and the register port violet.
The cell-store pairs stand against the west and east edges of the core,
27 um below the north edge, each facing a pin channel of 16 um, and the
descriptor banks abut the inner cell banks (specification section 8.2). All
logic stands between the descriptor columns and in the bands above and below
the pairs. `doc/layout_placed.png` is run 30's placement of the same
floorplan.

## Status

The design is **not signed off**. The last sign-off run is `signoff run
signoff/mcb.toml --record` at commit a01bbb8 on the final database of run 32:
the edge floorplan, the grid of record r11, run 24's clock tree and the RTL
of rows D7 to D10, built by the flow of commit 4dede50 and routed with no
violation. Routing, DRC, LVS and IR drop pass. Setup at SS, hold in `shift`,
clock slew and port skew, slew on `test_mode` nets and one crossing fail,
and each stands in `signoff/pending` with its figure and cause (record r15).
The run's `rtl` check was still reading the RTL after 110 minutes and the
run was stopped at the end of the session, so it gave no verdict and no
line in `runs/signoff.csv`; its other check lines are in record r15.

Every fix for those misses is committed after run 32: row D11 (the readback
registers load only on `access_valid`), electrical repair of `test_mode`
nets and tie cells, the ECO's wire estimates, the shift-mode exception on
clock-gate enables, and the clock tree of commit d5b9d69. Run 34, the flow
of commit fc3f572 from synthesis, placed at +0.8 ps. Run 35 takes that
placement from the clock tree on with the tree of d5b9d69: latest register
outside the groups 318.1 ps, skew 60.3 ps, groups +14.7, +119.1 and +118.0
ps at placement estimates (run 34's tree: 386.6 ps), and -2.8 ps setup,
+10.4 ps hold and no overflow on global-route parasitics after the route
stage's repair (run table). Its detailed route, ECO and sign-off had not
ended at this commit. Row D12 keeps the pause request's round-robin
pointer from state machine extraction, which had stopped the `rtl` check's
read of the RTL for over 110 minutes; the project's netlist is the same
byte for byte, and `signoff run --only rtl` on run 34's placed netlist
passes in 465 s. On run 35's netlist after the tree, `--only
crossings,structure,equiv` passes structure and equiv, and crossings fails
only on its then stale pending row, now removed. The figures
below name their runs. The function checks were run at commit 7ed1c60,
whose RTL and bench equal this commit's but for row D12's attribute (bench
and coverage pass again with it):

```
PASS  lock         2 of 2 items passed
PASS  design       14 of 14 items passed
PASS  bench        17 of 17 items passed
PASS  coverage     3 of 3 items passed
PASS  mutants      2 of 2 items passed   (29 of 30, 19 of 20)
```

RTL freeze was declared at the RTL of d637cfd. Rows D7 to D11 of the design
review changed it after freeze, each for a path or check of a named run or a
review fault. Rows D7 to D10 were reviewed from the requirements and
specification before they were merged (design review, section 3), and row
D11 after it was merged (section 4). The outline fixed at freeze is a locked goal
(`die_area_um2` at most 43,972.4 um2).

| Outline | Width x height (um) | Area (um2) |
|---|---|---|
| Die | 308.448 x 142.560 | 43,972.3 |
| Core | 304.128 x 138.240 | 42,042.7 |

The table gives each target against what was measured and the run that
measured it. "Sign-off run" is the sign-off run of run 32 at a01bbb8.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells written per 1,000 cycles, uniform multicast | >= 950 | 994 | bench `test=workload`, sign-off run and the function checks at 7ed1c60 |
| Copies read per 1,000 cycles | >= 2,850 | 2,902 | same runs |
| Acceptance to first copy, no contention | <= 11 cycles | 9 | bench `test=latency`, same runs |
| Paused output, last new copy | <= 6 cycles | 5 (design bound 6) | bench `test=pause`, same runs |
| Coverage, lines and branches | >= 90% | 100%, 100% | same runs |
| Mutants, all and control | >= 85%, >= 70% | 29 of 30, 19 of 20; survivors listed below | same runs |
| Fairness at the ports (interface specification, section 3.1) | last copy within 2(k - 1) cycles of the first | 6 cycles worst for k = 4, met | bench `test=fairness`, same runs |
| Review fault runs (design review, sections 2 to 4) | pass | `bus_starvation`, `reset_pfc_paused`, `reset_core_reg_access` and `reset_core_reg_changing_fields` pass; `workload_one_priority` (250 and 499 cells per 1,000 cycles) and `pause_recovery` (915 cells, 2,742 copies) fail | `make review-runs` on run 32's RTL and on 2dfe028 |
| Instances, planned about 74,000 synthesized and 93,000 after scan, tree and repair (specification section 11) | at most 96,000 | 73,935 synthesized, 92,324 standard cells in the final database | runs 30 and 32 |
| Outline 2.2:1 at 52% starting utilization | 2.2, 52% | 53.5% at global placement, 58% design utilization after the ECO | runs 30 and 32 |
| Setup at placement, within 5% of the period | >= -47 ps | -3.1 ps, TNS -0.003 ns | run 30 (run 24, previous floorplan: -111.0 ps) |
| Global route overflow (the detailed route refuses any) | 0 | 0 (M6 at 25.4% of its capacity) | runs 30, 32 and 33 |
| Setup on global-route parasitics after repair, entry to detailed route | within about 20 ps | -17.7 ps, TNS -0.05 ns, met; -22.6 ps with the tree of record r14 | runs 32 and 33 |
| Detailed route violations | 0 | 0 after six passes (27,880 after the first), 2 h 10 min on 12 threads; 0 again after the ECO | run 32, record r15 |
| DRC, LVS, routing | pass | pass | sign-off run |
| Setup, extracted, SS | >= 0 | -82.8 ps, TNS -1.79 ns, 87 endpoints in the accounting loops and the readback path (run 20: -362.6 ps) | sign-off run |
| Hold, extracted, every corner | >= 0 | `func` passes at SS, TT and FF; `shift` -45.0 ps at FF on 10 clock-gate enables (run 20: -96.2 ps) | sign-off run |
| Core insertion delay / skew outside groups, SS | <= 350 / 80 ps | 409.4 / 81.9 ps on sign-off's parasitics, missed; the tree of record r14 reads 317.0 / 54.7 ps on global-route parasitics | sign-off run with `make clock_report`; run 33 |
| Scheduled offsets within 20 ps of intent, SS | sram_bank 0, desc_write +120, accounting +120 | -6.6, +116.7, +120.0 ps on sign-off's parasitics, met (FF: +5.1, +58.2, +58.8 ps) | same |
| Clock slew at TT, port-register skew | <= 60 ps, <= 47 ps | 160.7 ps on 52 pins, 49.5 ps at FF on 5 registers, missed; the tree of record r14 reads 40.1 and 42.5 ps on global-route parasitics | sign-off run; run 33 |
| Slew and capacitance | <= 0.32 ns, <= 23.04 fF | capacitance met; slew 1.10 ns on 100 pins of `test_mode` and tie nets | sign-off run |
| Static IR drop per rail | <= 3% | 2.02% VDD, 1.93% VSS, met (run 20: 10.1%, 10.2%) | sign-off run |
| Hold buffers under 10% of cell area, SLVT at most 35% | < 10%, <= 35% | 6.70%, 10.9% of cells | `make checks` on run 32 |
| Power on the workload, TT | figure | 117.4 mW: macros 84.5 (48.0 of it the full-rate power assumed for them), clock network 12.1, registers 10.8, other logic 10.0; internal 103.4, switching 12.8, leakage 1.3 (`scripts/power_split.py`); the macros' part is an estimate, since their views are typical only and their power is assumed | sign-off run (run 20: 120.3 mW) |

## What is closed and what is open

Closed at the commit of this README:
- All units of the plan at full size, L = 2 lossless classes. The planned
  size is corrected to what L = 2 gives (specification section 11).
- The bench, coverage and mutants pass on the RTL of row D11 at 7ed1c60, and
  `make model` passed on the RTL of rows D7 to D10. The fairness bound at the
  ports and the idle value of `rdN_output` are specified and tested.
- Review rows D3 to D10 have had an independent review from the
  requirements and the specification (design review, sections 2 and 3).
  Faults V1 (bus-order starvation, fixed by row D10), V4 and V5 (the PFC
  force, handled by row D7) are closed, and the failing case of V6 does not
  arise in the RTL (its bench run passes).
- The edge floorplan routes: global routing ends with no overflow, and the
  detailed route of run 32 converged to no violation in six passes, as did
  the ECO's. Sign-off's routing, DRC, LVS and IR checks pass on it.
- The power grid sized from its budget (specification section 8.4) passes
  sign-off at 2.02% and 1.93%, as the project's own analysis predicted.
- The timing ECO runs on the routed database and repairs hold: `func` hold
  passes at every corner.
- Hand-off views of a routed database are built and read back
  (`make views check-views` pass on run 32's final database).

Open:
- Not signed off. Run 32's misses are in `signoff/pending`: setup -82.8 ps
  at SS, hold in `shift`, clock slew and port skew, and slew on `test_mode`
  and tie nets. Their fixes are committed and wait for run 35's final
  database (record r15, section "Causes and fixes"). The crossing of row D9
  passes on run 35's netlist, and its row is removed.
- The clock tree of run 32 misses insertion (409.4 ps) and skew (81.9 ps).
  The tree of commit d5b9d69 meets both on run 34's placement at placement
  estimates (run 35: 318.1 and 60.3 ps); extracted figures wait for run 35's
  final database.
- Row D11 was reviewed from the requirements and specification (design
  review, section 4). The review showed one serious fault, V7 (the host's
  fields changing after the acknowledge while a core reset ends), whose fix
  the register port's request capture already has: its bench run
  `reset_core_reg_changing_fields` passes, and fails on a copy of the port
  changed to the failing case. The bench does not catch an inverted enable
  on `occupancy_value` (design review, row D11).
- Design review faults V2 (a list steps once in four cycles, so one
  priority carries 250 cells per 1,000 cycles) and V3 (the rate after a long
  pause of one output stays at 915 cells) are open in the RTL, with their
  bench runs listed in `signoff/pending`. The register port still starts an
  access during a core reset, and a reset can cut the first done level to
  one core cycle (design review, row V6).
- Two mutants survive: the bus-order start after reset, which the
  specification leaves free, and bit 0 of the bus-order phase counter held
  at 1, which `bus_starvation` does not catch.
- `rdN_priority` has no specified value while `rdN_valid` is low.
- The offsets table of specification section 7 and the integration notes
  from a signed-off database, and release 1.0, wait for a layout that passes.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off; only its SIGNOFF PASS counts as signed off),
OpenROAD-flow-scripts with the ASAP7 platform (synthesis, and the platform's
`def2stream.py` for the GDS), OpenROAD (the project's own stages), Yosys with
`read_slang`, Verilator, Icarus Verilog (scan shift and reset simulations),
KLayout (GDS and layout picture), Python 3, and Rumur from Debian
(`apt-get install rumur`, for `make model` only).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command (run by `.ci/run`): lock, design, bench, coverage and mutants on the RTL, and beside them the flow through global placement with the floorplan check, `signoff run --early` and the views check on its abstract |
| `make model` | cycle model, Murphi models and trace checks |
| `make synth floorplan pdn scan global place` | the flow through placement, one database per stage in `build/mcb/` |
| `make cts cts_groups scan_order cts_repair cts_hold` | clock trees; macro clock pins, balance and group branches; scan chains reordered by clock arrival; setup repair at SS; hold repair at SS and FF |
| `make route droute eco gds` | global route; fill and detailed route; the final database, which with the default `ECO=1` is the timing ECO on the routed database, and with `ECO=0` the routed database after extraction and timing reports; GDS |
| `make views` | hand-off views in `build/mcb/views/handoff`: GDS (a link), LEF abstract, netlist, Liberty and SPEF for SS and FF (one session a corner), SDC for `func` and `shift` |
| `make check-views check-views-faults` | the views read back against the RTL's ports, the pin file's order and the outline; the same check on two bad abstracts, which it must fail |
| `make check-ir` | static IR drop of the grid on the placed database, fed at sign-off's feed points (specification section 8.4) |
| `make review-runs` | the bench runs of the design review faults V1, V2, V3, V5, V6 and V7; the frozen RTL fails the first three, which the sign-off bench check leaves out |
| `make checks clock_report` | the project's own checks on the routed database: scan shift, four-state reset, cell mix, scan order, scan mux proof, clock report |
| `make signoff` | every result from the checkout to GDS, `signoff run signoff/mcb.toml --record`, the project's own checks, the review runs, the hand-off views and their check |
| `scripts/power_split.py build/signoff/mcb/power/instances.tsv signoff/mcb.limits.toml` | sign-off's power on the workload by part (macros, clock network, registers, other logic) and component |
| `make picture picture-routed` | `doc/layout_placed.png` from the placed database, `doc/layout_routed.png` from the routed one |

`build/` may be a link to a cache folder. A stage is redone when the content
of its inputs changes.

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, registers and the outcome where requests meet.
- `doc/design_review.rst`: review findings and what covers each.
- `doc/models.rst`: the reference, cycle and Murphi models and their figures.
- `doc/checks.rst`: the project's own checks and how each was seen to fail.
- `doc/integration.rst`: integration notes for placing `mcb` in the switch.
- `runs/`: the run table and a record of each run that decided something.
