.. ============================================================================
.. models.rst : cycle, reference and protocol models of the buffer
.. ============================================================================

##################################
Moccasin-MCB Models
##################################

==========
1 Overview
==========

The write and read scheduling of the buffer, its behaviour at the ports, and
the list, copy-count and release protocol between the cell writer and the
readers are each modeled before the RTL. The models and their files are
listed below. All of them run with ``make model`` outside CI, in about ten
minutes.

==========================  ==================================  ===============================
Model                       File                                Purpose
==========================  ==================================  ===============================
Cycle model                 ``model/cycle_model.py``            sustained rate, write-register
                                                                depth, first-copy latency
Reference model             ``model/mcb_model.py``              copies, accounting and
                                                                registers seen at the ports
Trace checker               ``model/check_trace.py``            bench trace against the
                                                                reference model
Message model               ``model/murphi/mcb_messages.m``     protocol as messages
Pipeline model              ``model/murphi/mcb_pipeline.m``     descriptor pipeline, cycle by
                                                                cycle
==========================  ==================================  ===============================

=============
2 Cycle Model
=============

The cycle model follows sections 3 and 4 of the Moccasin-MCB Specification
register by register, at L = 2. It holds the write port, admission with pair
reservation in bank rotation, the staging register, two write registers per
bank, the descriptor write one cycle after its cell or later behind a count
write-back, the visibility FIFO with its pop in the cycle of the
descriptor-done tag, the eight readers with their registered requests and
their in-flight and blocked flags, the bank arbiter with merge, round-robin
and a registered grant, the cell-store read at the resolve edge, bus
allocation in rotating bank order, the steps, the count write-back and the
in-order release. Priority 7 is served first. A copy reaches its read bus
register one cycle after the resolve. A charge reaches the counters one
cycle after admission and a credit three cycles after the resolve, and
the limit flag of a charged counter counts that charge from the edge that
takes the cell. The limit flag sees a credit one cycle after its counter
does. A release reaches the held count and the free-pair map two cycles
after the resolve. The figures in this section come from the five-stage
read pipeline of the Moccasin-MCB Specification, section 4 (commit
2327daf).

The workload is the uniform multicast of section 10 of the specification.
Each cell goes to three of the eight outputs, drawn from the 56 sets, with
its priority and owner uniform. A cell is offered in every cycle and no
output is paused. Each figure is the lowest of three seeds, measured over
10,000 cycles after 2,000 cycles of warm-up.

2.1 Sustained rate
==================

The table below gives the rates for the three room checks of section 2.2.
The staging rule is the one built in the RTL and is the default.

====================================  =========  ========  ========  ========
Run                                   Limit      Literal   Leaving   Staging
====================================  =========  ========  ========  ========
Cells per 1,000 cycles                >= 950     907.3     973.8     993.3
Copies per 1,000 cycles               >= 2,850   2,722.5   2,872.8   2,898.0
Cycles in which admission stalls      none       9.2%      2.6%      0.7%
Single priority, cells per 1,000      none       250.0     250.0     250.0
First copy, cycles after acceptance   <= 11      9         9         9
====================================  =========  ========  ========  ========

The first copy is loaded into the ``rdN_`` register at the ninth edge after
the acceptance edge, which is the figure that the bench prints.

Copies stay about 3% below three times the cells, because the readers stall
for lack of a list that is both non-empty and not in flight. A list is in
flight for four cycles (request, grant, read, resolve), and strict priority
leaves the backlog in the low priorities. The backlog then grows slowly
until the held limit puts the classes in XOFF and the ingress slows down.
With deep write registers the read side alone sends about 2,908 copies per
1,000 cycles, so this loss is within the 5% that the specification allows.
Single-priority traffic is held to one cell in four cycles by the same
in-flight window.

2.2 Write-register room check
=============================

