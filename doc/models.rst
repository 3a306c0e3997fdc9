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
listed below. All of them run with ``make model`` outside CI, in about
fifteen minutes.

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
allocation in rotating bank order, the steps with the pair step of a grant,
the count write-back and the in-order release with the pair release.
Priority 7 is served first. A copy reaches its read bus
register one cycle after the resolve. A charge reaches the counters one
cycle after admission and a credit three cycles after the resolve, and
the limit flag of a charged counter counts that charge from the edge that
takes the cell. The limit flag sees a credit one cycle after its counter
does. A release reaches the held count and the free-pair map two cycles
after the resolve. The figures in this section come from the five-stage
read pipeline of the Moccasin-MCB Specification, section 4 (commit
2327daf), with the pair step of section 4.3.1 and the pair release of
section 4.5, which the model runs by default. ``--pair-step none`` gives
the read side before the pair step.

The workload is the uniform multicast of section 10 of the specification.
Each cell goes to three of the eight outputs, drawn from the 56 sets, with
its priority and owner uniform. A cell is offered in every cycle and no
output is paused. Each figure is the lowest of three seeds, measured over
10,000 cycles after 2,000 cycles of warm-up. The figures of sections 2.1 to
2.3 come from ``python3 model/cycle_model.py --sweep --pause-seeds 3``, and
those of the other room checks from ``--admission literal`` and
``--admission leaving``.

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

The pair step does not change these figures, which are those of the read
side before it. In a count on seed 1 over 12,000 cycles no grant took a pair
step, because the readers of uniform multicast stay together and every cell
is destined for three of them.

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
1,000 cycles on the RTL before the pair step, against 993.3 and 2,898.0 in
the model.

2.3 Long pause of one output
============================

Output 0 is paused on all eight priorities for 20,000 cycles while the
ingress obeys the pause request beats. The table below gives the windows
that follow, with the staging rule, as the lowest cells and copies per 1,000
cycles of three seeds and the highest held count at the end of the window.
The RTL column has the pair step, and the last column is the read side
before it.

==================================  ================  =====  ================  =====
Window                              RTL               Held   Before            Held
==================================  ================  =====  ================  =====
Paused, cycles 2,000 to 22,000      42.9 / 120.5      915    42.9 / 120.5      915
Full load, cycles 22,000 to 42,000  982.4 / 2,926.2   480    898.0 / 2,693.7   850
80% load, cycles 42,000 to 52,000   795.4 / 2,458.6   10     793.8 / 2,416.9   46
Full load, cycles 52,000 to 62,000  992.6 / 2,893.2   304    992.5 / 2,895.8   491
==================================  ================  =====  ================  =====

While the output is paused, both classes reach their held limit of 416 and
the ingress stops. When the pause is lifted, reader 0 stands behind every
held cell, about 450 in each class. On those lists it is alone in its
grants, and it steps two cells for one read whenever it is not destined for
the half-1 cell, five times in eight. The cells that it passes leave the
store by the pair release, 1,500 times up to cycle 42,000 on seed 1. The
block then writes about 982 cells and sends 2,926 copies per 1,000 cycles
with the input at full rate, and the held count is at most 480 cells at
cycle 42,000.

Before the pair step, reader 0 could step at most one cell per cycle, the
same as the input, and it lost cycles to bank conflicts with the other seven
readers, whose requests no longer merged with its own. The block ran at
about 898 cells per 1,000 cycles with both classes at their held limits for
as long as the input stayed at full rate, and reader 0 caught up only once
the offered load fell below that rate. With the literal rule and the pair
step, the last window reaches 908.5 cells on seed 1.

2.4 Limits of the cycle model
=============================

The cycle model carries no register port, treats the pause levels as
already synchronized, and takes the ingress as reacting to a beat in the
cycle that it is sent. The XOFF state follows the counters without its
register stage. The release, with the pair release, is decided in the
resolve cycle from the stepped heads and applied two cycles later, while
the RTL decides it one cycle after the resolve from the same heads. The
pair allocator does not skip for a cycle the bank that gave the last pair,
as the RTL does. Resets are not modeled.

