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

The picture is the final database of run 37 (`runs/runs.rst`, record
runs/r19) after its detailed route, timing ECO and trim stage, drawn by
`scripts/layout_dump.tcl` and `scripts/layout_picture.py`. Macros are dark
grey, accounting red, write port orange, cell writer yellow, cell write
registers olive, readers blue, crossbar green and the register port violet.
The cell-store pairs stand against the west and east edges of the core,
27 um below the north edge, each facing a pin channel of 16 um, and the
descriptor banks abut the inner cell banks (specification section 8.2). All
logic stands between the descriptor columns and in the bands above and below
the pairs. `doc/layout_placed.png` is run 34's placement of the same
floorplan.

## Status

This is branch `pair-step`: the design of release 1.0 (tag `v1.0`, signed
off by run 37) with row D13 of the design review added after it, the pair
step of the read side and the pair release (specification sections 4.3.1
and 4.5), which close design review fault V3. The branch is **not merged**
into `main` and is **not signed off**:
- Run 38, the committed flow from synthesis in an empty build folder on the
  RTL of D13 (commit eee3474, flow of 4b38370), gave **SIGNOFF FAIL**: 27
  checks passed, and `electrical` failed on slew at FF on 20 pins of two
  nets (worst 0.3291 ns against 0.32), whose far loads slew through their
  wire and which the trim stage, repairing slew at SS, had left (record
  runs/r20).
- A trim stage with far-load buffers at FF as well (run 39) stopped its
  route on a pin without access point, and a retry around that pin left
  583 routing violations. Those flow changes were reverted, so the flow
  here is that of runs 37 and 38.
- `make ci` fails in `ci-flow`: the pair step's 2,020 cells take the
  starting utilization of the fixed outline to 54.2%, over the band of 50
  to 54% that the floorplan check holds. `ci-function` passes.

With the pair step, `pause_recovery` gives 989 cells and 2,935 copies per
1,000 cycles after a 20,000-cycle pause of output 0 (915 and 2,742 before),
every bench run passes, and coverage and mutants are as before (100%,
29 of 30 and 20 of 20, the same survivor). The change was reviewed from the
requirements and the specification alone (design review, section 5), the
pipeline model was extended and run (models, section 4), and the bench
gained `pair_step` and `pair_step_rate` (checks, section 13.6). Fault V2
stays open: one priority still carries 250 cells per 1,000 cycles, and three
modelled fixes reach at most 500 (design review, row V2). It is the one row
of `signoff/pending`.

Run 38's sign-off figures against run 37's, from `runs/signoff.csv` and the
sign-off report:

| Figure | Run 37 (release 1.0) | Run 38 (this branch) |
|---|---|---|
| Verdict | SIGNOFF PASS, 28 checks | SIGNOFF FAIL, 27 passed, `electrical` failed |
| Synthesized cells (sign-off count) | 74,532 | 76,552 |
| Setup at SS / hold at FF | +6.07 / +4.11 ps | +10.31 / +6.73 ps |
| Port skew SS / FF, clock slew TT | 33.0 / 38.0 ps, 29.3 ps | 32.4 / 38.6 ps, 27.6 ps |
| Slew, worst pin | 0.3185 ns at SS | 0.3291 ns at FF (limit 0.32) |
| IR drop VDD / VSS | 2.05 / 1.81% | 2.08 / 2.01% |
| Power on the workload, TT | 121.8 mW | 122.5 mW |
| Starting utilization (floorplan check) | 53.7% | 54.2% (band 50 to 54%) |

The project's checks of `make signoff` (scan, clock report, views) were not
run on run 38's database. Everything below this paragraph describes release
1.0 and run 37 as on `main`.

Release 1.0 is the design at tag `v1.0`. It is **signed off** by the
project's sign-off command, and meets every project target except the two
bench runs of design review faults V2 and V3 (below).

After the tag, `scripts/feed_currents.py` and its make targets were added
(and `make signoff` now runs it); on run 37's sign-off output it gives the
current of each feed point in the integration notes, section 9.1. The cycle
model gained options that model the proposed fixes of V2 and V3 (models,
section 2.5); its default output is unchanged. The
flow's stages are those of 1995d8c, and every figure of this README is
still run 37's.