Three room checks are modeled, selected with ``--admission``. The literal
rule, as the plan first wrote it, counts the staging entry against the write
registers of the new cell's bank and ignores the entry that the bank writes
in that cycle. A third cell for such a bank is refused, and every refusal
loses a cycle of the input. The leaving rule counts that written entry as
free, which is known at admission from the resolve register. The staging
rule is the one built: admission waits only while the staging register is
occupied and its cell cannot move on, and the staged cell waits there while
its bank's write registers are full after that cycle's write. The staging
register then acts as a third entry shared by the four banks. The model
asserts that no write register ever holds more than its depth, and that
under the other two rules a staged cell always finds room.

The table below gives the rate for each depth and rule, as cells and copies
per 1,000 cycles, with the highest fill of one bank counting the staging
entry.

=====  ==================  ==================  ==================  ====
Depth  Literal             Leaving             Staging             Fill
=====  ==================  ==================  ==================  ====
1      571.0 / 1,713.0     732.7 / 2,198.1     919.5 / 2,760.9     2
2      907.3 / 2,722.5     973.8 / 2,872.8     993.3 / 2,898.0     3
3      992.3 / 2,900.1     998.3 / 2,907.9     999.4 / 2,907.6     4
4      999.5 / 2,903.4     999.7 / 2,907.6     999.9 / 2,907.6     5
8      1,000.0 / 2,907.6   1,000.0 / 2,907.6   1,000.0 / 2,907.6   6
=====  ==================  ==================  ==================  ====

Two entries are enough with the staging rule, which gains 20 cells per
1,000 cycles over the leaving rule at no cost in flip-flops. The leaving rule
now falls just short of the copy limit. A third entry also meets the limits
with the literal rule, at about 1,100 more flip-flops. The fill column is
that of the staging rule. The bench measured 994 cells and 2,902 copies per
1,000 cycles on the RTL, against 993.3 and 2,898.0 in the model.

2.3 Long pause of one output
============================

Output 0 is paused on all eight priorities for 20,000 cycles while the
ingress obeys the pause request beats. The table below gives the rate in the
windows that follow, with the staging rule.

=====================================  =====  =======  ==========
Window                                 Cells  Copies   Held cells
=====================================  =====  =======  ==========
Paused, cycles 2,000 to 22,000         47.0   131.5    996
Full load, cycles 22,000 to 42,000     894.6  2,684.0  989
80% load, cycles 42,000 to 52,000      802.4  2,436.9  188
Full load, cycles 52,000 to 62,000     989.2  2,911.1  529
=====================================  =====  =======  ==========

While the output is paused, both classes reach their held limit of 496 and
the ingress stops. When the pause is lifted, reader 0 stands behind every
held cell, about 500 in each class. It can step at most one cell per cycle,
the same as the input, and it loses cycles to bank conflicts with the other
seven readers, whose requests no longer merge with its own. The block then
runs at about 895 cells per 1,000 cycles with the store full, for as long
as the input stays at full rate. Once the offered load falls below that
rate, reader 0 catches up, the readers merge again, and the full rate
returns. With the literal rule the last window stays at 908 cells.

2.4 Limits of the cycle model
=============================

The cycle model carries no register port, treats the pause levels as
already synchronized, and takes the ingress as reacting to a beat in the
cycle that it is sent. The XOFF state follows the counters without its
register stage. The release is decided in the resolve cycle from the
stepped heads and applied two cycles later, while the RTL decides it one
cycle after the resolve from the same heads. The pair allocator does not
skip for a cycle the bank that gave the last pair, as the RTL does. Resets
are not modeled.

2.5 Fixes for faults V2 and V3
==============================

Faults V2 and V3 of the Moccasin-MCB Design Review, section 2, were modeled
with options of the cycle model before any RTL work. The RTL is unchanged,
and none of these fixes has been built or run on the bench. Every option is
off by default, and the default output and the trace of section 3.4 are
then exactly as they were before the options were added.