2.5 Fixes for faults V2 and V3
==============================

Faults V2 and V3 of the Moccasin-MCB Design Review, section 2, were modeled
with options of the cycle model before any RTL work. The pair step per
grant, the fix for V3, is now part of the Moccasin-MCB Specification,
sections 4.3.1 and 4.5, and of the RTL, and it is the model's default
(``--pair-step grant``). ``--pair-step none`` gives the read side before it.
The fixes for V2 are options that are off by default, and none of them has
been built. They are steps in flight, release-pointer precedence, the pair
after next and sub-lists.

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
is paused, or it takes a pair step), the reader's later steps of that
list are squashed. A squashed step keeps its grant and its bank read, but
its reader takes no copy and no step from it and asks again from its head.
A reader still resolves at most one grant per cycle, because every request
is arbitrated in the cycle after it is registered.

With ``--release-precedence`` a request carries a mark when its cell equals
the release pointer of its list in the request cycle. The bank arbiter
chooses among marked requests first, in its round-robin order, and among
the others only when none is marked.

With ``--pair-after-next`` each list keeps two reserved pairs, and the next
field of a half-0 descriptor, which the read side otherwise never uses,
names the pair after the next pair. The allocator still reserves at most one
pair per cycle, for the lowest-numbered list that lacks one, and a half-0
cell waits in admission while its list lacks its second reserved pair, as a
half-1 cell waits for its first. A read of either half of pair P thus
returns P + 2 in the half-0 field, and P + 1 in the half-1 field once that
half is written. Each reader keeps up to two such next pairs per list, on
the chain that starts at its head, and drops the others when its head
moves, so that a pair that has left the list and been reserved again is
never followed. With ``--in-flight N`` the predicted steps follow these
pairs into P + 1 and P + 2 from the cycle after the resolve, through the
step register, as a step does. The squash rules are those of the steps in
flight above. ``--reserved-pairs 3`` gives each list a third reserved pair.

With ``--sub-lists K`` (K = 2 or 4) each priority is split into K lists of
the present format, and cell i of a priority goes to sub-list i mod K. Each
sub-list has its own tail, open and reserved pair, visible tail and release
pointer, and each reader has its own head in it. A reader takes the
sub-lists of a priority strictly in turn, with at most one step of each in
flight, so that its copies leave in the arrival order of the priority. When
a step does not land, the later steps of that reader and priority are
squashed, and no copy of a later cell is taken. A pair step moves the head
of its sub-list a round ahead, and the reader then skips that sub-list once
in its turn instead of squashing its later steps.

The pair step lets one descriptor read step both halves of a pair. It
applies when the half-1 cell was visible at the start of the read cycle of
its half-0 cell, so that the word read returns its bitmap and next field.
A reader that steps past the half-0 cell then steps on to the next cell of
the half-1 cell. Under the rule ``grant`` of the RTL it does so only when no
reader of the grant is destined for the half-1 cell, so that the readers of
one grant stay together. Under the rule ``reader``, as the fault's fix first
proposed, each reader does so when it is not destined for it. When the
release check releases the half-0 cell of a grant that took a pair step, it
releases the half-1 cell too, unless a head stands on it.

``--two-priorities`` adds uniform multicast on priorities 0 and 1, and
``--pause-seeds 3`` runs the long pause of section 2.3 with three seeds. The
figures below come from ``python3 model/cycle_model.py --two-priorities
--pause-seeds 3`` with the options of each row. With the options of every
row, the cycle-model trace of section 3.4 (``--trace FILE --cycles 6000``)
passes the trace checker, so copies stay complete, once per output and in
list order. The rows without the pair step add ``--pair-step none``, those of
the pair after next add ``--pair-after-next --in-flight N``, those with three
reserved pairs add ``--reserved-pairs 3`` to that, and the sub-list rows add
``--sub-lists K``.

