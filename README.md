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

The picture is the final database of run 45 (`runs/runs.rst`, record
runs/r23) after its detailed route, timing ECO and trim stage, drawn by
`scripts/layout_dump.tcl` and `scripts/layout_picture.py`. Macros are dark
grey, accounting red, write port orange, cell writer yellow, cell write
registers olive, readers blue, crossbar green and the register port violet.
The cell-store pairs stand against the west and east edges of the core,
27 um below the north edge, each facing a pin channel of 16 um, and the
descriptor banks abut the inner cell banks (specification section 8.2). All
logic stands between the descriptor columns and in the bands above and below
the pairs. `doc/layout_placed.png` is run 40's placement.

## Status

`main` holds release 1.3: the design of release 1.2 with rows D14 to D16
of the design review and the clock target of the specification, section
6.1, counted over every nominal sink:
- D14: `LIMIT` resets to 96, so an ingress that obeys every pause beat and
  paces each owner as the interface specification, section 4, now states
  never meets `LIMIT`, and one owner no longer stops the write bus for the
  others (specification section 5.2).
- D15: `HELD_LIMIT` resets to (1,024 - 40) / L less 72, rounded down to a
  multiple of 8 (416 at L = 2), so each class reaches its held limit, and its
  owners XOFF, before the store runs out of pairs.
- D16: the register port keeps its response register from the first done
  level of a request until the request falls, through a core reset
  (specification section 6.4).
- The cell-store and descriptor read clocks and the cell write registers are
  no longer a scheduled group with an intent of 0 ps; they count with the
  nominal sinks in the insertion delay and skew (specification sections 6.1
  and 7), and the trim stage balances them as such.

The rows were reviewed from the requirements and the specification and then
against the RTL (design review, section 6). Each fault has a bench test that
fails on the RTL of release 1.2 and passes now: `headroom_rate`,
`held_store` and `register_response_reset` (record runs/r23).

**Signed off.** Run 45 is the layout of this design: `make eco` at d1f7fba
from an empty build folder, then `make signoff` at b13903b in the same
folder. Between the two commits only `flow/trim.tcl` changed among the RTL,
constraint and flow files, so the stages up to the ECO kept their
databases (record runs/r23). It gave
**SIGNOFF PASS**, 28 checks, in `func` and `shift` at SS, TT and FF:

```
PASS  slack        42 of 42 items passed (setup +3.79 ps at SS, hold +6.95 ps at FF)
PASS  clocks       22 of 22 items passed (port skew 31.9 ps at SS, 38.3 ps at FF)
PASS  electrical   13 of 13 items passed (worst slew 0.3015 ns at SS)
SIGNOFF PASS mcb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
```

The flow and RTL files of `main` are those of run 45; the commits after
its sign-off change documents, run records and pictures only. Every figure
of this README is run 45's unless it names another run. Run 44 took the
first value of D14 (`LIMIT` at 80) through the trim stage to try the clock
changes, and is superseded. No ECO script or metal-change patch stands
outside the flow: run 45 is a new layout from synthesis, and the ECO and
trim stages are stages of every layout.

`signoff run signoff/mcb.toml --release` on run 45's database gave SIGNOFF
PASS, 29 checks, and release 1.3 (tag `v1.3`) is this state (section
Release 1.3).

The project's checks in the same `make signoff` on run 45's database:
`make checks` passes (scan shift through 18 chains, four-state reset, hold
buffers 6.24% of area, SLVT 15.91% of cells, scan order, scan mux), `make
clock_report` passes, the feed currents pass (174.8 mA per net, largest
16.68 mA on VDD and 18.03 mA on VSS), and `make views check-views` builds
the hand-off views from the final database and reads them back (pass).
`make review-runs` passes five runs and fails `workload_one_priority`
(fault V2), so `make signoff` ends with an error while V2 is open.
`signoff/pending` keeps one row, that bench run, a project row.

The function checks of run 45's sign-off, on the RTL of this commit:

```
PASS  lock         2 of 2 items passed
PASS  design       14 of 14 items passed
PASS  bench        17 of 17 items passed
PASS  coverage     3 of 3 items passed
PASS  mutants      2 of 2 items passed
PASS  rtl          7 of 7 items passed
```

RTL freeze was declared at the RTL of d637cfd. Rows D7 to D16 of the design
review changed it after freeze, each for a path or check of a named run or a
review fault. Rows D7 to D10 were reviewed from the requirements and
specification before they were merged (design review, section 3), row D11
after it was merged (section 4), row D13 before (section 5), and rows D14
to D16 before the layout (section 6). The outline fixed at freeze is a
locked goal (`die_area_um2` at most 43,972.4 um2).

| Outline | Width x height (um) | Area (um2) |
|---|---|---|
| Die | 308.448 x 142.560 | 43,972.3 |
| Core | 304.128 x 138.240 | 42,042.7 |

The table gives each target against what was measured and the run that
measured it. "Sign-off run" is run 45's sign-off, which gave SIGNOFF PASS.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells written per 1,000 cycles, uniform multicast | >= 950 | 994 | bench `test=workload`, sign-off run |
| Copies read per 1,000 cycles | >= 2,850 | 2,902 | sign-off run |
| Acceptance to first copy, no contention | <= 11 cycles | 9 | bench `test=latency`, sign-off run |
| Paused output, last new copy | <= 6 cycles | 5 (design bound 6) | bench `test=pause`, sign-off run |
| Obeying ingress never meets `LIMIT` (interface specification, section 4) | occupancy < 96 | 70 at port rate, 89 with a burst of 20 cells; longest bus stall 5 cycles | bench `test=headroom_rate`, sign-off run |
| Held count past `HELD_LIMIT` while the beats go out (specification 5.2) | <= 72 | 70; each class XOFF before the store runs out of pairs | bench `test=held_store`, sign-off run |
| Register response across a core reset | unchanged under a sampled done level | no early acknowledge with the value after the reset (77 checked) | bench `test=register_response_reset`, sign-off run |
| Coverage, lines and branches | >= 90% | 100%, 100% | sign-off run |
| Mutants, all and control | >= 85%, >= 70% | 29 of 30, 20 of 20; the survivor is listed below | sign-off run |
| Fairness at the ports (interface specification, section 3.1) | last copy within 2(k - 1) cycles of the first | 6 cycles worst for k = 4, met | bench `test=fairness`, sign-off run |
| Review fault runs (design review, sections 2 to 5) | pass | `bus_starvation`, `pause_recovery` (991 cells, 2,950 copies), `reset_pfc_paused`, `reset_core_reg_access` and `reset_core_reg_changing_fields` pass; `workload_one_priority` (250 and 499 cells per 1,000 cycles) fails | `make review-runs` in run 45 |
| Instances, planned about 74,000 synthesized and 93,000 after scan, tree and repair (specification section 11) | at most 96,000 | 75,960 synthesized; 94,401 standard cells in the final database | sign-off run; `make checks` |
| Outline 2.2:1 at 52% starting utilization | 2.2, 52% | 53.0% starting (band 50 to 54%, `.ci/run` at 14ec83d), 59% design utilization at global route and after the trim | run 45 |
| Setup at placement, within 5% of the period | >= -47 ps | +0.67 ps | run 45 |
| Global route overflow (the detailed route refuses any) | 0 | 0 | run 45 |
| Setup on global-route parasitics after repair, entry to detailed route | within about 20 ps | -2.41 ps, TNS -0.005 ns, met | run 45 |
| Detailed route violations | 0 | 0; the ECO's route 0 in its first attempt; the trim stage's route 0 | run 45 |
| DRC, LVS, routing | pass | pass | sign-off run |
| Setup, extracted, SS | >= 0 | +3.79 ps, met (the ECO's own reading: -1.46 ps) | sign-off run |
| Hold, extracted, every corner | >= 0 | +6.95 ps at FF, met in `func` and `shift` | sign-off run |
| Core insertion delay / skew over the nominal sinks (the macro read clocks and cell write registers included), SS | <= 350 / 80 ps | 348.4 / 71.4 ps on sign-off's parasitics, met | sign-off run with `make clock_report` |
| Scheduled offsets within 20 ps of intent, SS | desc_write +120, accounting +120 | +120.7, +118.3 ps on sign-off's parasitics, met (FF: +67.0, +68.9 ps) | same |
| Clock slew at TT, port-register skew | <= 60 ps, <= 47 ps | 26.2 ps; 31.9 ps at SS, 34.5 ps at TT, 38.3 ps at FF, met | sign-off run |
| Slew and capacitance | <= 0.32 ns, <= 23.04 fF | met: 0.3015 ns at SS, 0.2792 ns at FF; 12.24 fF | sign-off run |
| Static IR drop per rail | <= 3% | 1.82% VDD, 1.53% VSS, met | sign-off run |
| Hold buffers under 10% of cell area, SLVT at most 35% | < 10%, <= 35% | 6.24% of area, 15.91% of cells | `make checks` on run 45's final database |
| Power on the workload, TT | figure | 122.39 mW: macros 84.6 (48.0 of it the full-rate power assumed for them), clock network 3.4, registers 11.1, other logic 23.4; internal 107.7, switching 13.3, leakage 1.4 (`scripts/power_split.py`); the macros' part is an estimate, since their views are typical only and their power is assumed | sign-off run |

## What is closed and what is open

Closed at the commit of this README:
- All units of the plan at full size, L = 2 lossless classes. The planned
  size is corrected to what L = 2 gives (specification section 11).
- The bench, coverage, mutants (29 of 30, 20 of 20), `rtl`, `equiv`,
  `gatesim` and `crossings` pass in run 45 on the RTL of rows D14 to D16.
- Design review rows D14 to D16 and the faults that they mend: one owner at
  `LIMIT` stopping the write bus, the store running out of pairs below the
  held limits, and the response register changing under a sampled done
  level. Their bench tests fail on the RTL of release 1.2 and pass.
- Review rows D3 to D16 have had an independent review from the
  requirements and the specification (design review, sections 2 to 6).
  Faults V1, V3, V4, V5 are closed, and the failing cases of V6 and V7 do
  not arise in the RTL (their bench runs pass).
- Sign-off: SIGNOFF PASS on run 45, every check in `func` and `shift` at
  SS, TT and FF.
- The clock report over every nominal sink, the macro read clocks and cell
  write registers included: insertion 348.4 ps and skew 71.4 ps at SS on
  sign-off's parasitics, and the two scheduled offsets within 2 ps of
  intent.
- The floorplan check passes at 53.0% starting utilization. `.ci/run` on
  clean clones of 14ec83d (the flow and RTL of run 45) and of 3d1a3a2 (tag
  `v1.3`), each with an empty home and build folder, ended with `ci: 2
  passed, 0 failed`.
- Global routing ends with no overflow; the detailed route, the ECO's
  route and the trim stage's route converge to no violation.
- The power grid passes sign-off at 1.82% and 1.53%.
- Hand-off views of the signed-off database are built and read back
  (latest clock-to-output 893.4 ps at SS and 507.7 ps at FF).

Open:
- Design review fault V2: a list steps once in four cycles, so one
  priority carries 250 cells per 1,000 cycles and two carry 499
  (`workload_one_priority`, in `signoff/pending`). Five fixes are modelled
  in the cycle model (models, section 2.5; design review, row V2). Steps
  in flight and release-pointer precedence reach at most 500 cells on one
  priority. The pair after next in the half-0 next field reaches 667 with
  two reserved pairs per list, and 1,000 with three, but then misses the
  limits after the long pause (871 cells). Four sub-lists per priority,
  taken in turn, meet every limit (1,000 cells and 3,000 copies on one
  priority, 986 cells after the pause), but need about 3,700 flip-flops,
  at least 1,200 um2, where the fixed outline leaves about 380 um2 below
  the 54% band, so none was built.
- Margins are small: setup +3.79 ps at SS (an input path,
  `wr_valid` to the write port's head clock gate), hold +6.95 ps at FF,
  insertion delay 1.6 ps under its limit, worst slew 18.5 ps under its
  limit.
- The ingress must pace each owner to its port with a burst of at most 20
  cells (interface specification, section 4). An owner sent faster can
  still meet `LIMIT`, and its waiting cell then holds the whole write bus
  until a credit; no port of the block refuses one owner alone.
- A read whose request is high when `rst_core_n` falls can return the value
  from before the reset at any acknowledge edge (interface specification,
  section 8). The register port still starts an access during a core reset,
  and a reset can cut the first done level to one core cycle (design
  review, row V6); the response register now holds under it.
- The stages before the trim stage read the SDC ahead of their parasitics
  and load both corners together, so their port budgets count from another
  register than sign-off's; the trim stage does neither (record r18).
- The tree stage sees placement estimates only; the trim stage adds a
  late-branch repeater, removes a group stage or delays an early leaf on the
  routed database when needed (records r19 and r23; on run 45 it delayed
  four early leaves and did nothing else).
- The ECO's route takes up the nets of at most eight pins within 1 um of a
  changed cell; repair moves that buffer or clone are off in the ECO, since
  the resizer crashed or stopped in them on this database. On run 45 the
  ECO's own reading after its route was -1.46 ps, and the first route
  attempt ended without a stop on a pin without access point (run 43's
  first attempt stopped for a cause not found, record r22).
- One mutant survives: the bus-order start value after reset, which the
  specification leaves free, since any start gives the same order four
  cycles later (checks, section 13.5).
- `rdN_priority` has no specified value while `rdN_valid` is low.

## Release 1.3

Tag `v1.3` (annotated) marks release 1.3 of `mcb`, on the commit that adds
this section. Its figures are run 45's (record runs/r23), those of the
Status section and the target table above.

What 1.3 contains, beyond release 1.2:
- the RTL of design review rows D14 to D16: `LIMIT` resets to 96 and
  `HELD_LIMIT` to 416, and the register port keeps its response register
  through a core reset until the request falls, with the bench tests
  `headroom_rate`, `held_store` and `register_response_reset`;
- the ingress pacing and beat reaction of the interface specification,
  section 4, and the derivation of the reset values in the specification,
  section 5.2;
- the clock target counted over every nominal sink, the macro read clocks
  and the cell write registers included, and the trim stage's balance of
  those sinks;
- the document corrections on register access at a core reset, credit
  timing, priority order, the first restating beat, release timing and the
  feed points of the sign-off configuration.

Verdict: SIGNOFF PASS of run 45 (28 checks), and SIGNOFF PASS of `signoff
run signoff/mcb.toml --release` on the same database (29 checks; not
applicable: frozen, antenna, rebuilt, levels, faults). The project's checks,
the clock report, the feed currents and the views check pass, and `make -C
model traces cycle murphi` passes. `make review-runs` fails
`workload_one_priority` alone, so `make signoff` ends with status 2.
`.ci/run` passes on a clean clone of 14ec83d, whose flow and RTL are this
release's.

Open in 1.3: the items of the open list above, with run 45's figures.

## Release 1.2

Tag `v1.2` (annotated) marks release 1.2 of `mcb`, on the commit that adds
this section. Its figures are run 43's (record runs/r22). The RTL is that
of release 1.1, before rows D14 to D16.

What 1.2 contains, beyond release 1.1:
- the ECO stage of e782451: each ECO route attempt runs in a session of its
  own, and only nets of at most eight pins within 1 um of a changed cell are
  taken up beside the changed ones, so the ECO route ends with no violation
  (run 40's left 21,854);
- the cycle model's fourth and fifth fixes for fault V2, the pair after next
  and sub-lists per priority, with their figures and hardware estimate
  (models, section 2.5; design review, row V2);
- the integration notes, specification sections 7, 8.1 and 8.4, and checks
  section 7, taken from run 43's final database.

Verdict: SIGNOFF PASS of run 43 (`make signoff` at e782451, from a clean
checkout with an empty build folder, 28 checks), and SIGNOFF PASS of
`signoff run signoff/mcb.toml --release` on the same database (29 checks;
not applicable: frozen, antenna, rebuilt, levels, faults). The project's
checks, the clock report, the feed currents and the views check pass.
`make review-runs` fails `workload_one_priority` alone, so `make signoff`
ends with status 2. `.ci/run` passes on a clean clone of a8fe01d, whose
flow and RTL are this release's.

Open in 1.2, with their figures and causes from run 43: design review
fault V2 (250 cells per 1,000
cycles on one priority; the one fix that meets every limit in the model,
four sub-lists per priority, needs about three times the room that the
fixed outline leaves), small margins (setup +10.60 ps, hold +5.45 ps,
worst slew 6.5 ps under its limit), the ECO route's first stop on a pin
without access point, design review row V6, the order of constraints and
parasitics before the trim, the ECO's reroute, the surviving mutant, and
`rdN_priority` while `rdN_valid` is low. The faults that rows D14 to D16
mend, and the clock report that left the bank sinks out of the insertion
delay and skew (351.0 and 87.3 ps when counted), were found after the
release.

## Release 1.1

Tag `v1.1` (annotated) marks release 1.1 of `mcb`, on the commit that adds
this section. Its figures are run 40's and run 41's, which are the same
(record runs/r21).

What 1.1 contains, beyond release 1.0:
- the RTL of design review row D13, the pair step and pair release of the
  read side (specification sections 4.3.1 and 4.5), which closes fault V3,
  with the bench runs `pair_step` and `pair_step_rate` and the pipeline
  model's pair step;
- the flow of d07c1c7: the floorplan without the mapper's buffers, slew
  margins in the route and trim stages, and the ECO stage's route retry;
- the integration notes, specification sections 7 and 8.4, and the target
  table as they stood at the tag, taken from run 40's final database.

Verdict: SIGNOFF PASS of run 41 (`make signoff` at d07c1c7, from a clean
checkout with an empty build folder, 28 checks), and SIGNOFF PASS of
`signoff run signoff/mcb.toml --release` on the same database (29 checks;
not applicable: frozen, antenna, rebuilt, levels, faults). The project's
checks, the clock report and the views check pass. `make review-runs`
fails `workload_one_priority` alone, so `make signoff` ends with status 2.

Open in 1.1, with their figures and causes from run 40:
- Design review fault V2: one priority carries 250 cells and 750 copies
  per 1,000 cycles and two carry 499 and 1,500, against 950 and 2,850,
  because a list steps at most one pair in four cycles and its next pair
  is known only from a descriptor read. Three modelled fixes reach at most
  500 cells on one priority (models, section 2.5). It is the one row of
  `signoff/pending`.
- Margins: setup +9.29 ps at SS, hold +5.70 ps at FF, insertion 340.4 ps
  against 350 ps.
- The ECO stage's route ended with 21,854 violations after two stops on
  pins without access point, and the trim stage's route cleared them.
- The other items of the open list above: design review row V6, the order
  of constraints and parasitics in the stages before the trim, the ECO's
  reroute, the surviving mutant, and `rdN_priority` while `rdN_valid` is
  low.

## Release 1.0

This section describes the release at tag `v1.0` (commit da216c0, run 37),
before row D13; its figures are run 37's.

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
| `make review-runs` | the bench runs of the design review faults V1, V2, V3, V5, V6 and V7; the RTL of this commit fails V2's run, which the sign-off bench check leaves out |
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