With ``--in-flight N`` a reader may have up to N steps of one list in flight.
The request for the next cell issues once its index is known. For a half-0
cell requested at edge Q, the next cell is the other half of the word, known
from the request register, so it is requested at edge Q+1. For a half-1
cell, the next cell is the next field of its descriptor. That field is on
the descriptor bank outputs in the resolve cycle of the cell's own read, or
of the read of its half-0 cell when the half-1 cell was visible at the start
of that read cycle, and it reaches the request logic through the step
register in the copy cycle, as a step does today. The next pair is
therefore requested at edge Q+4, so one list moves at most one pair in four
cycles whatever N is. A later step is a prediction. When a step does not
land as predicted (its request is not granted, its reader misses a bus or
is paused, or it takes a double step), the reader's later steps of that
list are squashed. A squashed step keeps its grant and its bank read, but
its reader takes no copy and no step from it and asks again from its head.
A reader still resolves at most one grant per cycle, because every request
is arbitrated in the cycle after it is registered.

With ``--release-precedence`` a request carries a mark when its cell equals
the release pointer of its list in the request cycle. The bank arbiter
chooses among marked requests first, in its round-robin order, and among
the others only when none is marked.

With ``--pair-step`` one descriptor read steps both halves of a pair. It
applies when the half-1 cell was visible at the start of the read cycle of
its half-0 cell, so that the word read returns its bitmap and next field.
A reader that steps past the half-0 cell then steps on to the next cell of
the half-1 cell. Under the rule ``reader``, as the fault's fix proposes, it
does so when it is not destined for the half-1 cell. Under the rule
``grant`` it does so only when no reader of the grant is destined for it,
so that the readers of one grant stay together. A release of a half-0 cell
also releases its half-1 cell when no head stands on that cell.

``--two-priorities`` adds uniform multicast on priorities 0 and 1, and
``--pause-seeds 3`` runs the long pause of section 2.3 with three seeds. With
every option, the cycle-model trace of section 3.4 passes the trace checker,
so copies stay complete, once per output and in list order.

The table below gives the rates as cells and copies per 1,000 cycles, the
lowest of three seeds. The first copy takes 9 cycles in every run.

===============================  ===============  =================  =================
Read side                        One priority     Two priorities     Uniform multicast
===============================  ===============  =================  =================
RTL                              250.0 / 750.0    500.0 / 1,500.0    993.3 / 2,898.0
2 in flight                      500.0 / 1,500.0  987.3 / 2,953.5    987.6 / 2,957.4
4 in flight                      500.0 / 1,500.0  984.9 / 2,946.0    986.9 / 2,961.6
Precedence                       250.0 / 750.0    500.0 / 1,500.0    993.3 / 2,898.0
Pair step, reader                286.8 / 871.1    527.4 / 1,580.6    816.9 / 2,451.8
Pair step, grant                 250.0 / 750.0    500.0 / 1,500.0    993.3 / 2,898.0
Precedence, pair step, reader    312.7 / 938.0    572.5 / 1,727.6    842.4 / 2,527.3
Precedence, pair step, grant     250.0 / 750.0    500.0 / 1,500.0    993.3 / 2,898.0
2 in flight, precedence, reader  500.0 / 1,500.0  981.8 / 2,922.9    923.7 / 2,712.1
2 in flight, precedence, grant   500.0 / 1,500.0  987.3 / 2,953.5    987.6 / 2,957.4
===============================  ===============  =================  =================

No option reaches 950 cells on one priority, because the next pair is known
only from a descriptor read. Two steps in flight reach the limits on two
priorities, and four steps add nothing. Under uniform multicast they send
59 more copies and write 5.7 fewer cells per 1,000 cycles. The readers then
keep up with the input and read their banks more often, and the writes that
wait behind those reads hold the input back slightly. The pair step under
the rule ``reader`` splits the readers of every grant into those destined
for the half-1 cell and the others. In a count on seed 1, grants then carry
three readers on average in place of eight and the banks are read 1.87
times per cycle in place of 0.97, and the writes that these reads block
hold the input to 817 cells.
Under the rule ``grant`` the readers of uniform multicast never double-step,
and their rates do not change.

The next table gives the long pause of section 2.3 for the same read sides,
as the lowest cells and copies per 1,000 cycles of three seeds in each
window, and the highest held count at cycle 42,000.