The options that keep more pairs lower ``HELD_LIMIT`` by the same rule as the
Moccasin-MCB Specification, section 5.2, to 1,024 less the cells that the
lists keep outside the held counts, divided by L, less 72 cells of overshoot,
rounded down to a multiple of 8. Each list keeps its open and reserved pairs
and the half-0 slot of the pair at its release point. The trace of
such an option begins with a write of ``HELD_LIMIT`` for each class, as a
bench would set it, because the checker starts from the reset value.

The table below gives the rates as cells and copies per 1,000 cycles, the
lowest of three seeds. The first copy takes 9 cycles in every run.

================================================  =================  =================  =================
Read side                                         One priority       Two priorities     Uniform multicast
================================================  =================  =================  =================
RTL, pair step per grant                          250.0 / 750.0      500.0 / 1,500.0    993.3 / 2,898.0
Before the pair step                              250.0 / 750.0      500.0 / 1,500.0    993.3 / 2,898.0
Pair step per reader                              286.8 / 871.1      527.4 / 1,580.6    816.9 / 2,451.8
2 in flight                                       500.0 / 1,500.0    987.3 / 2,953.5    987.6 / 2,957.4
4 in flight                                       500.0 / 1,500.0    984.9 / 2,946.0    986.9 / 2,961.6
2 in flight, no pair step                         500.0 / 1,500.0    987.3 / 2,953.5    987.6 / 2,957.4
4 in flight, no pair step                         500.0 / 1,500.0    984.9 / 2,946.0    986.9 / 2,961.6
Precedence                                        250.0 / 750.0      500.0 / 1,500.0    993.3 / 2,898.0
Precedence, no pair step                          250.0 / 750.0      500.0 / 1,500.0    993.3 / 2,898.0
Precedence, per reader                            312.7 / 938.0      572.5 / 1,727.6    842.4 / 2,527.3
2 in flight, precedence                           500.0 / 1,500.0    987.3 / 2,953.5    987.6 / 2,957.4
2 in flight, precedence, reader                   500.0 / 1,500.0    981.8 / 2,922.9    923.7 / 2,712.1
Pair after next, 2 in flight                      563.9 / 1,500.0    798.8 / 2,396.4    929.5 / 2,787.9
Pair after next, 3 in flight                      666.6 / 2,000.1    799.0 / 2,397.0    927.9 / 2,783.7
Pair after next, 4 in flight                      666.6 / 2,000.1    799.0 / 2,397.0    928.2 / 2,784.6
Pair after next, 2 in flight, no pair step        563.9 / 1,500.0    798.8 / 2,396.4    929.5 / 2,787.9
Pair after next, 3 in flight, no pair step        666.6 / 2,000.1    799.0 / 2,397.0    927.9 / 2,783.7
Pair after next, 4 in flight, no pair step        666.6 / 2,000.1    799.0 / 2,397.0    928.2 / 2,784.6
Three reserved pairs, 4 in flight                 1,000.0 / 3,000.0  995.2 / 2,985.9    982.2 / 2,946.0
Three reserved pairs, 4 in flight, no pair step   1,000.0 / 3,000.0  995.2 / 2,985.9    982.2 / 2,946.0
2 sub-lists                                       500.0 / 1,500.0    999.0 / 2,975.4    993.8 / 2,961.6
4 sub-lists                                       1,000.0 / 3,000.0  998.8 / 2,996.4    995.0 / 2,985.0
2 sub-lists, no pair step                         500.0 / 1,500.0    999.0 / 2,975.4    993.8 / 2,961.6
4 sub-lists, no pair step                         1,000.0 / 3,000.0  998.8 / 2,996.4    995.0 / 2,985.0
================================================  =================  =================  =================

