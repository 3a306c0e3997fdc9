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

The picture is the routed database of run 20 (`runs/runs.rst`, RTL of
d637cfd, flow of 34ffdfb), drawn by `scripts/layout_dump.tcl` and
`scripts/layout_picture.py` (`make picture-routed`). Macros are dark grey,
accounting red, write port orange, cell writer yellow, cell write registers
olive, readers blue, crossbar green and the register port violet. All eight
macros stand 24 um below the north edge under a band of rows that holds the
cell write registers and the register port (review row D5); the two
cell-store pin channels carry wires only.

## Status

The design is **not signed off**. Run 20 is the first layout to go through
a full `signoff run signoff/mcb.toml --record` in both modes (`func` and
`shift`) at SS, TT and FF. The table gives its checks.

| Result | Checks |
|---|---|
| pass | lock, size, design, bench, equiv, coverage, grid, gatesim (22 runs on the synthesized and final netlists), placement, macros, power, parasitics, corners, mutants, exceptions, constrained, sdc |
| nothing to judge | antenna (the kit has no antenna rules), rebuilt, frozen |
| fail, configuration (corrected since) | structure: the 15 reserved header inputs `wr_header[31:17]` were not listed under `[[allow]]`; crossings: the register-port entry named the RTL's request registers, which synthesis names after the outputs that they drive, and a shift-mode reset entry matched nothing |
| fail, layout | routing and lvs (the 30,644 routing violations; 1,439 shorts; 12 M2 shapes missing from the GDS), drc (the same), electrical (11,851 pins over the 0.32 ns slew limit, worst 3.1 ns on the scan enable tree; 5 pins over their capacitance limit), slack (setup -362.6 ps at SS, hold -96.2 ps at FF, shift-mode hold -129.0 ps at FF), clocks (port-register skew 67 ps against 47, clock slew 153.8 ps at TT against 60), ir (10.1% on VDD and 10.2% on VSS at the descriptor macros, limit 3%) |
| fail, not yet explained | rtl: the proof and random cycles against the RTL find 12 outputs (`rdN_priority`) and 3,767 register next states differing, with 487 RTL registers left without a partner, while equiv (final against synthesized netlist) and gatesim pass |
| pass, late | goals (4 of 4); levels, faults and record had nothing to judge, and the run wrote 19 figures to `runs/signoff.csv` |