===============================  ============  ===============  ===============  ===============  ====
Read side                        Paused        Full load        80% load         Full load        Held
===============================  ============  ===============  ===============  ===============  ====
RTL                              47.0 / 131.5  894.6 / 2,684.0  791.1 / 2,407.7  989.2 / 2,893.8  989
2 in flight                      49.5 / 132.4  905.0 / 2,715.2  792.9 / 2,414.7  987.5 / 2,954.1  990
4 in flight                      49.6 / 132.3  910.7 / 2,729.7  791.4 / 2,413.4  987.7 / 2,959.5  988
Precedence                       47.0 / 131.5  977.0 / 2,815.3  792.7 / 2,645.4  991.8 / 2,896.2  931
Pair step, reader                49.0 / 130.7  809.0 / 2,443.3  774.1 / 2,328.0  813.4 / 2,440.0  132
Pair step, grant                 47.0 / 131.5  983.9 / 2,923.9  792.5 / 2,468.7  992.8 / 2,895.3  623
Precedence, pair step, reader    49.2 / 131.6  834.2 / 2,519.6  781.6 / 2,348.0  847.2 / 2,536.7  26
Precedence, pair step, grant     47.0 / 131.5  988.1 / 2,897.0  792.7 / 2,551.2  993.8 / 2,895.0  586
2 in flight, precedence, reader  46.2 / 132.6  873.0 / 2,584.6  776.1 / 2,476.4  929.6 / 2,719.5  530
2 in flight, precedence, grant   49.5 / 132.4  971.6 / 2,875.2  791.5 / 2,501.1  988.9 / 2,955.6  433
===============================  ============  ===============  ===============  ===============  ====

Precedence alone lets reader 0 win its bank in 0.99 of all cycles in place
of 0.90 (seed 1), so the block writes 977 cells, but the other readers then lose the
bank to it and the copies stay 35 below the limit. The pair step under the
rule ``grant`` reaches the limits in every window with or without
precedence. On the lists where reader 0 is behind it is alone in its
grants, and it steps two cells for one read whenever it is not destined for
the second, five times in eight. Under the rule ``reader`` the pause run
fails as under uniform multicast. Steps in flight barely help here, because
reader 0 already requests in nearly every cycle and is held back by the
grants that it loses.

The model leaves out the timing and the hardware of these fixes. Steps in
flight need, per reader and list, a step count, the predicted cell and the
next field taken from a half-0 read, about 1,500 flip-flops at N = 2. A
squashed reader must be taken out of the destined mask at the start of the
resolve cycle, which puts a compare of the granted cell with the step
register ahead of the bus allocation, the path that row D3 of the
Moccasin-MCB Design Review had to register. Precedence needs one more
request bit per reader, set by a 10-bit compare of the chosen head with the
release pointer of its list, and a precedence stage ahead of the
round-robin choice of each bank arbiter. The pair step needs the visibility
of the half-1 cell registered in the read cycle, the second bitmap in the
resolve, the half-1 next field as a third input to every step multiplexer,
and a release of two cells of one list in one cycle, with the held count
falling by two. Steps in flight and the pair step change which cells are
read and released, so the pipeline model of section 4 must be extended with
them and run again before such RTL is written.

=====================================
3 Reference Model and Trace Checker
=====================================

The reference model keeps accepted cells in an in-order admission queue, as
the write port does, and admits them under the rules of the specification,
section 3.1: a cell waits while its owner and class stands at ``LIMIT`` or its
list has no reserved pair for a second half, and a cell with an empty bitmap
is consumed there without a charge. An admitted cell is charged to its owner
and class, and the model keeps, for every output and priority, the queue of
copies that admitted cells still owe, in arrival order. A cell is credited
when its last copy is sent. Cells of one priority leave the model in list order once every reader
has passed them, as in the specification, section 4.5. The register map of
the Moccasin-MCB Interface Specification is modeled with its reset values,
write rules and readback.

3.1 Trace records
=================

The trace checker reads the records below from a file or from standard
input. Cycles count core edges and never decrease. Numbers are decimal
unless the table says hexadecimal.