Steps in flight and precedence reach at most 500 cells on one priority,
because the next pair is known only from a descriptor read. Two steps in
flight reach the limits on two priorities, and four steps add nothing. Under
uniform multicast they send 59 more copies and write 5.7 fewer cells per
1,000 cycles. The readers then keep up with the input and read their banks
more often, and the writes that wait behind those reads hold the input back
slightly. The pair step under the rule ``reader`` splits the readers of
every grant into those destined for the half-1 cell and the others. In a
count on seed 1, grants then carry three readers on average in place of
eight and the banks are read 1.87 times per cycle in place of 0.97, and the
writes that these reads block hold the input to 817 cells. Under the rule
``grant`` the readers of uniform multicast never take a pair step, and their
rates do not change.

The pair after next does not meet the limits with two reserved pairs. After
every half-1 cell its list lacks the second pair, and the allocator, which
sees the lack only in the registered state, reserves the pair a cycle later.
A half-0 cell that follows at once therefore waits a cycle, which holds one
priority to two cells in three cycles at three or four steps in flight
(666.6 cells). Under uniform multicast admission then stalls in 6.9% of
cycles, against 1.1% with four steps in flight alone, and the block writes
928 cells, 65 fewer than the read side of the RTL. With two steps in flight
the readers take 500 cells of one priority, and the 563.9 cells written
include a store that is still filling. A third reserved pair removes the
wait. Four steps in flight then write 1,000 cells and send 3,000 copies on
one priority, and meet the limits on two priorities and under uniform
multicast, where they write 11 cells fewer than the read side of the RTL.

Four sub-lists meet every rate limit without a new descriptor field,
because a reader finds the next cell of a priority at the head of the next
sub-list and never waits for a descriptor read to request it. They write
1,000 cells and send 3,000 copies on one priority and 995.0 cells and
2,985.0 copies under uniform multicast. Two sub-lists give 500 cells on one
priority, as two steps in flight do, and meet the limits elsewhere.

The next table gives the long pause of section 2.3 for the same read sides,
as the lowest cells and copies per 1,000 cycles of three seeds in each
window, and the highest held count at cycle 42,000.

================================================  ============  ===============  ===============  ===============  ====
Read side                                         Paused        Full load        80% load         Full load        Held
================================================  ============  ===============  ===============  ===============  ====
RTL, pair step per grant                          42.9 / 120.5  982.4 / 2,926.2  795.4 / 2,458.6  992.6 / 2,893.2  480
Before the pair step                              42.9 / 120.5  898.0 / 2,693.7  793.8 / 2,416.9  992.5 / 2,895.8  850
Pair step per reader                              43.9 / 117.4  811.0 / 2,445.3  781.6 / 2,350.1  816.8 / 2,447.4  77
2 in flight                                       45.1 / 119.5  951.2 / 2,854.1  787.9 / 2,396.7  989.0 / 2,957.1  835
4 in flight                                       45.1 / 119.1  941.9 / 2,824.8  794.0 / 2,414.5  988.4 / 2,964.6  832
2 in flight, no pair step                         45.1 / 119.5  910.0 / 2,731.7  791.8 / 2,407.3  988.0 / 2,956.5  839
4 in flight, no pair step                         45.1 / 119.1  909.7 / 2,728.6  794.0 / 2,413.4  987.4 / 2,959.2  837
Precedence                                        42.9 / 120.5  986.4 / 2,904.3  796.9 / 2,531.7  993.3 / 2,898.3  514
Precedence, no pair step                          42.9 / 120.5  974.7 / 2,831.9  795.9 / 2,604.9  992.2 / 2,890.8  826
Precedence, per reader                            44.7 / 120.1  832.9 / 2,513.1  785.0 / 2,357.3  847.9 / 2,539.2  25
2 in flight, precedence                           45.1 / 119.5  972.8 / 2,882.4  797.9 / 2,498.7  986.7 / 2,955.3  363
2 in flight, precedence, reader                   42.2 / 120.3  879.0 / 2,600.2  788.0 / 2,480.2  928.5 / 2,725.8  457
Pair after next, 2 in flight                      44.1 / 116.8  911.9 / 2,750.8  775.4 / 2,327.4  929.6 / 2,788.2  88
Pair after next, 3 in flight                      44.0 / 116.6  889.2 / 2,683.1  776.4 / 2,331.6  929.8 / 2,789.1  85
Pair after next, 4 in flight                      44.0 / 116.6  861.8 / 2,601.5  776.3 / 2,333.6  926.7 / 2,779.8  145
Pair after next, 2 in flight, no pair step        44.1 / 116.8  891.1 / 2,682.4  777.1 / 2,345.3  929.6 / 2,788.5  399
Pair after next, 3 in flight, no pair step        44.0 / 116.6  889.2 / 2,678.7  777.7 / 2,340.5  931.1 / 2,793.6  242
Pair after next, 4 in flight, no pair step        44.0 / 116.6  883.8 / 2,663.7  777.0 / 2,338.0  929.1 / 2,787.6  196
Three reserved pairs, 4 in flight                 43.8 / 115.6  870.6 / 2,613.6  790.3 / 2,401.7  982.3 / 2,946.0  809
Three reserved pairs, 4 in flight, no pair step   43.8 / 115.6  903.9 / 2,711.8  789.5 / 2,399.3  985.1 / 2,954.4  808
2 sub-lists                                       43.4 / 115.5  984.9 / 2,954.4  797.4 / 2,422.2  993.4 / 2,957.7  409
4 sub-lists                                       39.4 / 103.8  986.4 / 2,967.5  796.9 / 2,407.2  995.0 / 2,983.5  372
2 sub-lists, no pair step                         43.4 / 115.5  921.1 / 2,764.6  792.3 / 2,409.0  992.8 / 2,954.4  808
4 sub-lists, no pair step                         39.4 / 103.8  918.0 / 2,755.3  789.8 / 2,397.1  994.2 / 2,981.4  723
================================================  ============  ===============  ===============  ===============  ====