The release run is run 37 (`runs/runs.rst`, record runs/r19): `make
signoff` at commit 1995d8c from a clean checkout with `build/` linked to an
empty folder, through synthesis, the clock tree, the route stage, the
detailed route, the timing ECO and the trim stage, then `signoff run
signoff/mcb.toml -j 8 --record`, the project's checks, the review runs and
the hand-off views. Every figure below comes from that run unless it names
another. The commits after 1995d8c up to the tag change documents, run records,
the routed picture and `signoff/pending` only.
Sign-off gave **SIGNOFF PASS** with 28 checks passed, among them `slack`,
`clocks`, `electrical`, `rtl`, `routing`, `drc`, `lvs`, `ir`, `power`,
`gatesim`, `equiv`, `bench`, `coverage` and `mutants`:

```
PASS  slack        42 of 42 items passed (setup +6.07 ps at SS, hold +4.11 ps at FF)
PASS  clocks       22 of 22 items passed (port skew 33.0 ps at SS, 38.0 ps at FF, limit 47.1)
PASS  electrical   13 of 13 items passed
SIGNOFF PASS mcb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
```

`signoff run signoff/mcb.toml -j 8 --release` on the same checkout and
database then gave **SIGNOFF PASS** at the release bars, 29 checks passed
(the 28 above and `record`, which compares the figures with
`runs/signoff.csv`).

The project's own checks ran on the same database in `make signoff`:
`make checks` passes (scan shift through 18 chains, four-state reset, hold
buffers 6.08% of area, SLVT 11.00% of cells, scan order, scan mux), `make
clock_report` passes (insertion 345.9 ps and skew 78.4 ps outside the
groups at SS, against 350 and 80), and `make review-runs` passes four runs
and fails V2 and V3. `make views check-views`
builds the hand-off views from the final database and reads them back
(pass: 1,540 LEF pins, 1,538 Liberty pins at both corners, latest
clock-to-output 890.4 ps at SS and 525.6 ps at FF).

`signoff/pending` keeps two rows, both project rows: the design review's
bench runs V2 (`workload_one_priority`) and V3 (`pause_recovery`) fail on
the frozen RTL.

Row D12 keeps the pause request's round-robin pointer from state machine
extraction, which had stopped the `rtl` check's read for over 110 minutes;
the project's netlist is the same byte for byte, and the check passes in
the release run. The function checks below are from that run, on the RTL of
this commit:

```
PASS  lock         2 of 2 items passed
PASS  design       14 of 14 items passed
PASS  bench        17 of 17 items passed
PASS  coverage     3 of 3 items passed
PASS  mutants      2 of 2 items passed
PASS  rtl          7 of 7 items passed
```

