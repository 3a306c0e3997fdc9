.. ============================================================================
.. checks.rst : scan, reset and cell-mix checks on a database
.. ============================================================================

##################################
Moccasin-MCB Implementation Checks
##################################

========
1 Design
========

Three checks cover the parts of sign-off that the ``signoff`` command does not
measure: the scan shift through every chain, the state of the control outputs
after reset in a four-state simulation, and the hold-buffer and SLVT shares of
the standard cells. Each reads a database, by default the routed
``build/mcb/final/mcb_final.odb``, and writes only under ``build/checks``.
Each prints one line per item, ends with a PASS or FAIL line and exits
non-zero on failure. A missing database, a netlist that is not written, a
compile error, a crash or a timeout of one hour is a failure.

The checks and their files are listed below.

=====================  ====================================  ==================================
Check                  Files                                 Limit
=====================  ====================================  ==================================
Scan shift             ``scripts/scan_shift/run.sh``,        every chain traced, every bit at
                       ``netlist.tcl``,                      ``scan_out`` after exactly the
                       ``trace_chains.py``,                  chain length with its polarity
                       ``scan_shift_tb.sv``
Reset                  ``scripts/xprop_sim.sh``,             no control output X or Z after
                       ``scripts/xprop_sim_tb.sv``           reset
Cell mix               ``scripts/check_cells.tcl``           hold buffers under 10 % of
                                                             standard-cell area, SLVT at most
                                                             35 % of standard cells
=====================  ====================================  ==================================

====================
2 Simulation Netlist
====================

Both simulations run the netlist that OpenROAD writes from the database, with
well taps, fill and decaps removed. The standard cells are simulated with the
kit's RVT models, which are used under the LVT and SLVT names as well because
the three flavours share their functions. The SRAM macros use the kit's
``fakeram7_256x256`` model and the project's own ``fakeregfile_128x64``
model.

The specify blocks of the kit models are dropped, because Icarus rejects some
of their paths, and the pins that their timing checks would delay are used
directly. Flop and latch outputs are given 10 ps. A clock edge crosses the
buffers of the clock tree in zero time, and without that delay a flop could
take the new output of a flop whose clock passes fewer buffers.

============
3 Scan Shift
============

3.1 Chain trace
===============

``trace_chains.py`` follows each chain in the netlist from ``scan_in[n]``
through the scan input and ``QN`` of each scan flop, and through any buffer or
inverter on the way, to ``scan_out[n]``. It counts the flops and the
inverting stages (every ``QN`` and every inverter) and traces the clock pin of
each flop back to its clock port. A chain fails when it ends at a net that
reaches no scan input, forks, reaches another chain's ``scan_out``, meets a
flop twice or mixes clocks. The trace also fails when any scan flop is left
outside every chain. It does not read ``flow/scan.tcl`` or its chain list.

3.2 Shift simulation
====================

The testbench holds ``test_mode`` and ``scan_en`` high and the resets
released, and runs the three clock pins on one 10 ns clock. Each chain is fed
a pseudo-random sequence of its length plus 256 bits, driven at falling edges.
Before each rising edge from the chain length on, ``scan_out[n]`` must equal
the bit driven that many cycles earlier, inverted when the number of
inverting stages is odd. A chain that the trace could not follow fails in the
simulation as well.

=============================
4 Four-State Reset Simulation
=============================

``xprop_sim.sh`` runs the same netlist in Icarus with ``test_mode`` and
``scan_en`` low and every input at a known value. The clocks run at their
functional periods (941 ps, 1,280 ps and 10 ns). Each reset is asserted from
time zero for eight cycles of its own clock and released at a falling edge.
Ten register cycles after the last release, ``wr_ready``, ``rd0_valid`` to
``rd3_valid``, ``pr_valid`` and ``reg_ack`` are sampled at 400 falling edges
of ``clk_core``, and none of them may be X or Z. The read data, owner and
``scan_out`` pins are not control outputs and are not checked.

==========
5 Cell Mix
==========

``check_cells.tcl`` counts the standard cells of the database, leaving out
macros, well taps, fill and decaps. Hold buffers are the instances named
``hold<N>``, which is how ``repair_timing -hold`` names every buffer that it
inserts in this OpenROAD (26Q2). Their area must be under 10 % of the
standard-cell area. SLVT cells are the masters ending in ``_SL``, and their
count must be at most 35 % of the standard cells. Their area share is
reported as well. ``HOLD_LIMIT`` and ``SLVT_LIMIT`` (in percent) replace the
limits.

=========
6 Running
=========

Each check takes the database as its argument, or ``DB`` for
``check_cells.tcl``. ``NETLIST`` replaces the netlist written from the
database, so that a modified copy can be simulated with the same models.

.. code-block:: sh

   scripts/scan_shift/run.sh build/mcb/final/mcb_final.odb
   scripts/xprop_sim.sh build/mcb/final/mcb_final.odb
   DB=build/mcb/final/mcb_final.odb openroad -no_init -exit -threads 4 scripts/check_cells.tcl

=========
7 Results
=========

The results below come from the scan and global placement databases built
from commit 7ee4b18 with uncommitted flow changes, before clock tree
synthesis. No routed database existed yet.

=============  ====================  ===========================================  ========
Check          Database              Result                                       Run time
=============  ====================  ===========================================  ========
Scan shift     scan, global          18 chains, 10,194 flops, chains 0 to 15 of   4 to 5 min
                                     627 or 628 flops, chain 16 of 64, chain 17
                                     of 84, every bit as expected
Reset          scan, global          no control output unknown                    1 min
Cell mix       scan                  69,968 cells, no hold buffers, SLVT 19.30 %  3 s
                                     of cells (14.59 % of area)
Cell mix       global                80,290 cells, no hold buffers, SLVT 11.76 %  3 s
                                     of cells (10.40 % of area)
=============  ====================  ===========================================  ========

The repaired clock-tree database of the current RTL (run 10 of the run
table, RTL of 593922f) gave the results below. On it the chain trace first
took the tree builder's inner net ``clk_core_regs`` for a clock of its own
and failed every ``clk_core`` chain. The trace now ends only at an input
port, and passes.

=============  ===========================================================
Check          Result on the repaired clock-tree database of run 10
=============  ===========================================================
Scan shift     18 chains, 10,248 flops, chains 0 to 15 of 631 or 632
               flops, chain 16 of 64, chain 17 of 85, every bit as expected
Reset          no control output unknown in 400 core cycles
Cell mix       107,677 cells, 24,115 hold buffers of 1,758.06 um2, 13.55 %
               of 12,970 um2 (FAIL, limit 10 %), SLVT 11.03 % of cells
=============  ===========================================================

The final database of run 45 (runs/r23), which passes sign-off with the
pair step, gave the results below in ``make signoff``. On run 37, the
release run of 1.0 (runs/r19), the same checks passed with 10,329 flops in
chains of 636 or 637, hold buffers 6.08 % of area and SLVT 11.00 % of
cells.

=============  ===========================================================
Check          Result on the final database of run 45
=============  ===========================================================
Scan shift     18 chains, 10,406 flops, none outside a chain, chains 0 to
               14 of 641 flops, chain 15 of 642, chain 16 of 64, chain 17
               of 85, every bit as expected