===========================================  ================================================
Record                                       Meaning
===========================================  ================================================
``TRACE c ACCEPT hhhhhhhh d*64``             ``wr_valid`` and ``wr_ready`` high at edge c,
                                             header and data in hexadecimal
``TRACE c COPY n r p d*64``                  bus n carries a copy for output r and priority p
``TRACE c BEAT o x``                         pause request beat for owner o, XOFF bits x in
                                             hexadecimal
``TRACE c PAUSE h*16``                       ``pfc_pause`` after a change, in hexadecimal
``TRACE c REG W|R aaa dddddddd``             register write or read completed, address and
                                             data in hexadecimal
``TRACE c RESET core|pfc|reg 0|1``           reset pin changed, with its new level (0
                                             while the reset is asserted)
===========================================  ================================================

3.2 Checks
==========

The checker exits with status 1 and names the line on the first unparsed
record and on every mismatch, up to twenty. It checks the following:

* every copy matches the oldest copy owed to its output and priority, in
  data and tags, so copies are complete, sent exactly once and in order;
* no bus and no output carries two copies in one cycle;
* at the end of the trace no copy is owed to an output and priority that is
  not paused (or held paused by a PFC reset);
* no cell is accepted while more than two cells already wait in the model's
  write port, which is the depth of the block's skid;
* no cell is accepted from the third edge after a core reset pin falls until
  the third edge after it rises, and no register access completes while the
  register reset is asserted;
* after the last core reset every owner has had a beat, and the last beat of
  each owner states the XOFF bits of the settled state, computed from the
  copies still owed and the cells still held behind a paused reader;
* registers ``ID``, ``CONFIG``, ``PRIO_CLASS`` and the thresholds read their
  exact values, unused addresses read 0, and the statistic counters read a
  value that the events of the last 64 cycles allow (``--window``);
* ``STATUS``, ``HELD_c`` and ``OCC_o_c`` read their exact values once traffic
  has settled for 64 cycles.

A core reset release discards every owed copy, resets the registers and the
statistics, and requires a fresh beat from every owner.

3.3 Limits of the checker
=========================

The checker does not time the pause response, which the bench measures, and
does not read ``STAT_STALL``. An owner and class whose settled occupancy lies
between XON and XOFF is not checked, because its state depends on history,
and the checker says how many there were. Register reads of ``STATUS``,
``HELD_c`` and ``OCC_o_c`` during traffic are counted as skipped. A register
write that completes during a core reset is taken as lost.

3.4 Test cases
==============

Two traces are kept in ``tests/cases``. ``trace_small.trace`` holds a core
reset, 64 beats, three cells and an empty-bitmap cell with their nine copies,
and register reads, and passes. ``trace_copy_order.trace`` is the same trace
with the two copies for output 2 and priority 3 exchanged. The checker fails
on it with the lines below.

.. code-block:: text

   error: line 74, cycle 108: copy on bus 2 for output 2 priority 3: data 3c3c...3c
          differs from the next cell in order, number 0 with data a5a5...a5
   error: line 87, cycle 1000: register 041 (copies) reads 9, expected 8 to 8
   error: line 92, cycle 1500: end of trace: 1 copies for output 2 priority 3
          never sent, the first from cell number 1
   check_trace: FAIL (3 cells, 8 copies, 64 beats, register reads 5 exact,
                3 windowed, 3 skipped)

``make model`` also writes a trace of a cycle-model run with two pauses and
checks it, so the two models are held against each other.

==================
4 Protocol Models
==================

The protocol is model-checked in Murphi with Rumur at the smallest size at
which requests collide: two readers, two priorities, two banks of two pair
words, so four pairs and eight cells, and one read bus. One bank cannot
show a list tail passing a cell that waits in its write register, because
one bank writes its cells in arrival order. Every list owns an open and a
reserved pair at reset, and the first pair change of each list crosses
banks. The bitmap of a cell addresses reader 0 alone or both readers. One
bus for two readers scales the four buses for eight, so a cell for both
readers takes the partial path of bus allocation.