RTL freeze was declared at the RTL of d637cfd. Rows D7 to D12 of the design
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
measured it. "Sign-off run" is the sign-off run of run 37, the release run at commit 1995d8c, which gave SIGNOFF PASS. Runs 36 and 37 repeat run 35 exactly through the ECO stage, so the figures of the earlier stages name run 35.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells written per 1,000 cycles, uniform multicast | >= 950 | 994 | bench `test=workload`, sign-off run |
| Copies read per 1,000 cycles | >= 2,850 | 2,902 | sign-off run |
| Acceptance to first copy, no contention | <= 11 cycles | 9 | bench `test=latency`, sign-off run |
| Paused output, last new copy | <= 6 cycles | 5 (design bound 6) | bench `test=pause`, sign-off run |
| Coverage, lines and branches | >= 90% | 100%, 100% | sign-off run |
| Mutants, all and control | >= 85%, >= 70% | 29 of 30, 20 of 20; the survivor is listed below | sign-off run |
| Fairness at the ports (interface specification, section 3.1) | last copy within 2(k - 1) cycles of the first | 6 cycles worst for k = 4, met | bench `test=fairness`, sign-off run |
| Review fault runs (design review, sections 2 to 4) | pass | `bus_starvation`, `reset_pfc_paused`, `reset_core_reg_access` and `reset_core_reg_changing_fields` pass; `workload_one_priority` (250 and 499 cells per 1,000 cycles) and `pause_recovery` (915 cells, 2,742 copies) fail | `make review-runs` on run 32's RTL and on 2dfe028 |
| Instances, planned about 74,000 synthesized and 93,000 after scan, tree and repair (specification section 11) | at most 96,000 | 74,532 synthesized | run 34, sign-off run |
| Outline 2.2:1 at 52% starting utilization | 2.2, 52% | 58% design utilization at global route, 59% after the ECO | run 35 |
| Setup at placement, within 5% of the period | >= -47 ps | +0.8 ps | run 34 |
| Global route overflow (the detailed route refuses any) | 0 | 0 | runs 30, 32 to 35 |
| Setup on global-route parasitics after repair, entry to detailed route | within about 20 ps | -2.8 ps, TNS -0.01 ns, met | run 35 |
| Detailed route violations | 0 | 0 after six passes (29,657 after the first), 41 min on 12 threads; 0 again after the ECO (eight passes) | run 35, record r16 |
| DRC, LVS, routing | pass | pass | sign-off run |
| Setup, extracted, SS | >= 0 | +6.07 ps, met (after the ECO: -37.6 ps) | sign-off run |
| Hold, extracted, every corner | >= 0 | +4.11 ps at FF, met in `func` and `shift` | sign-off run |
| Core insertion delay / skew outside groups, SS | <= 350 / 80 ps | 345.9 / 78.4 ps on sign-off's parasitics, met (run 36 without the trim stage's late-branch repeater: 356.7 / 88.2 ps; placement estimates: 318.1 / 60.3 ps) | sign-off run with `make clock_report` |
| Scheduled offsets within 20 ps of intent, SS | sram_bank 0, desc_write +120, accounting +120 | -1.0, +125.9, +120.5 ps on sign-off's parasitics, met (FF: -4.9, +71.8, +69.6 ps) | same |
| Clock slew at TT, port-register skew | <= 60 ps, <= 47 ps | 29.3 ps; 33.0 ps at SS, 38.0 ps at FF, met | sign-off run |
| Slew and capacitance | <= 0.32 ns, <= 23.04 fF | met | sign-off run |
| Static IR drop per rail | <= 3% | 2.05% VDD, 1.81% VSS, met | sign-off run |
| Hold buffers under 10% of cell area, SLVT at most 35% | < 10%, <= 35% | 6.08% of area, 11.00% of cells | `make checks` on run 37's final database |
| Power on the workload, TT | figure | 121.8 mW: macros 84.5 (48.0 of it the full-rate power assumed for them), clock network 3.5, registers 10.8, other logic 22.9; internal 107.3, switching 13.2, leakage 1.3 (`scripts/power_split.py`); the macros' part is an estimate, since their views are typical only and their power is assumed | sign-off run |

## What is closed and what is open

Closed at the commit of this README:
- All units of the plan at full size, L = 2 lossless classes. The planned
  size is corrected to what L = 2 gives (specification section 11).
- The bench, coverage, mutants (29 of 30, 20 of 20), `rtl`, `equiv` and
  `crossings` pass in the release run on the RTL of row D12. The fairness
  bound at the ports and the idle value of `rdN_output` are specified and
  tested.
- Review rows D3 to D11 have had an independent review from the
  requirements and the specification (design review, sections 2 to 4).
  Faults V1, V4, V5 are closed, and the failing cases of V6 and V7 do not
  arise in the RTL (their bench runs pass). Row D12 is an attribute only.
- Sign-off: SIGNOFF PASS on run 37, the release run at 1995d8c from an
  empty build folder, every check in `func` and `shift` at SS, TT and FF.
- The clock report: insertion 345.9 ps and skew 78.4 ps outside the groups
  at SS on sign-off's parasitics, and the scheduled offsets within 6 ps of
  intent. The trim stage puts a repeater on the one routed clock wire that
  made run 36 miss both (record r19).
- The edge floorplan routes: global routing ends with no overflow, and the
  detailed routes of runs 32, 35, 36 and 37 converged to no violation, as
  did the ECO's and the trim stage's.
- The power grid sized from its budget (specification section 8.4) passes
  sign-off at 2.05% and 1.81%.
- Clock slew at TT and port-register skew pass on run 37's extracted
  database.
- Hand-off views of the signed-off database are built and read back
  (`make views check-views` on run 37's final database, in the release
  run).

Open:
- Design review faults V2 (a list steps once in four cycles, so one
  priority carries 250 cells per 1,000 cycles) and V3 (the rate after a long
  pause of one output stays at 915 cells) are open in the RTL, with their
  bench runs listed in `signoff/pending`. No fix has been built in the
  RTL. After the tag, the proposed fixes were modelled in the cycle model
  (models, section 2.5): two steps of a list in flight meet the limits from
  two priorities up but not on one (500 cells), and a pair step per grant
  meets them after the long pause (983.9 cells, 2,923.9 copies). The register port
  still starts an access during a core reset, and a reset can cut the first
  done level to one core cycle (design review, row V6).