Reset          no control output unknown in 400 core cycles
Cell mix       hold buffers 773.10 um2, 6.24 % of area (limit 10 %), SLVT
               15.91 % of cells (limit 35 %)
Scan order     pass
Scan mux       36 SDFH cells, 90 ICG cells, no failure
=============  ===========================================================

==============
8 Failure Runs
==============

Each check was run once on a bad input made from the scan database. The
netlist copies are written by ``tests/cases/netlist_fault.py`` and the
database by ``tests/cases/hold_buffers.tcl``, into ``build/checks``. The runs
are listed below.

============================================  ============  ===============================================
Bad input                                     Check         Result
============================================  ============  ===============================================
Scan input of flop 301 of chain 3 opened      scan shift    trace ends after 300 flops, 328 flops outside
                                                            every chain, chain 3 not simulated, FAIL
Scan inputs of flops 100 and 200 of chain 5   scan shift    chain 5 traced with 528 flops and shifts
swapped                                                     correctly, 100 flops left in a loop outside
                                                            every chain, FAIL
Scan enable of flop 400 of chain 7 opened     scan shift    trace passes, chain 7 gives X at ``scan_out``
                                                            for all 256 bits, FAIL
Chain 4 expected one flop longer and chain 9  scan shift    123 of 256 bits wrong on chain 4, 257 of 257
with the wrong polarity (edited lengths)                    on chain 9, FAIL
Data input of the first stage of the core     reset         ``wr_ready``, ``rd0_valid`` to ``rd3_valid``
reset synchronizer opened                                   and ``pr_valid`` X in all 400 cycles, FAIL
13,006 unconnected ``hold<N>`` buffers added  cell mix      hold buffers 12.00 % of area, FAIL
``SLVT_LIMIT=15`` on the scan database        cell mix      SLVT 19.30 % of cells, FAIL
Missing database                              cell mix      FAIL, exit status 1
============================================  ============  ===============================================

These failure runs were made before any database after clock tree synthesis
or routing existed, where the clock buffers, hold buffers and fill cells
first appear, and have not been repeated on one.

===============
9 Clock Report
===============

``scripts/clock_report.tcl`` measures ``clk_core`` against the clock targets
that the ``signoff`` command does not judge: the insertion delay and skew
outside the scheduled groups, and the offset that each group achieves
(Moccasin-MCB Multicast Cell Buffer: Specification, sections 6.1 and 7).
``scripts/clock_report.sh`` runs it in one OpenROAD session for each corner,
the two side by side on one thread each, prints both tables and ends with
one PASS or FAIL line.

9.1 Measurement
===============

Each session reads the kit's Liberty views of one corner (SS or FF, LVT, RVT
and SLVT), the typical views of the two macros, the database and the SPEF
that the sign-off run extracted for that corner. The functional constraints
are read after the SPEF with ``clock_tree_built`` set, so the clocks are
propagated. The arrival at a clock pin is its late rising arrival from the
``clk_core`` port, and includes the 5 % late derate of the constraints.

The groups are not listed in the script. Each group's pin queries and its
intended offset are read from the pre-tree branch of the functional
constraints, where the group is defined and given its ideal latency, so the
report follows any change made there. The nominal sinks are the
``clk_core`` register clock pins outside the groups. They include the
cell-store ``clk`` and descriptor ``rclk`` pins of the macros, which the
timer counts as register clock pins, and the cell-store write registers,
since only a group clocked apart on purpose is a scheduled group. The
nominal arrival is the mean arrival at the nominal sinks. The offset of a
group is the mean arrival at its sinks less the nominal arrival.

The figures are given below. The limits apply at SS, and at FF the same
figures are printed without a verdict.

===============  ==============================================  ==============
Figure           Taken over                                      Limit at SS
===============  ==============================================  ==============
Insertion delay  latest arrival of the nominal sinks (their      350 ps
                 mean is printed too)
Skew             latest less earliest arrival, same sinks        80 ps
Offset error     offset of a group less its intent               20 ps either way
Offset           offset of a group from the nominal arrival      150 ps either way
===============  ==============================================  ==============

A corner also fails when a group has no latency or a latency names no group,
a pin query of a group matches nothing, a pin is in two groups, the
database, constraints, a Liberty view or the SPEF is missing, the SPEF cannot
be read, a driver in the clock network has no parasitics, or a sink is not
reached by ``clk_core``. A session that ends without its verdict line, or runs past 30
minutes, fails as well.

9.2 Running
===========

The sign-off run leaves the parasitics of the routed database in
``build/signoff/mcb/parasitics`` as ``SS.spef`` and ``FF.spef``, which are
the defaults. ``--placement`` takes the flow's placement estimate instead of a
SPEF (clock wires on M5), for a database before routing. ``--intent
GROUP=PS`` replaces the intent of one group and may be repeated. The logs are
``slow.log`` and ``fast.log`` in ``build/checks/clock``.

.. code-block:: sh

   scripts/clock_report.sh --db build/mcb/final/mcb_final.odb \
       --spef-dir build/signoff/mcb/parasitics
   scripts/clock_report.sh --db build/mcb/cts/mcb_cts.odb --placement

9.3 Results
===========

The flow built from commit 7ee4b18 with uncommitted flow changes stopped in
clock tree synthesis after saving the tree alone (``mcb_cts_tree.odb``),
before the macro clock pins were put back on the tree and before the group
branches were built. The report on that database with the placement
estimate is given below, and is an estimate. The offsets of the late groups
and the unconnected macro pins fail as expected at that stage.

=====================================  ============  ============
Figure                                 SS            FF
=====================================  ============  ============
Registers outside the groups           5,796         5,796
Insertion delay, mean and latest       471, 498 ps   283, 313 ps
Skew                                   69.7 ps       64.2 ps
``sram_bank`` offset (2,408 flops)     -2.9 ps       -2.9 ps
``desc_write`` offset (178 flops)      -1.7 ps       0.1 ps
``accounting`` offset (1,664 flops)    -5.9 ps       -4.3 ps
Macro clock pins reached by the tree   0 of 12       0 of 12
Verdict                                FAIL          FAIL
=====================================  ============  ============

On the parasitics that sign-off extracted from the final database of run
37, the release run (runs/r19), the report passes:

=====================================  ============  ============
Figure                                 SS            FF
=====================================  ============  ============
Registers outside the groups           6,045         6,045
Insertion delay, mean and latest       302.6, 345.9  212.9, 235.5
                                       ps            ps
Skew                                   78.4 ps       52.4 ps
``sram_bank`` offset (2,416 flops)     -1.0 ps       -4.9 ps
``desc_write`` offset (184 flops)      +125.9 ps     +71.8 ps
``accounting`` offset (1,547 flops)    +120.5 ps     +69.6 ps
Verdict                                PASS          PASS
=====================================  ============  ============

On the parasitics that sign-off extracted from the final database of run
45 (runs/r23), the report passes as well. The two runs above counted the
macro read clocks and the cell-store write registers as a group of their
own (``sram_bank``); in run 45 they are nominal sinks. The figures are given
below.