The runs use the reset values of the Moccasin-MCB Specification, section
5.2, with ``HELD_LIMIT`` at 416, or at the lower value of each option given
at the end of this section, and ``LIMIT`` at 80. The present reset value of
96 gives the same figures in the default run, because no owner reaches
either. The rates of the first table
are the same as with the earlier values of 64 and 496. The long pause now
leaves about 450 cells of each class behind reader 0, in place of 500.

Precedence without the pair step lets reader 0 win its bank in 0.98 of all
cycles in place of 0.91 (seed 1), so the block writes 975 cells, but the
other readers then lose the bank to it and the copies stay 18 below the
limit. The pair step per grant reaches the limits in every window with or
without precedence. A pair step squashes the later steps of its reader, and
steps in flight on top of the pair step do worse after the pause than the
pair step alone. In the first full-load window two steps just meet the
limits, with 951.2 cells and 2,854.1 copies, and four steps fall short with
941.9 cells and 2,824.8 copies. Under the rule ``reader`` the pause run
fails as under uniform multicast.

No row of the pair after next meets the limits after the pause, and with the
pair step it does worse than steps in flight alone. Predictions that reach
two pairs ahead lose more requests at each pair step. In a count on seed 1,
2,789 of the 23,925 grants of the first full-load window had every reader
squashed, against 1,370 with four steps in flight alone. Such a grant still
reads its cell bank and holds back the writes of that bank, so three
reserved pairs write 870.6 cells in that window, and 903.9 without the pair
step. Sub-lists squash nothing at a pair step, and two or four of them with
the pair step meet the limits in every window. Without the pair step they
fall to 921.1 and 918.0 cells after the pause, near the 898.0 of the read
side before the pair step.

The model stops with an error when no reader steps and no cell is written
for 1,000 cycles while a reader that is not paused has a visible cell to
read. The trace of ``--pair-after-next --in-flight 4 --pair-step reader``
stops so at cycle 2,410. There the per-reader pair step had split two
readers onto cells of one bank, and each asked for its head in one cycle and
for its predicted step in the next, in opposite phase. Each predicted
request was already squashed, because the head request before it had lost,
yet the round-robin gave the bank to it in every cycle. Neither reader
stepped, the bank was read in every cycle, and the writes waiting for it
stopped the visibility FIFO. A squashed request still competes for its bank,
so steps in flight alone can lock in the same way. The run of that trace
with ``--in-flight 4 --pair-step reader`` stopped with the same error on
three of eight seeds, though not on the seed that the trace uses. No run of
the tables stopped.