- Margins are small: setup +6.07 ps at SS, hold +4.11 ps at FF, skew
  outside the groups 1.6 ps under its limit and insertion 4.1 ps under its
  limit (record r19).
- The stages before the trim stage read the SDC ahead of their parasitics
  and load both corners together, so their port budgets count from another
  register than sign-off's; the trim stage does neither (record r18).
- The tree stage sees placement estimates only; the late-branch repeater
  is added on the routed database by the trim stage (record r19).
- The ECO's route takes up every net within 2 um of a changed cell to get
  past a pin without access point (DRT-1231); that reroute undoes part of
  its repair. Repair moves that buffer or clone are off in the ECO, since
  the resizer crashed or stopped in them on this database.
- One mutant survives: the bus-order start value after reset, which the
  specification leaves free, since any start gives the same order four
  cycles later (checks, section 13.5). Bit 0 of the bus-order phase counter
  held at 1, a survivor before, is now caught by the `conflicts` run, and an
  inverted `occupancy_value` enable (design review, row D11) by the
  `registers` run; each new check was seen to fail on a faulty copy of the
  RTL.
- `rdN_priority` has no specified value while `rdN_valid` is low.

## Release 1.0

Tag `v1.0` (annotated) marks the first release of `mcb`.

What 1.0 contains:
- the RTL of `mcb` (RTL freeze at d637cfd, with rows D7 to D12 of the
  design review), its bench, coverage and mutant set, the cycle and Murphi
  models;
- the flow from synthesis to GDS (`flow/`, `Makefile`), the constraints of
  `func` and `shift`, the pin file, and the sign-off configuration with the
  locked limits;
- the generators of the hand-off views (GDS, LEF abstract, netlist with
  scan, Liberty and SPEF at SS and FF, SDC of both modes) and their
  read-back check; the views themselves are built by `make views`, not
  committed;
- the specification, interface specification, integration notes, design
  review, checks and run records.

Verdict: SIGNOFF PASS of run 37 (`make signoff` at 1995d8c, from a clean
checkout with an empty build folder). `signoff run
signoff/mcb.toml --release` on the same database: SIGNOFF PASS, 29 checks
passed. The project's own checks pass, except the review runs of V2 and V3
below.

Open in 1.0, with their figures and causes from run 37:
- Design review faults V2 and V3: `workload_one_priority` gives 250 cells
  and 750 copies per 1,000 cycles on one priority and 499 and 1,500 on two,
  against 950 and 2,850, because a list steps at most once in four cycles;
  `pause_recovery` gives 915 cells and 2,742 copies per 1,000 cycles after
  a 20,000-cycle pause of output 0, because reader 0 no longer merges with
  the others and loses bank cycles to them. Both are in `signoff/pending`
  and in the design review.
- The other open items of the list above: design review row V6, the small
  margins, the order of constraints and parasitics in the stages before
  the trim, the ECO's reroute, the surviving mutant, and `rdN_priority`
  while `rdN_valid` is low.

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
| `make route droute eco trim gds` | global route; fill and detailed route; the timing ECO on the routed database (with `ECO=0` the routed database after extraction and timing reports); the trim stage, which repairs what the ECO's route left with threshold swaps, clock leaf delays, a repeater on a late routed clock wire and a few buffers, and writes the final database; GDS |
| `make views` | hand-off views in `build/mcb/views/handoff`: GDS (a link), LEF abstract, netlist, Liberty and SPEF for SS and FF (one session a corner), SDC for `func` and `shift` |
| `make check-views check-views-faults` | the views read back against the RTL's ports, the pin file's order and the outline; the same check on two bad abstracts, which it must fail |
| `make check-ir` | static IR drop of the grid on the placed database, fed at sign-off's feed points (specification section 8.4) |
| `make review-runs` | the bench runs of the design review faults V1, V2, V3, V5, V6 and V7; the frozen RTL fails the first three, which the sign-off bench check leaves out |
| `make checks clock_report` | the project's own checks on the routed database: scan shift, four-state reset, cell mix, scan order, scan mux proof, clock report |
| `make feed-currents feed-currents-faults` | the current that each feed point supplies, from the last sign-off run's drop analysis; the same script on a cut current file and on a moved feed point, which it must fail |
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