=====================================  ============  ============
Figure                                 SS            FF
=====================================  ============  ============
Nominal sinks                          8,538         8,538
Insertion delay, mean and latest       304.4, 348.4  210.2, 248.7
                                       ps            ps
Skew                                   71.4 ps       70.9 ps
``desc_write`` offset (184 flops)      +120.7 ps     +67.0 ps
``accounting`` offset (1,547 flops)    +118.3 ps     +68.9 ps
Verdict                                PASS          PASS
=====================================  ============  ============

9.4 Failure Runs
================

The tree database aside, each failure run used the global placement
database with the placement estimate or a SPEF written from it, and a copy of
the functional constraints edited as stated. The runs are listed below.

==============================================  ===============================================
Bad input                                       Result
==============================================  ===============================================
Tree database with the 12 macro clock pins      ``... is not reached by clk_core`` for each
unconnected                                     of the 12 pins, FAIL
``at_limit*`` query of ``accounting`` misspelt  ``group accounting: ... matches nothing``, FAIL
Latency of ``accounting`` on a misspelt name    ``latency on acounting, which is not defined``,
                                                FAIL
Missing SPEF                                    ``no SPEF``, FAIL, exit status 1
SPEF cut short                                  ``SPEF ... not read: STA-1670``, FAIL
Net of one clock gate output removed from the   ``clock network drivers without parasitics``,
SPEF                                            1 driver, FAIL
``--intent bogus=3``                            ``intent override 'bogus=3' names no group``,
                                                FAIL
==============================================  ===============================================

``tests/cases/clock_branch_removed.tcl`` writes a copy of a database after
clock tree synthesis with the delay stages ahead of one group's branches
removed (``GROUP``, default ``desc_write``). It has not been run yet, because
no such database existed.

===================
10 Scan Order Check
===================

``scripts/check_scan_order.tcl`` (``make check-scan-order``) reads the
databases before and after the ``scan_order`` stage. For every input pin of
every cell that is not a buffer, except the scan input, scan enable and clock
pins, it follows the net back through buffers to its source, a cell output or
a port, and requires the same source in both databases. It fails when no pin
is compared, when a pin is missing after the stage, or when a source changed,
and it prints the first pins that differ.

It was written after the stage of commit 45befac moved a buffer that drove
functional loads as well as a chain's scan output, which left ``pr_valid``
unknown after reset in the four-state run (section 4). On a database that
this version of the stage wrote from run 10's clock tree, the check failed::

   DIFF _113049_/A: u_accounting.occupancy\[63\]\[20\]$_SDFF_PN0_/QN -> u_cell_store.bank\[2\].entry\[0\].cell_wreg_data\[86\]$_DFF_P_/QN
   compared 164657 pins, 4 differ, 0 missing
   scan order check FAIL 4 sources changed, 0 pins missing

On run 18, with the stage of commit 3063d31, it passed::

   compared 164658 pins, 0 differ, 0 missing
   scan order check PASS

It does not prove the scan paths themselves; the chain trace and the shift
simulation do that.

=================
11 Scan Mux Proof
=================

Shift mode drops the hold checks on D of the scan flip-flops and on ENA of
the clock gates (the shift-mode constraints). With SE high the scan mux takes
SI, so D reaches no shifted bit, and the gate's latch opens whatever ENA is,
so the gated clock passes every shift edge. ``scripts/check_scan_mux.py``
(``make check-scan-mux``, also in CI) proves both for every SDFH and ICG cell
in the kit's sequential Liberty views of the three flavours and the three
corners. It enumerates each SDFH cell's ``ff`` next state over D, SI and SE:
with SE high it must not depend on D, and with SE low it must follow D. It
reads each ICG cell's state table with the clock low: with SE high the latch
must open for either ENA, and with SE low it must follow ENA. It fails when a
view holds no cell of either kind, a cell has no next state or state table,
or a table row cannot be read or matched exactly once.

On the kit's views it passes::

   scan mux check: 36 SDFH cells, 90 ICG cells, 0 failures

On ``tests/cases/scan_mux_swapped.lib``, a flip-flop and a clock gate with
the select inverted, it fails::

   FAIL tests/cases/scan_mux_swapped.lib: SDFHx1_SWAPPED: SE=1, SI=0: next state depends on D
   FAIL tests/cases/scan_mux_swapped.lib: SDFHx1_SWAPPED: SE=0, SI=0: next state ignores D
   FAIL tests/cases/scan_mux_swapped.lib: SDFHx1_SWAPPED: SE=0, SI=1: next state ignores D
   FAIL tests/cases/scan_mux_swapped.lib: ICGx1_SWAPPED: SE=1, ENA=0: latch does not open
   FAIL tests/cases/scan_mux_swapped.lib: ICGx1_SWAPPED: SE=0, ENA=0: latch does not follow ENA
   scan mux check: 1 SDFH cells, 1 ICG cells, 5 failures

===============
12 Views Check
===============

``scripts/check_views.py`` (``make check-views``, run by ``make signoff``
after ``make views``) reads the hand-off views back against three
references: the top module ``mcb`` of ``rtl/mcb.sv``, the outline table of
the specification (Moccasin-MCB Multicast Cell Buffer: Specification,
section 8.1) and the sign-off configuration ``signoff/mcb.toml``. It checks
the following:

* every port bit of the RTL is a pin of the LEF abstract, of the netlist
  and of both timing models, with its direction, and no view has a signal
  pin that the RTL lacks,
* the abstract's size is the die of the outline, and its origin is 0 0,
* every signal pin lies on M5 at the south or north edge, no two share a
  position, and each edge holds its pins from west to east in the pin
  file's order, with ``clk_core`` within one read bus pitch (0.192 µm) of
  the middle of the south edge,
* ``VDD`` and ``VSS`` are supply pins on M9 alone, and every feed point of
  the sign-off configuration's ``[power]`` table lies on a pin of its net,
* M1 to M8 are obstructed over the whole die and M9 is not,
* each timing model has ``VDD`` and ``VSS`` as supply pins, setup and hold
  arcs from the port's clock at every budgeted input, and a clock-to-output
  arc at every budgeted output. The reserved header bits that the sign-off
  configuration allows to be unread need none,
* the latest clock-to-output of the fast model is below that of the slow
  one, which is not so for a fast model written with both corners loaded.

The expected pin order is rebuilt from the RTL's port widths and the rules
of the specification, section 8.3, and is not read from ``flow/pins.tcl``,
so the pin file is held to those rules. The clock of each budgeted port
follows the Interface Specification, section 1, and a port that has neither
a budget clock nor a place in the script's list of unbudgeted ports fails.

A missing or unreadable file, an RTL header line, LEF line or Liberty text
that the reader does not know, and a Liberty file that ends inside a group
are failures. The check prints one line per problem and ends with one PASS
or FAIL line.

In CI, ``make check-views-placed`` (part of ``ci-flow``) writes the
abstract and netlist of the global placement database with
``flow/abstract.tcl``, whose pins are the floorplan's, checks them, and then
runs ``make check-views-faults`` on that abstract.

12.1 Trial
==========