The message model runs the cell writer, the descriptor banks, the arbiter,
the resolve and the release as agents that exchange messages through queues.
A message that a state does not expect is an error. The pipeline model runs
one rule per core cycle through the write port, staging register, bank write
registers, descriptor write register, visibility FIFO, readers, grant and
resolve registers, count write-back with its bypass, and release. It has
only the stalls and bypasses of sections 3 and 4 of the specification.

4.1 Checks
==========

Both models check the properties below.

===========  ====================================================================
Property     Check
===========  ====================================================================
Ownership    a cell is admitted only into a pair of its own list; a pair is freed
             only when no cell of it is in use and no head, release pointer,
             visible tail or tail points into it
Data         a read returns the descriptor last written, and the count of the
             last write-back, through the bypass in the pipeline model; a count
             never falls below zero and an owner is credited once per cell
Order        cells become visible in arrival order and only after both writes;
             every next pointer leads to the next cell admitted to its list
Release      a cell is released only with all its copies sent
Deadlock     once input stops and pauses lift, the buffer drains
===========  ====================================================================

Free descriptors and empty queue slots are left undefined, so that a read of
a freed or unwritten descriptor is itself an error. In the pipeline model
the deadlock check stops input and lifts every pause at any point, and then
requires some progress (an admission, write, pop or step) in every eight
cycles. In the message model a state with nothing left to fire is reported
as a deadlock.

4.2 Runs
========

Each run is compiled with ``-O2 -mcx16`` and fails when it passes five
minutes. ``make model`` uses three threads by default (``THREADS``). The
sizes of the runs are given below.

========================  =====  ==========================  ==================
Run                       Cells  Pause                       Deadlock check
========================  =====  ==========================  ==================
``messages``              2      reader 1, list 0            yes
``pipeline_order``        3      none                        no
``pipeline_pause``        2      reader 1, list 0            no
``pipeline_drain``        2      none                        yes
``pipeline_pause_drain``  1      reader 1, both lists        yes
========================  =====  ==========================  ==================

The cells column counts the cells admitted and not yet released, with the
cell waiting in the write port. The results below are Rumur's own summary
lines on the development machine, which other jobs shared, with three
threads. The pipeline runs are those of the five-stage read pipeline, with
the cell-store read at the resolve edge and a new descriptor half held back
by a count write-back. The message model did not change with it.

========================  ===========  ============  ==============  ===========
Run                       States       Rules fired   Result          Time (s),
                                                                     3 threads
========================  ===========  ============  ==============  ===========
``messages``              15,157,356   70,892,924    No error found  234
``pipeline_order``        4,665,286    26,721,223    No error found  245
``pipeline_pause``        2,918,048    20,910,528    No error found  167
``pipeline_drain``        982,084      3,947,418     No error found  29
``pipeline_pause_drain``  36,167       221,421       No error found  2
========================  ===========  ============  ==============  ===========

``messages`` and ``pipeline_order`` come within 66 s and 55 s of the time
limit with three threads, and took 288 s and 295 s with two threads before
the pipeline change, so a slower or busier machine must use three threads or
cut these runs down. The two-thread times were not measured again.

4.3 Decisions
=============

The models rest on the decisions below.

* A count write-back can land on a cell that its own grant has just released.
  The write is harmless, because a new descriptor for that pair reaches the
  same bank only later. The message model first reported this as an
  unexpected message, and now drops such a write-back.
* The message model lets a bank answer a read only after the count
  write-back of its previous read has been queued, which is what the
  one-cycle loop and its bypass provide. The pipeline model checks the loop
  itself.
* The write port holds one cell in the pipeline model and takes a new one in
  the cycle that admits the old one, as the two-entry skid allows.
* The pipeline model's admission counts a write-register entry that is
  written in the same cycle as free (the leaving rule of section 2.2). The
  RTL uses the staging rule, which the cycle model checks.
* Pair reservation takes any free pair, and bus allocation starts from
  either bank, which covers the rotations of the design. The message model
  lets any reader win a contested bank and any destined reader miss a bus.

4.4 Counterexamples
===================