The run's last line is `SIGNOFF FAIL mcb (not signed off): 18 passed;
failed: rtl, structure, crossings, routing, ir, drc, lvs, slack, clocks,
electrical` (2 hours 27 minutes). Every failing item except the two
configuration faults stands in `signoff/pending` with its figure and cause.
That run started before the list existed, so its verdict could only be
FAIL. A second full run on the same layout, with the list and the corrected
configuration, was under way at this commit (structure and crossings pass in
it); its verdict is not known here. RTL freeze has **not** been declared
(runs/r08 gives the reason).
`mcb` is one flat level, so its sign-off timing is already flat timing.

The figures below are from run 20 unless a row says otherwise: the RTL of
d637cfd and the flow of 34ffdfb, from synthesis through three passes of
detailed routing, GDS and `signoff run signoff/mcb.toml --record` (record
runs/r08). Global routing ended with an overflow of 249 (run 18: 2,519), and
detailed routing ended after three passes with 30,644 violations, so the
layout is not clean and the timing ECO stage (`flow/eco.tcl`) was run with
`ECO=0`: it extracted and reported the routed database and did not repair.
Its report on OpenRCX parasitics at SS, with the flow's own SDC (scan
enable free), reads -362.6 ps setup (TNS -154.3 ns) and -96.2 ps hold.
The run used the stage databases of the build cache, whose stamps matched
the content of that commit's files; it was not a run from an empty build
folder. The detailed-route script's comment on the pass count was corrected
after the run, with its commands unchanged. Since then the ECO stage writes the final database before it
extracts it, because extraction dropped the routed wires' patches from run
20's final database (a note of sign-off's routing check).

The table gives each target of the specification against what was measured,
and the run that measured it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells written per 1,000 cycles, uniform multicast | >= 950 | 994 | bench `test=workload`, sign-off run of run 20 (bench check) |
| Copies read per 1,000 cycles | >= 2,850 | 2,902 | same run |
| Acceptance to first copy, no contention | <= 11 cycles | 9 | bench `test=latency`, same run |
| Paused output, last new copy | <= 6 cycles | 5 (design bound 6) | bench `test=pause`, same run |
| Coverage, lines and branches | >= 90% | 100%, 100% | same run |
| Mutants, all and control | >= 85%, >= 70% | 96.7% (29 of 30), 90% (18 of 20) in `signoff run --only lock,design,bench,mutants` at 2beba17 | same run; survivors listed below |
| Instances, about 48,000 (L from 2 to 6) | nearest | 74,033 at L = 2 synthesized, 93,308 standard cells after the tree | `make synth` of run 20 (runs/r01 for each L); `make check-cells` |
| Outline 2.2:1 at 52% starting utilization | 2.2, 52% | 304.128 x 138.24 um core, 58% design utilization after the tree (24,577 um2) | floorplan and hold repair of run 20 |
| Setup and hold after the tree, placement estimates | >= 0 | -110.1 ps setup (TNS -4.2 ns), +12.8 ps hold | run 20 after hold repair, runs/r08 |
| Global route overflow | 0 | 249 (M2 29, M4 101, M6 117, M7 2), missed | run 20, runs/r08 |
| Detailed route violations | 0 | 30,644 after three passes, missed | run 20, runs/r08 |
| Setup and hold, extracted, every mode and corner | >= 0 | setup -362.6 ps at SS (2,125 endpoints, TNS -154.5 ns), -94.0 at TT, -63.5 at FF; hold -55.2, -80.8, -96.2 ps in func and -105.6, -113.4, -129.0 ps in shift (SS, TT, FF), missed | sign-off run of run 20 |
| Core insertion delay / skew outside groups, SS | <= 350 / 80 ps | 472.9 ps latest, 136.1 ps, missed (placement estimates after hold repair: 405.4 and 83.0 ps) | `make clock_report` on the sign-off run's extracted parasitics |
| Scheduled offsets within 20 ps of intent, 150 ps of nominal, SS | desc_write +120, accounting +120, sram_bank 0 | +122.0, +110.3, -6.3 ps, met (FF: +58.4, +62.8, -13.5) | same run of the clock report |
| Hold buffers under 10% of cell area | < 10% | 4.42% (7,368 `hold` cells, 537.1 of 12,159.9 um2) | `make check-cells` on run 20's final database |
| SLVT share of cells | <= 35% | 17.6% of cells (17.9% of area) | same run |
| Scan shift through all 18 chains, four-state reset, scan order | pass | all three pass | `make checks` on run 20's final database |
| Static IR drop per rail | <= 3% | 10.1% VDD, 10.2% VSS at the descriptor macros, missed | sign-off run of run 20 |

## What is closed and what is open

Closed at the commit of this README:
- All units of the plan at full size, L = 2 lossless classes. The read side
  is pipelined for 941 ps (review row D3), the accounting's limit flags were
  reworked (row D4), and the limit flag now leaves out the credits of its
  edge (row D6), which removed the credit paths that set run 18's worst
  slack after the tree.
- The bench passes all eleven runs on the RTL, including the new `limits`
  run that takes every owner and class to its limit; coverage reaches 100%
  of lines and branches, and the two mutants that the limit-flag change left
  alive are caught.
- The reference model's checker passes the bench's workload and lossless
  traces (`tb/check_model.sh`), the cycle model gives 993.3 cells and 2,898.0
  copies per 1,000 cycles, and the five Murphi runs of `make model` find no
  error.
- Global-route overflow fell from 2,519 (run 18) to 249 (run 20), and
  setup on global-route parasitics from -404.2 to -201.9 ps: the limit flag
  change, an SLVT clock tree and full routing capacity above M4.
- Hold after the tree is met at placement estimates (+12.8 ps, 1,948 hold
  buffers), hold buffers are 4.4% of cell area and SLVT
  17.6% of cells.
- Scan chains are stitched and reordered by the project's own scripts; the
  scan shift simulation, the four-state reset run and the scan-order check
  pass (doc/checks.rst).
- A first routed layout and its GDS exist (run 20), and the hand-off views
  were written from it (`make views`: Liberty and SPEF for SS and FF, each
  in a session of its own, LEF abstract, netlist and SDC). Equivalence of
  the final netlist to the synthesized one and the bench on both netlists
  pass in sign-off.

Open:
- Not signed off. No run with `signoff/pending` in place had finished at
  this commit; the rtl check of the first run had not finished either.
- `flow/eco.tcl` has not repaired anything yet (run 20 used `ECO=0`), and
  its extraction fix has not run.
- Static IR drop of 10.1% and 10.2% at the descriptor macros (limit 3%):
  the macro grid reaches them only through M5 stripes.
- Slew: the scan enable tree, held by case analysis in the functional SDC,
  is left out of slew repair (3.1 ns at its chain buffers).
- Hold in sign-off: scan inputs of the cell write registers in func mode
  (-96.2 ps at FF) and the pause capture into the first synchronizer stage
  in shift mode (-129.0 ps at FF).
- Detailed routing leaves 30,644 violations after three passes (M2
  end-of-line keep-outs and shorts, M3 and M4 spacing), in the north and
  south bands of rows that carry the macros' wires, at 58% design
  utilization with the 52% outline. Each pass takes 40 to 50 minutes on
  twelve threads.
- Global route overflow of 249 (M6 117, M4 101).
- Setup: -110.1 ps (TNS -4.2 ns) after the tree at placement estimates,
  -201.9 ps on global-route parasitics, -362.6 ps extracted. The worst
  extracted path is the admission loop: from the staging register through
  the room check and the charge broadcast into `at_limit`, with an OR5x1
  driving a long wire (229 ps) and weak buffers on the charge fanout. The
  timing ECO stage (`flow/eco.tcl`, repair at both corners, incremental
  route) has not repaired, since the router would take up every routing
  violation again.
- Clock-gate enables from `wr_valid` (`u_write_port.u_head_gate`) missed by
  94.5 ps in run 18 and are not yet addressed.
- Core clock insertion delay (472.9 ps against 350) and skew (136.1 ps
  against 80) on extracted parasitics at SS (405.4 and 83.0 ps at placement
  estimates). SLVT gates and buffers lowered the mean arrival by 22 ps but
  not the spread of the tree builder's leaves. The scheduled offsets meet
  their intent within 20 ps.
- The cell count is about 54% over the planned 48,000 at the smallest class
  count, because the accounting costs three times its estimate (runs/r01).
- Three mutants survive. Two change reset values that the specification
  leaves free (the bus-order start, and `rdN_output` while `rdN_valid` is
  low). The third freezes one bank's round-robin pointer. The specification
  asks for round robin, but the interface specification gives no fairness
  bound at the ports, so no port-level test can catch it until it does.
- Review rows D3 to D6 change the plan and have not had an independent
  review.
- RTL freeze is not declared, and the outline has not joined the limits as
  a goal.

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
| `make ci` | the test command (run by `.ci/run`): lock, design, bench, coverage and mutants on the RTL, and beside them the flow through global placement with the floorplan check and `signoff run --early` |
| `make model` | cycle model, Murphi models and trace checks |
| `make synth floorplan pdn scan global place` | the flow through placement, one database per stage in `build/mcb/` |
| `make cts cts_groups scan_order cts_repair cts_hold` | clock trees; macro clock pins, balance and group branches; scan chains reordered by clock arrival; setup repair at SS; hold repair at SS and FF |
| `make route droute eco gds` | global route; fill and detailed route; timing ECO on the extracted routed database (`ECO=0` takes the routed database as final, after extraction and timing reports); GDS |
| `make views` | hand-off views: Liberty and SPEF for SS and FF (one session a corner), LEF abstract, netlist and SDC, in `build/mcb/views/handoff` |
| `make checks clock_report` | the project's own checks on the routed database: scan shift, four-state reset, cell mix, clock report |
| `make signoff` | every result from the checkout to GDS, `signoff run signoff/mcb.toml`, the project's own checks and the hand-off views |
| `make picture picture-routed` | `doc/layout_placed.png` from the placed database, `doc/layout_routed.png` from the routed one |

`build/` may be a link to a cache folder. A stage is redone when the content
of its inputs changes.

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, registers and the outcome where requests meet.
- `doc/design_review.rst`: review findings and what covers each.
- `doc/models.rst`: the reference, cycle and Murphi models and their figures.
- `doc/checks.rst`: the project's own checks and how each was seen to fail.
- `runs/`: the run table and a record of each run that decided something.