No final database of the present flow existed when the check was written.
The views were therefore made from a copy of a global placement database of
the present flow, with the RTL of d637cfd, set in place of the final
database. The abstract, the netlist and both constraints came from
``make`` with ``flow/abstract.tcl`` and ``flow/views.tcl`` as committed.
The two timing
models and the SPEF came from a copy of ``flow/views.tcl`` whose only change
writes the placement estimate as SPEF (``estimate_parasitics -placement
-spef_file``) in place of the extraction, because an unrouted database has
nothing to extract. The timing models of this trial have no clock tree and
no routed wires, so their figures mean nothing and serve only the check.
The check passed::

   RTL rtl/mcb.sv: 40 ports, 1538 bits
   LEF build/mcb/views/handoff/mcb.lef: 1540 pins, 1353 south, 185 north, size 308.448 x 142.56, 28 feed points
   netlist build/mcb/views/handoff/mcb.v: 40 ports
   Liberty build/mcb/views/handoff/mcb_slow.lib: 1538 pins, 1863 budget arcs, ...
   Liberty build/mcb/views/handoff/mcb_fast.lib: 1538 pins, 1863 budget arcs, ...
   views check PASS (LEF, netlist, Liberty at both corners)

Both constraints written by the trial were read back into a fresh OpenROAD
session on the same database with the SS views of the kit, without an
error. The committed corner session, run by ``make`` on the same database,
found nothing to extract and stopped, so no timing model without
parasitics is written::

   [WARNING RCX-0107] Nothing is extracted out of 85222 nets!
   Error: views.tcl, 45 cannot read file .../build/mcb/views/handoff/mcb_fast.spef.

The extraction of the corner sessions, and the views of a routed database,
have not yet been run.

12.2 Failure runs
=================

``tests/cases/lef_fault.py`` writes a copy of an abstract with the shapes of
two pins swapped or with one pin dropped. ``make check-views-faults`` makes
two such copies and passes only if the check fails on each and names the
fault. On the abstract of the trial it printed::

   FAIL LEF: south edge position 386 from the west holds rd1_data[17], the pin file places rd0_data[17] there
   FAIL LEF: south edge position 387 from the west holds rd0_data[17], the pin file places rd1_data[17] there
   views check FAIL 2 problems (LEF, netlist)
   FAIL LEF: port pr_xoff[1] of the RTL has no pin
   FAIL LEF: 1352 pins on the south edge, the pin file places 1353
   views check FAIL 2 problems (LEF, netlist)
   views check failed on both bad abstracts

The other bad inputs below were run by hand on the trial views. Each run
ended with a FAIL line and exit status 1.

==========================================  ==========================================================
Bad input                                   Result
==========================================  ==========================================================
Slow model given as the fast one            ``latest clock-to-output 9582.72754 at the fast corner is
                                            not below 9582.72754 at the slow corner``
Missing abstract                            ``cannot read build/checks/views/missing.lef``
``ANTENNAGATEAREA`` added to one pin        ``unparsed line 15 of build/checks/views/antenna.lef``
Fast model cut at 800,000 bytes             ``cut.lib not read: it ends inside a group``
M7 obstruction removed                      ``M7 is not obstructed over the whole block``
==========================================  ==========================================================

=============================
13 Testbench Runs and Mutants
=============================

The self-checking testbench ``tb/mcb_tb.sv`` has twelve runs, each chosen by
``+test=NAME``, where NAME may be a comma-separated list of tests run in turn
in one simulation. The run list is the ``bench`` entry of ``design.json``, from
which the ``signoff`` command's bench, gate-level, coverage and mutant checks
start every run. In every run the bench checks each copy against its cell
(data, priority, order within one output and priority, exactly once), at most
one copy per output in a cycle, quiet read buses and pause requests in reset,
``rdN_output`` at 0 while ``rdN_valid`` is low, the pause stop and the
register handshake, and at quiet points the statistics, occupancy and held
counters. The runs are listed below.

==============  ==========================================================  ==========================
Run             Content                                                     Figure
==============  ==========================================================  ==========================
``workload``    uniform multicast offered in every cycle, three outputs     ``cells_per_kcycle``,
                per cell                                                    ``copies_per_kcycle``
``latency``     64 lone cells of fanout 1 to 8                              ``first_copy_cycles``
``pause``       96 pause changes at varied phases, a long pause that fills  ``pause_stop_cycles``,
                a class share, a pause of an unaddressed output, release    ``catch_up_*``
                at a descriptor-only grant, then ``pair_step_rate``
                (section 13.6)
``reset_core``  core resets in mid-traffic with an owner in XOFF, register
                values and restating beats after them
``reset_pfc``   PFC resets with ``clk_pfc`` running and stopped
``reset_reg``   register resets with a read and a write pending
``conflicts``   bus order rotation, a list tail passing a waiting write,
                count bypass spacing, release and reuse at one edge,
                single priority, word halves apart, toggling pauses, a
                retried cell behind a stream in the bank before its own,
                then ``pair_step`` (section 13.6)
``fairness``    32 releases of three or four readers onto one bank          ``fairness_spread_cycles``
``lossless``    thresholds, XON of every owner, back-to-back admission,
                held limits, buffer full, refill around a held list
``registers``   reset values, unused addresses, fields, occupancy map,
                statistics and their write races, a counter read 5,000
                core cycles after its write, wrap, class remap, occupancy
                and held count read in turn while both rise in every cycle
``test_mode``   resets passed straight through with ``test_mode`` high
``limits``      every occupancy counter taken to its limit
==============  ==========================================================  ==========================

13.1 Fairness run
=================

The run checks the fairness bound of the Moccasin-MCB Interface
Specification, section 3.1. It has four rounds, the first after the power-on
reset and each later one after a core reset. In each round lists 0 to 7 are
used in turn, so every bank is met twice per round, with k = 3 waiting
readers in rounds 0 and 2 and k = 4 in rounds 1 and 3. The waiting readers
of a trial are outputs r - 1 to r + k - 2 (modulo 8) on cells 0 to k - 1,
where r = 2 x round + p / 4 for list p. Over the four rounds, each bank
therefore has one trial for every pointer value r in which the reader on cell
0 sits just below r, behind the readers r and r + 1 that come back to the
bank for the later cells. A trial fails when the last of the k copies comes
more than 2(k - 1) cycles after the first, or is loaded later than edge
2k + 7 after the pin change. The cases k = 1 and 2 are not run.

13.2 Results
============