The model leaves out the timing and the hardware of the fixes for V2.
Steps in flight need, per reader and list, a step count, the predicted cell
and the next field taken from a half-0 read, about 1,500 flip-flops at
N = 2. A squashed reader must be taken out of the destined mask at the
start of the resolve cycle, which puts a compare of the granted cell with
the step register ahead of the bus allocation, the path that row D3 of the
Moccasin-MCB Design Review had to register. Precedence needs one more
request bit per reader, set by a 10-bit compare of the chosen head with the
release pointer of its list, and a precedence stage ahead of the
round-robin choice of each bank arbiter.

The pair after next needs, per reader and list, a step count, the last
predicted cell, a squash count of 2 bits and two next pairs with their valid
bits, 34 flip-flops at two or three steps in flight and 35 at four. Each
reader carries a squash count with its step through the four pipeline
stages, and each list a second reserved pair with its valid bit. The
allocator finds a list that lacks a pair from the valid bits and needs no
other state. The request logic compares the pair of the last predicted cell
with the head's pair and with the first stored pair before it can choose the
next cell, and the admission of a half-0 cell waits on the second valid bit.
Sub-lists add 8(K - 1) lists, each with a tail slot, a reserved pair, a
visible tail and a release pointer (40 flip-flops), and in each a head and
an in-flight flag for every reader. Each reader and priority adds a turn
pointer, K flags for the sub-lists that a pair step passed, and a squash
count, which travels with the step as above. A counter of log2 K bits per
priority picks the sub-list of the next cell, admission chooses among 8K
tails, and the list field of the requests, grants and visibility FIFO widens
by log2 K bits. The table below gives the flip-flops and cell area that each
option adds, at about 0.32 µm² of ASAP7 cell area for each scan flip-flop
with its logic, the open and reserved pairs that the lists hold, the cells
that the lists keep outside the held counts, and the ``HELD_LIMIT`` that
follows at L = 2.

=================================  ==========  ==========  =====  =====  ==========
Read side                          Flip-flops  Area (µm²)  Pairs  Kept   HELD_LIMIT
=================================  ==========  ==========  =====  =====  ==========
RTL                                none        none        16     40     416
Pair after next, 2 or 3 in flight  2,320       742         24     56     408
Pair after next, 4 in flight       2,384       763         24     56     408
Three reserved pairs, 4 in flight  2,464       788         32     72     400
2 sub-lists                        1,452       465         32     80     400
4 sub-lists                        3,736       1,196       64     160    360
=================================  ==========  ==========  =====  =====  ==========

The outline is fixed, and the starting utilization must stay within 50 to
54% of the core area of 42,042.7 µm² (Moccasin-MCB Specification, section
8.1). At the present 53.1% that leaves about 378 µm², some 1,180 flip-flops
at this rate, so no option fits. Four sub-lists, the only one that meets
every limit, would start at 55.9%, and four steps with the pair after next
at 54.9%. The rate is a lower bound, since the block at RTL freeze has
about 0.97 µm² of standard cells per flip-flop. The pipeline model of
section 4 carries the pair step and the pair release. Steps in flight, the
pair after next and sub-lists change which cells are read and released, so
that model must be extended with them and run again before such RTL is
written.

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
resolve registers, count write-back with its bypass, the pair step, and
release with the pair release. It has only the stalls and bypasses of
sections 3 and 4 of the specification.