No counterexample was found in the rules of sections 3 and 4 as fixed above.
The first version of the message model stopped on the write-back to a
released cell of section 4.3, which is the first bench test below. Each check
was shown to fail on a model with one rule broken, as given in the table
below. The descriptor-done row was run on the five-stage read pipeline, at
three cells, and the other rows on the pipeline before it.

===========================================  ===========================================  =====
Broken rule                                  Error reported                               Steps
===========================================  ===========================================  =====
No count bypass (pipeline)                   read returns a stale copy count              12
Descriptor-done tag shown while its half     descriptor read before it was written        25
waits behind a write-back (pipeline)
Release ignores the heads (pipeline)         cell released with copies left               9
Later cell made visible first (messages)     cell made visible out of arrival order       12
Release ignores the views (messages)         cell released with copies left               10
Bank read before the count write-back        deadlock, with the bank queue full of reads  14
(messages)
===========================================  ===========================================  =====

The bench tests that follow from these cases are these:

* Release and write-back at one edge. Pause output 1 on one priority and fill
  that class up to its held limit, so that few pairs are free. Then send
  cells for output 0 alone on another priority, so that every pair that such
  a cell releases, at the edge of its own count write-back, is reserved and
  written again within a few cycles. Every copy must leave once, and
  ``OCC_o_c`` must return to 0 once the pause is lifted.
* Bypass. Send a cell for all eight outputs on priority 1, then, after 0 to
  6 idle cycles in turn, cells for output 0 alone on priority 0. The bus
  limit splits the readers on the first cell, and one of the spacings makes
  outputs 4 to 7 read a priority-0 cell in the cycle after outputs 0 to 3,
  so that their read meets the count write-back of the earlier grant. This is
  the case that the pipeline model shows without the bypass, where the read
  of a reader that is not destined writes a count of 0 back as 1. Every copy
  must leave once, and ``OCC_o_c`` and ``HELD_c`` must return to 0.
* Tail passing a waiting write. Keep one bank read in consecutive cycles by
  split readers, as in the bypass test, while a list changes from a pair in
  that bank to a pair in another. The cell that waits in its write register
  must still be copied before its successor, which the order check of the
  trace checker covers.

4.5 What the models leave out
=============================

At these sizes the pipeline model cannot hold a write back for two cycles,
which needs two unmerged reads of one bank in consecutive cycles and at least
five cells in the buffer. It therefore reaches neither a full write register
nor a list tail passing a waiting write. The cycle model asserts that the
write registers never overflow, and the message model covers the arrival
order of writes on two banks. The pause runs allow an offered cell or a
pause change in one cycle but not both, and give list 1 only cells for both
readers. The ``pipeline_order`` and ``pipeline_pause`` runs check no
deadlock, which the drain runs check at fewer cells.

The pipeline model makes a cell visible one cycle after its descriptor
write, where the RTL pops the visibility FIFO at the edge of that write. It
uses the leaving rule at admission, where the RTL can hold a cell in the
staging register for several cycles, and its staged cell never waits. Its
bus allocation takes the first granted bank in the order as the first cell
even when that grant is descriptor-only, where the RTL counts only banks
that read a cell. With one bus that case sends no copy where the RTL sends
one to the next cell's lowest-numbered reader. Each difference only delays
a cell or a copy.

Neither model carries cell data, owners, classes, accounting, XOFF, the
register port, resets or the pause synchronizers. The visibility FIFO holds
three entries and the message queues two, against sixteen in the design.
The message model abstracts the one-cycle count loop as in section 4.3, and
its bus choice is free.

=========
5 Running
=========

``make model`` runs the Murphi models one after another, then the trace
checks, then the cycle model. It installs nothing, and stops with a message
when ``rumur`` or the C compiler is missing. Its logs are kept in
``build/models``. The cycle model runs the staging rule of the RTL by
default and passes. ``CYCLE_FLAGS=--admission=literal`` runs the rule as the
plan first wrote it, which fails on the rate limits, and
``CYCLE_FLAGS=--admission=leaving`` the intermediate rule.
``CYCLE_FLAGS=--sweep`` adds the depth table of section 2.2.