The run ``signoff run signoff/mcb.toml --only lock,design,bench,coverage,mutants``
(with ``-j 2``) at commit 970ffd7 gave the lines below::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 13 s
   PASS  bench        17 of 17 items passed, 263 s
   PASS  coverage     3 of 3 items passed, 273 s
   PASS  mutants      2 of 2 items passed, 860 s
           note: survivor 21 (all): rtl/mcb_read_crossbar.sv:171: bit 0 of a constant inverted in 'if (!rst_n) begin', in the logic of u_crossbar.order_start (Yosys's $mux, pin A, bit 0 of 2)
   figures: bench_cells_per_kcycle=994 bench_copies_per_kcycle=2902 ... bench_first_copy_cycles=9 bench_pause_stop_cycles=5 bench_fairness_spread_cycles=6
   SIGNOFF PARTIAL mcb (not signed off): 5 passed; not run: gatesim, ...

Its mutant items read ``96.667 % (at least 85), 29 of 30 caught`` and
``100 % (at least 70), 20 of 20 caught``. The twelve runs took 12.2 s of
simulation together. The results before and after the fairness run and the
idle-tag check are given below. The earlier figures are those of the
sign-off run at d06d0be. The same command at a2a65a2 repeated them, with
its lock check failing on the limits file that the next commit recopied.

==============================  ====================  ========================
Figure                          Eleven runs           Twelve runs (970ffd7)
==============================  ====================  ========================
Mutants caught, all             29 of 30 (96.7 %)     29 of 30 (96.7 %)
Mutants caught, control         18 of 20 (90 %)       20 of 20 (100 %)
Surviving mutants               21, 90, 111           21
Cells, copies per 1,000 cycles  994, 2,902            994, 2,902
First copy, pause stop          9, 5 cycles           9, 5 cycles
Fairness spread                 not run               6 cycles (k = 4, bound 6)
Lines, branches covered         100 %, 100 %          100 %, 100 %
==============================  ====================  ========================

The three mutants that survived the eleven runs are listed below with their
outcome now.

======  ===========================================  ===========================================
Mutant  Change                                       Outcome
======  ===========================================  ===========================================
90      the reset inverted in the update condition   caught by ``fairness``: ``list 3, 3 readers
        of the bank 3 pointer, which therefore       from output 7: last copy 10 cycles after the
        stays at reader 0                            first, bound 4``
111     ``rd0_output`` not reset, so it keeps the    caught by ``test_mode``: ``rd0_output 4
        output of its last copy through a core       while rd0_valid is low``
        reset
21      the bus order starts at bank 1 after a core  survives, and no test is written for it. The
        reset instead of bank 0                      start is left free (Moccasin-MCB
                                                     Specification, section 4.3), because the
                                                     order of copies across outputs is free at
                                                     the ports (Moccasin-MCB Interface
                                                     Specification, section 9). Fixing it would
                                                     pin a phase of internal scheduling that no
                                                     user of the read buses depends on.
======  ===========================================  ===========================================

13.3 Failure runs
=================

Each new check was run on a copy of the RTL with one change applied by hand,
outside the repository, with the runs built by Verilator as the bench check
builds them. The runs are listed below.

==============================================  ==========================  ============================================
Copy of the RTL                                 Runs                        Result
==============================================  ==========================  ============================================
Bank 3 pointer never moves (mutant 90)          all twelve                  ``fairness`` fails with 14 errors, the other
                                                                            eleven pass
Pointer of bank 0, 1 or 2 held at reader 0,     ``fairness``                14 to 16 errors each, FAIL
bank 3 at reader 5, bank 1 at reader 3, one
at a time
``rd0_output`` not reset (mutant 111)           all twelve                  ``reset_core`` (6 errors) and ``test_mode``
                                                                            (7 errors) fail, for example ``rd0_output 5
                                                                            while rd0_valid is low``, the other ten pass
==============================================  ==========================  ============================================

The RTL shows ``rdN_priority`` at the list of a bank whose copies did not fit
while ``rdN_valid`` is low (595 bus cycles in ``conflicts``, counted by a
print added to a copy of the bench), so the interface specification gives it
no value then and the bench does not check it. The fairness run and the idle-tag check have not been run on the
synthesized or final netlist, because no netlist was built for this change.
The bound of section 3.1 with one synchronizer resolving late is not
simulated, since the simulation has no metastability.

13.4 Closure RTL
================

The same command (``-j 2``) at commit 9de32d9, on the RTL of design review
rows D7 to D10, gave the lines below::

   PASS  bench        17 of 17 items passed, 273 s
   PASS  coverage     3 of 3 items passed, 284 s
   PASS  mutants      2 of 2 items passed, 868 s
           note: survivor 23 (all): rtl/mcb_read_crossbar.sv:175: bit 0 of a constant inverted in 'if (!rst_n) begin', in the logic of u_crossbar.order_start (Yosys's $mux, pin A, bit 0 of 2)
           note: survivor 109 (control): rtl/mcb_read_crossbar.sv:174: u_crossbar.order_phase[0] stuck at 1 (Yosys's $dff, pin Q, bit 0 of 2)
   figures: bench_cells_per_kcycle=994 bench_copies_per_kcycle=2902 ... bench_first_copy_cycles=9 bench_pause_stop_cycles=5 bench_fairness_spread_cycles=6

Its mutant items read ``29 of 30 caught`` and ``19 of 20 caught``, and
lines and branches stay at 100 %. Survivor 23 is mutant 21 above, moved by
the new lines of the crossbar. Survivor 109 is new with row D10. It holds
bit 0 of the bus-order phase counter at 1, so the start takes its extra step
every other cycle, six steps in four cycles, and a cell that retries every
four cycles sees only two start banks. On a copy of the RTL with that change
made by hand, ``bus_starvation`` still passes with a worst wait of 12
cycles (3 missed resolves, the bound), against 4 cycles on the RTL, because
its stream changes bank from cell to cell. The mutant stays a survivor until
a run holds a retried cell behind a stream that keeps one bank ahead of it.

13.5 Bus-Order and Readback Checks
==================================

Two checks were added for the weaknesses left by the closure RTL. At the end
of the ``conflicts`` run, cell X for outputs 4 to 7 waits in bank 1 behind a
stream of 16 cells for outputs 0 to 3 whose pairs all lie in bank 0, the bank
before it in the order. One pause change releases both groups, in another
phase modulo four in each trial, until the shared resolve has fallen in all
four phases (at most 12 trials). X goes first only when the order starts at
bank 1, so it gets its copies within four resolves, as the Moccasin-MCB
Specification, section 4.3, states, only if the start reaches bank 1 within
four tries. The run fails when a copy of X or of the stream misses more than
three resolves. ``bus_starvation`` runs the same trials with its stream in
banks 2, 3 and 0, and still gives ``FIGURE bus_wait_cycles 4``.

In the ``registers`` run, 560 cells of owner 45 on priority 6 (class 0), each
for every output, are taken in consecutive cycles while every output is
paused on that priority and ``LIMIT_0`` is raised to 1,000. Each charge then
reaches ``HELD_0`` and ``OCC_45_0`` at the same edge (Moccasin-MCB
Specification, section 3.1), and nothing is credited or released. The two
registers are read in turn, four times. A read returns the count of its
access cycle (Moccasin-MCB Interface Specification, section 6), which lies a
fixed number of core edges after the ``clk_reg`` edge that samples the
request, so every read must give the same count less the number of core
edges before that sampling edge. A read whose sampling edge lies within
50 ps of a core edge is not judged and is taken again (2 of 6 on the RTL).
The run fails when a cell is not taken in every core cycle within 12 edges
of a judged read.

Each check was run on a copy of the RTL changed by hand outside the
repository, with the bench built by Verilator as ``make review-runs`` builds
it. The results are given below.

==============================================  ====================  ==============================================
Copy of the RTL                                 Runs                  Result
==============================================  ====================  ==============================================
``u_crossbar.order_phase[0]`` held at 1         the twelve and        ``conflicts`` fails with 20 errors, for
(mutant 109)                                    ``bus_starvation``    example ``trial 0: output 4 waited 64 cycles,
                                                                      16 resolves missed (at most 3)``, in 5 of its
                                                                      7 trials. The others pass, and
                                                                      ``bus_starvation`` gives 12 cycles
Enable of ``occupancy_value`` inverted          the twelve            ``registers`` fails with 2 errors, for example
                                                                      ``OCC_45_0 counts 196 charges at a request
                                                                      sampled after core edge 34825, where HELD_0
                                                                      gives 197``. The others pass
Bus order starting at bank 1 after a core       ``conflicts``,        all pass, as expected for a value that the
reset (mutant 23)                               ``fairness``,         specification leaves free
                                                ``bus_starvation``
==============================================  ====================  ==============================================

On the RTL all twelve runs pass. In ``conflicts`` X missed at most 3
resolves (12 cycles) and the stream at most 1, over 6 trials.

The start of the bus order after a core reset stays free, and mutant 23
stays a listed survivor. A start one bank later gives exactly the order that
the rotation reaches four cycles later, because any four consecutive cycles
hold five steps. At the ports the mutant therefore looks like a crossbar
that leaves reset four cycles earlier, and a test could tell the two apart
only if the specification tied the rotation to a numbered core edge after
``rst_core_n`` rises. The bus that carries a copy and the order of copies
across outputs are free (Moccasin-MCB Interface Specification, sections 3
and 9), the egress crossbar takes every copy from any bus, and the bound of
section 4.3 holds for any start, so no user of the read buses depends on the
value.

The command ``signoff run signoff/mcb.toml --only design,bench,coverage``
(with ``-j 4``) on this bench gave the lines below::

   PASS  design       14 of 14 items passed, 14 s
   PASS  bench        17 of 17 items passed, 60 s
   PASS  coverage     3 of 3 items passed, 65 s
   figures: bench_cells_per_kcycle=994 bench_copies_per_kcycle=2902 ... bench_first_copy_cycles=9 bench_pause_stop_cycles=5 bench_fairness_spread_cycles=6

The twelve runs took 7.0 s of simulation together, and lines and branches
stay at 100 %. The mutants check (``--only mutants``, ``-j 4``) gave the
lines below, with ``29 of 30 caught`` and ``20 of 20 caught``. Mutant 109 is
now caught by ``conflicts``::

   PASS  mutants      2 of 2 items passed, 239 s
           note: survivor 23 (all): rtl/mcb_read_crossbar.sv:175: bit 0 of a constant inverted in 'if (!rst_n) begin', in the logic of u_crossbar.order_start (Yosys's $mux, pin A, bit 0 of 2)

The inverted enable on ``occupancy_value`` is not among the mutants drawn,
so only the copy above shows that the new check catches it. The new checks
have not been run on the synthesized or final netlist, and ``lock`` was not
part of these runs.

=====================================
14 Bench Runs of the Review Faults
=====================================

The testbench ``tb/mcb_tb.sv`` runs once for each ``+test=NAME``. Every run
checks each copy against a scoreboard of the cells taken, in transfer order
per output and priority, and ends with the statistics, held counts and
occupancies read back over the register port. A run passes when its last
line is ``BENCH PASS``.

The runs listed in ``design.json`` make up the bench check of ``signoff``,
which also counts them for coverage and mutants. A run that fails there
stops the coverage and mutants checks from running at all, so the runs of
open design review faults that the frozen RTL fails are kept out of it and
run by ``tb/review_runs.sh`` (``make review-runs``, part of ``make
signoff``). The script builds the bench with Verilator, runs each one,
prints its ``FIGURE`` and ``ERROR`` lines, and fails when any run does not
end with ``BENCH PASS``. Each of its failing runs stands in
``signoff/pending`` under ``review_runs/NAME``.

The runs and their results on the frozen RTL are given below. The bench
check results come from ``signoff run signoff/mcb.toml --only
lock,design,bench``, and the others from ``make review-runs``, both at the
commit that added the last four runs.

==================================  ===============================================  ==================================
Run                                 Checks                                           Result
==================================  ===============================================  ==================================
``workload``                        uniform multicast offered in every cycle, cells  pass, 994 and 2,902
                                    and copies per 1,000 cycles
``latency``                         first-copy latency without contention            pass, 9 cycles
``pause``                           pause stop, a long pause of one output, release  pass, 5 cycles
                                    at a descriptor-only grant
``reset_core``                      core reset in mid-traffic and the first cell     pass
                                    after it
``reset_pfc``                       PFC reset with ``clk_pfc`` running and stopped   pass
``reset_reg``                       register reset during accesses                   pass
``conflicts``                       bus order, waiting writes, count bypass, pair    pass
                                    reuse
``lossless``                        XOFF, XON, limits and held limits per class      pass
``registers``                       register map, statistics, counter writes, and a  pass
                                    counter read a fixed number of cycles after its
                                    write
``test_mode``                       resets passed straight through in test mode      pass
``limits``                          every occupancy counter at its limit             pass
``reset_pfc_paused``                32 PFC resets around the resolve of a cell for   pass
                                    outputs 1 and 2 while output 2 is paused at the
                                    pin, in every quarter of the ``clk_core`` and
                                    every eighth of the ``clk_pfc`` period, with no
                                    copy for output 2
``workload_one_priority``           the ``workload`` traffic on one priority, then   fails, 250 and 750, then 499 and
                                    on two, against 950 cells and 2,850 copies per   1,500
                                    1,000 cycles
``pause_recovery``                  uniform multicast with the ingress obeying       fails, 915 and 2,742, and
                                    XOFF, output 0 paused on every priority for      passes with 989 and 2,935 on
                                    20,000 cycles, then cells and copies per 1,000   the RTL of row D13
                                    cycles over the last 10,000 of 20,000 more
``bus_starvation``                  a cell for outputs 4 to 7 in bank 1 against a    fails, 150 resolves (600 cycles)
                                    stream for outputs 0 to 3 in banks 2, 3 and 0,   missed in one trial, 4 in another
                                    both released in one cycle in each phase
                                    modulo four, at most 3 missed resolves per copy
``reset_core_reg_access``           ``rst_core_n`` falling at every core edge from   pass, 324 accesses (RTL of rows
                                    8 before ``reg_req`` rises to 4 after            D7 to D10)
                                    ``reg_ack`` falls, around a read and a write,
                                    with a host that lowers ``reg_req`` at once and
                                    one that holds it three ``clk_reg`` cycles
                                    longer
``reset_core_reg_changing_fields``  the sweep of ``reset_core_reg_access`` with      pass, 486 accesses (RTL of row
                                    a host that drives a write of 0 as it lowers     D11)
                                    ``reg_req``, around writes of ``LIMIT_0``
                                    and ``XOFF_1`` and a read of ``LIMIT_0``,
                                    every configuration register read back after
                                    each access
==================================  ===============================================  ==================================

On the RTL of design review rows D7 to D10, which changes the bus-order
start for row V1 and the PFC reset of the pause levels for row V5, every
run of the bench check passes with the same figures, ``reset_pfc_paused``
passes, and ``bus_starvation`` passes with at most 1 missed resolve in its
five trials (``FIGURE bus_wait_cycles 4``), from ``make review-runs`` at the
merge of those rows. ``workload_one_priority`` and ``pause_recovery`` still
fail with the figures above.

On the RTL of row D11, which adds the load enable of the readback registers,
the bench, coverage and mutants checks pass with the same figures (29 of 30
and 19 of 20 mutants caught, 100% of lines and branches), and
``make review-runs`` gives the same results and figures as on rows D7 to D10.

The last six runs come from design review rows V5, V2, V3, V1, V6 and V7,
and ``make review-runs`` runs all six, because the bench check already holds
its limit of 12 runs with ``fairness`` (section 13). These are not weakened, because
they measure faults of the frozen design. ``reset_pfc_paused`` cannot make
a synchronizer stage resolve late, because the synchronizer is part of the
design, so it sweeps the phase of the reset only.

``reset_core_reg_access`` checks sections 6 to 8 of the Moccasin-MCB
Interface Specification for every access: one ``reg_ack`` per ``reg_req``,
``reg_ack`` held until ``reg_req`` falls, ``reg_rdata`` stable and correct
while ``reg_ack`` is high, the value read or written against the reset, and
an idle port that serves the next access. A request that rises in the core
cycle of the reset fall or later must be performed after the reset, and an
access acknowledged before the fall must not be performed again. For the
offsets between, either outcome is accepted. The run counts each rule
itself and reports it once with its count and range of offsets, so the
general register port monitor of the testbench stands aside while it runs.
It was added, and the whole list above rerun, at the commit that added it.
Every run then gave the result and figures of the table. The 12 runs of the
bench check were run from the testbench built by ``tb/review_runs.sh`` and
passed with the same figures, but ``signoff`` itself was not run.

The run passes, so it was also run on a copy of ``mcb_reg_port`` changed by
hand to the failing case of row V6 and not kept. There the core reset
clears the response register and the done level, ``reg_rdata`` is the
response register and ``reg_ack`` follows the synchronized done level. The
run then fails, as shown below, while ``reset_core`` passes.

.. code-block:: text

   FIGURE accesses 366
   FIGURE failed_accesses 147
   ERROR cycle 88461: reset_core_reg_access: 37 of 366 accesses, resets at edges 17 to 44: 2 reg_ack pulses for one reg_req (write of XOFF_1, host hold 3, reset at edge 17 of the request)
   ERROR cycle 88461: reset_core_reg_access: 86 of 366 accesses, resets at edges 28 to 86: reg_rdata 00000000 under reg_ack, expected 4d434201 (read of ID, host hold 0, reset at edge 28 of the request)

``reset_core_reg_changing_fields`` checks sections 6 to 8 of the
Moccasin-MCB Interface Specification for a host that changes ``reg_we``,
``reg_addr`` and ``reg_wdata`` in the ``clk_reg`` cycle in which it lowers
``reg_req``, as section 6 allows, and keeps them changed. The new fields are
a write of 0 to ``LIMIT_0`` around a write of 100 to ``LIMIT_0`` and around a
read of ``LIMIT_0``, and a write of 0 to ``XON_1`` around a write of
``XOFF_1``. The resets are swept and the handshake rules checked as in
``reset_core_reg_access``. After each access every configuration register
(``PRIO_CLASS`` and the four thresholds and limits of each class) is read
back through the port. The register written must hold the written value or
its reset value, following the same rules on the reset as in
``reset_core_reg_access``, and every other register its reset value. No
register may take the new fields. The run needs 383 µs of simulated time,
so ``tb/review_runs.sh`` raises the testbench watchdog to 1 ms for it alone.
It was added, and the whole list of ``make review-runs`` rerun with two
threads, at the commit that added it, on the RTL of row D11. Every run gave
the result and figures of the table. The bench check was not rerun.

This run also passes, so it was run on two copies of ``mcb_reg_port``
that were changed and not kept. On the first, whose core reads the three
fields straight from the pins, it passes in all 486 accesses, because the
request level still falls at the ``clk_reg`` edge at which ``reg_ack``
rises, before the host changes a field. The second copy also holds the
request level until ``reg_req`` falls, which is the failing case of design
review row V7. There the run fails as shown below, and
``reset_core_reg_access`` fails in 60 of its 366 accesses. The first two
errors come from ``reg_rdata``, which that copy reloads for as long as its
request level stays high, and the last two show registers that took the new
fields.

.. code-block:: text

   FIGURE accesses 549
   FIGURE failed_accesses 152
   ERROR cycle 509353: reset_core_reg_changing_fields: 11 of 549 accesses, resets at edges 33 to 70: reg_rdata 00000000 under reg_ack, expected 00000113 or 00000040 (read of LIMIT_0, host hold 0, reset at edge 33 of the request)
   ERROR cycle 509353: reset_core_reg_changing_fields: 54 of 549 accesses, resets at edges 28 to 70: reg_rdata changed from 000003ca to 00000040 under reg_ack (read of LIMIT_0, host hold 0, reset at edge 28 of the request)
   ERROR cycle 509353: reset_core_reg_changing_fields: 90 of 549 accesses, resets at edges 34 to 74: LIMIT_0 reads 00000000 after a write of 00000064 (write of LIMIT_0, host hold 0, reset at edge 34 of the request)
   ERROR cycle 509353: reset_core_reg_changing_fields: 17 of 549 accesses, resets at edges 35 to 74: register 015 reads 00000000, not its reset value 00000020 (write of XOFF_1, host hold 0, reset at edge 35 of the request)

13.6 Pair Step Runs
===================

Two tests cover the pair step and pair release of the Moccasin-MCB
Specification, sections 4.3.1 and 4.5. The bench check holds its limit of
twelve runs, so they run after ``conflicts`` and ``pause`` in the same
simulations. Each also runs alone by name. The bench knows the half of every
cell, because cell k of a list since reset lies in half k mod 2.

``pair_step`` (72 µs simulated) checks every copy with the scoreboard in the
cases below, and the store for leaks twice.

* Lagging outputs. Output 0 on list 2 (100 pairs) and outputs 3 and 6 on
  list 5 (60 pairs) are paused while every half-0 cell and one half-1 cell
  in four goes to them, and catch up after release while more cells arrive.
* Alternating halves. On two lists the half-0 and half-1 cells go to
  disjoint sets of outputs, with random pause changes.
* A head on the half-1 cell. Output b waits paused on a half-1 cell and
  output a on its half-0 cell. When a passes both with a pair step, only the
  half-0 cell may leave, so ``HELD`` must read 3 and ``STATUS`` must agree.
* A paused reader destined for the half-1 cell in the same grant, in eight
  trials, four of them with every output paused so that the grant is
  descriptor-only. ``HELD`` and ``STATUS`` show the reader stopped on the
  half-1 cell, and its copy comes after its release.
* A descriptor-only walk. A reader takes one copy, is paused again, and
  passes the rest of its list alone. ``HELD`` must read 0 and ``STATUS`` 496
  while it is still paused.
* A half-1 cell taken 1 to 6 cycles after its visible half-0 cell, for
  output 7 alone or also for a reader of the grant, with output 7 held on an
  older cell. A fill just before leaves stale bitmaps and next fields in
  the old half-1 descriptors, so a pair step before visibility follows a
  stale pointer or skips a copy. The run fails if gaps 1 to 5 are not all met.
* A pause change of one reader from 3 cycles before its half-0 cell is taken
  to 9 after, at two phases a cycle, in 192 trials. A guard requires the
  outcome to change at step 8 of 24 or later, so the sweep covers changes
  before the request, between request and resolve, and after the resolve.
* No leak. After the traffic every ``HELD`` and ``OCC`` register and the
  statistics read 0 and ``STATUS`` reads 496. The store is then filled on
  one list with every output paused on it, and exactly
  2 (start / 2 + 497) + 1 - start cells must be taken (994 or 995), with
  ``STATUS`` at 0 and ``HELD`` at that count. One leaked pair takes two cells
  off. The list is drained and the first check repeated.

``pair_step_rate`` (11 µs) pauses one output until the others have all
their copies, and then lets it read its list alone. Its read period is
measured first on cells that all go to it, where no pair step can happen
(4.00 cycles). The bench then counts the reads that the pair step rule
allows, and fails when the span from first to last copy exceeds the period
times that count plus 4 cycles. The figures of the run alone
(``tb/review_runs.sh pair_step_rate``, seed 1) are given below as span in
cycles, then reads with and without the pair step. The traffic depends on
the timing of the copies, so the two RTLs draw different cells.

==================================  ======================  ======================
Case                                RTL before D13          RTL of D13
==================================  ======================  ======================
List 3, half-0 cells to output 0    508, 78 and 127 reads   316, 79 and 126 reads
                                    (fails, bound 316)      (passes)
List 6, 3 of 8 outputs, output 5    432, 75 and 108 reads   360, 90 and 127 reads
                                    (fails, bound 304)      (passes)
==================================  ======================  ======================

On the RTL before D13 ``pair_step`` passes, since that RTL is slower but
correct. On the RTL of D13 both tests pass alone and in their chained runs.
``signoff run signoff/mcb.toml --only lock,design,bench,coverage,mutants``
(``-j 4``) on the RTL of D13 gave the lines below, with ``29 of 30 caught``
and ``20 of 20 caught``, lines and branches at 100 %, and mutant 23 still
the only survivor::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 18 s
   PASS  bench        17 of 17 items passed, 108 s
   PASS  coverage     3 of 3 items passed, 141 s
   PASS  mutants      2 of 2 items passed, 432 s
           note: survivor 23 (all): rtl/mcb_read_crossbar.sv:192: bit 0 of a constant inverted in 'if (!rst_n) begin', in the logic of u_crossbar.order_start (Yosys's $mux, pin A, bit 0 of 2)

Each check was seen to fail on a copy of the testbench with one fault
selected by a plusarg, made outside the repository and not kept, on the
RTL before D13. The copies and their outcomes are given below.

=============================================  ===============================================
Fault in the copy of the testbench             Outcome
=============================================  ===============================================
Monitor drops the half-1 copy of a paused      copies missing, then one copy that never came
output
``HELD`` expected at 2 after a pair release    ``STATUS`` 1EE against 1EF and ``HELD`` 3
behind a head                                  against 2, on both lists
One extra cell for the walking reader, as a    ``HELD_0`` and ``HELD_1`` read 1 against 0
leaked cell
A half-1 cell held behind a paused output and  ``STATUS`` 495, ``HELD`` 1, the fill takes 993
taken off the scoreboard                       cells against 995
Half-1 arrival gaps cut to 1 and 2             the gap guard fails
Pause sweep started 5 cycles late              the guard on the change of outcome fails
Expected ``HELD`` of a lagging output raised   fails on both lists
by one
``HELD`` of the paused half-1 reader expected  fails in every trial
at 0
=============================================  ===============================================

The pair step runs have not been run on the synthesized or final netlist
outside the sign-off command's gate-level check. No test shows a pair step
taken per reader rather than per grant. Copies stay correct then and only
the rate of uniform multicast falls, which the ``workload`` limit of 950
cells would show.

==================
15 Static IR Check
==================

``make check-ir`` (``scripts/check_ir.py`` with ``scripts/check_ir.tcl``)
solves the static drop of both supply nets on a placed database, fed at the
sign-off configuration's feed points. Its method and load are given in the
Moccasin-MCB Specification, section 8.4.6. It fails when either net drops
more than 3 %, when a feed point lies on no M9 strap of its net, and when
any input, report or figure is missing. On run 20's grid it read 10.26 %
and 10.49 % against sign-off's 10.07 % and 10.21 %. It was seen to fail on
the grid of run 24, on a database with its grid removed, on a missing
database, on a run record with no power figure and on a feed point moved off
its strap (record r11). On run 32's placement it passes:

::

   ir: pass VDD 1.92% 13.4 mV, worst cell u_desc_store.bank\[1\].u_sram.u_macro (88.8400, 63.1680)
   ir: pass VSS 1.81% 12.7 mV, worst cell u_desc_store.bank\[3\].u_sram.u_macro (219.6080, 62.7840)

=======================
16 Feed-Point Currents
=======================

``make feed-currents`` (``scripts/feed_currents.py``) gives the current that
each feed point of the sign-off configuration supplies, for the integration
notes (section 9.1). It reads the branch currents that sign-off's static
drop analysis writes (``build/signoff/mcb/ir/NET.current.csv``, in amperes)
and the run's power (``report.json``, figure ``power_mw``). A feed point
supplies the sum of the currents of the branches that join an M9 node
inside a 2 µm square round the point to a node outside it. The script fails
on a missing file or figure, a header other than the analysis' own, a line
that it cannot read, a feed point that supplies nothing, and when the points
of a net do not sum to the block's power over 0.7 V (the power corner, TT)
within 1 %. ``make signoff`` runs it after the clock report.

``make feed-currents-faults`` gives it a copy of the ``VDD`` current file
with line 1,000 cut short, and a copy of the configuration with the ``VDD``
point at (104.56, 35.64) moved 5 µm east, off its strap. It failed on both,
on the sign-off output of run 37 (the fault run was made after release 1.0,
with the script of the commit that added it)::

   feed currents: FAIL .../cut/VDD.current.csv, line 1000: 6 fields, not 7
   feed currents: FAIL VDD: a feed point supplies nothing
   feed currents: FAIL VDD: the points sum to 162.9 mA, not 174.0 mA
   feed currents failed on both bad inputs

On the sign-off output of run 37 it passes; the largest point supplies
16.86 mA of ``VDD`` and 18.24 mA of ``VSS``::

   VDD  14 points, sum 174.0 mA against 174.0 mA; mean 12.43 mA, largest 16.86 mA at (234.16, 106.92)
   VSS  14 points, sum 174.0 mA against 174.0 mA; mean 12.43 mA, largest 18.24 mA at (230.96, 106.92)
   feed currents: PASS