The pair step is modeled as section 4.3.1 of the specification states it.
In the read cycle a grant of a half-0 cell is marked when ``visible_tail``
of its list differs from the half-1 cell, and the mark moves with the grant
into the resolve register. In the resolve cycle a marked grant takes the
pair step when no reader in its mask, paused or not, is destined for the
half-1 cell, and every reader of the grant that steps takes the next field
of the half-1 cell. The release of section 4.5 then releases the half-1
cell with the half-0 cell when the grant took the pair step and no head
stands on the half-1 cell, and moves the release pointer to that next
field.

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
             last write-back, through the bypass in the pipeline model; a
             marked read finds the half-1 descriptor written; a count never
             falls below zero and an owner is credited once per cell
Order        cells become visible in arrival order and only after both writes;
             every next pointer, and the next field that a pair step takes,
             leads to the next cell admitted to its list
Release      a cell, and a half-1 cell released with its pair, is released
             only with all its copies sent
Deadlock     once input stops and pauses lift, the buffer drains; the pipeline
             model then requires that only the open and reserved pairs of the
             lists are taken and that every head and release pointer stands on
             the tail slot of its list
===========  ====================================================================

Free descriptors and empty queue slots are left undefined, so that a read of
a freed or unwritten descriptor is itself an error. In the pipeline model
the deadlock check stops input and lifts every pause at any point, and then
requires some progress (an admission, write, pop or step) in every eight
cycles. In the message model a state with nothing left to fire is reported
as a deadlock.

The pipeline model also has four covers, which fail a run in which they are
never reached: a pair step, a pair release, a pair step after which a head
on the half-1 cell leaves the half-0 cell to be released alone, and a pair
step of a descriptor-only grant. The first three are required in every run
of two cells or more, and the last in such runs with a pause.

4.2 Runs
========

Each run is compiled with ``-O2 -mcx16`` and fails when it passes five
minutes. ``make model`` uses three threads by default (``THREADS``). The
sizes of the runs are given below.

========================  =====  ==========  ====================  ==============
Run                       Cells  Per list    Pause                 Deadlock check
========================  =====  ==========  ====================  ==============
``messages``              2      any         reader 1, list 0      yes
``pipeline_order``        3      2, 1 both   none                  no
``pipeline_pause``        2      2, 2 both   reader 1, list 0      no
``pipeline_drain``        2      2, 2        none                  yes
``pipeline_pause_drain``  1      1, 1 both   reader 1, both lists  yes
``pipeline_list``         4      4, 0        reader 1, list 0      yes
========================  =====  ==========  ====================  ==============

The cells column counts the cells admitted and not yet released, with the
cell waiting in the write port. The per-list column gives the most cells
that list 0 and list 1 may hold, and "both" marks a list 1 that takes only
cells for both readers. ``pipeline_list`` gives every cell to list 0, which
can then fill both of its pairs.

The results below are Rumur's own summary lines from ``make -C model
murphi`` with three threads, on the development machine while other jobs
shared it (load average 2 to 18 on 15 cores). The last column gives the
same runs before the pair step, at the earlier sizes and a lighter load.

========================  ===========  ============  ==============  ====  ====================
Run                       States       Rules fired   Result          Time  Before the pair step
                                                                     (s)   (states, s)
========================  ===========  ============  ==============  ====  ====================
``messages``              15,157,356   70,892,924    No error found  152   15,157,356 in 120
``pipeline_order``        4,559,230    22,073,373    No error found  172   4,665,286 in 136
``pipeline_pause``        4,114,192    29,048,624    No error found  198   2,918,048 in 97
``pipeline_drain``        5,538,407    21,693,035    No error found  161   982,084 in 19
``pipeline_pause_drain``  36,167       221,421       No error found  1     36,167 in 1
``pipeline_list``         186,972      1,700,772     No error found  10    none
========================  ===========  ============  ==============  ====  ====================

The message model has no pair step and did not change. ``pipeline_pause_drain``
holds one cell, so it has no pair step either and keeps its state count. The
covers were reached as counted below, as transitions of each run.

========================  =========  ============  ================  ===============
Run                       Pair step  Pair release  Head on half 1    Descriptor-only
========================  =========  ============  ================  ===============
``pipeline_order``        51,904     20,808        28,712            not required
``pipeline_pause``        10,496     5,248         5,248             20,992
``pipeline_drain``        32,288     9,536         22,752            not required
``pipeline_list``         10,176     5,840         4,336             14,256
========================  =========  ============  ================  ===============

With the pair step the earlier ``pipeline_order``, three cells on two lists
with every bitmap, grew from 4,665,286 to 25,248,746 states and took 830 s.
It found no error, but it is cut down to the sizes above. With list 1 held
to one cell for both readers and list 0 free, it still had 7,073,913 states
and took 261 s. ``pipeline_pause`` is now the slowest run, 102 s inside the
limit.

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
* The pipeline model releases in the resolve cycle, from the heads after
  that cycle's steps, and the pair release with it. The RTL checks one cycle
  later on the same heads, taken from the step registers. A list never needs
  releases for two grants in one cycle, because the readers of a grant whose
  cell is released land on the new release pointer, so a head stands on it.

4.4 Counterexamples
===================

No counterexample was found in the rules of sections 3 and 4 as fixed above,
with the pair step of section 4.3.1 and the pair release of section 4.5.
The first version of the message model stopped on the write-back to a
released cell of section 4.3, which is the first bench test below. Each check
was shown to fail on a model with one rule broken, as given in the table
below. The descriptor-done row was run on the five-stage read pipeline, at
three cells, and the pair rows with the pair step at the size of
``pipeline_drain`` by ``make -C model murphi-faults``, which fails unless
each of them stops with the error given. The other rows were run on the
pipeline before it.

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
Pair step taken while a granted reader is    cell released with copies left               9
destined for the half-1 cell (pair)
No pair release (pair)                       no progress while draining: deadlock or      37
                                             livelock
Pair release while a head stands on the      cell released with copies left               12
half-1 cell (pair)
===========================================  ===========================================  =====

In the first pair case both readers are granted a half-0 cell for reader 0,
and the pair step passes the half-1 cell that reader 0 still needs. In the
second, both readers pass a half-1 cell by pair steps, and the cell is never
granted again, so the buffer cannot drain. In the third, the half-0 cell is
for both readers and the half-1 cell for reader 0. Reader 0 takes its copy
of the half-0 cell first and stands on the half-1 cell, reader 1 then takes
its copy and the pair step, and the release frees the cell that reader 0
still needs.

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
* Pair step past a waiting head. Pause outputs 0 and 1 on one priority and
  send a cell for both in half 0 of a pair, then a cell for output 0 alone
  in half 1. Lift the pause of output 0 until it has its copy of the half-0
  cell, and pause it again, so that it stands on the half-1 cell. Then lift
  the pause of output 1, which takes its copy and a pair step. Only the
  half-0 cell may be released. Output 0 must get its copy of the half-1 cell
  once its pause is lifted, and the pair must return to the free count of
  ``STATUS`` only after that.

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

``pipeline_order`` holds list 0 to two cells and gives list 1 one cell at a
time, for both readers, so pair steps there happen only on list 0, and no
run has three cells on one list beside traffic on the other.
``pipeline_list`` checks three and four cells of one list, with a pause and
the drain, but without the other list. A descriptor-only pair step in which
the paused reader passes both cells needs that reader behind the other on
three cells of one list, and the third pair that this takes is freed only
by traffic on the other list, so no run reaches it. The descriptor-only
grants that take a pair step in the pause runs leave their paused reader,
destined for the half-0 cell, on that cell.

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
``CYCLE_FLAGS=--sweep`` adds the depth table of section 2.2. The cycle model
runs the pair step per grant of the RTL by default, and
``CYCLE_FLAGS=--pair-step=none`` runs the read side before it.

``make -C model murphi-faults`` is not part of ``make model``. It builds the
pipeline model three times with one pair rule broken (section 4.4), runs
each with one thread, and fails unless each run stops with its error. It
takes under a minute.
