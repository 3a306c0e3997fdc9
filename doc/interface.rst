.. ============================================================================
.. interface.rst : ports, registers and handshakes of mcb
.. ============================================================================

###########################################################
Moccasin-MCB Multicast Cell Buffer: Interface Specification
###########################################################

==========
1 Ports
==========

The block ``mcb`` has the ports listed below. N runs from 0 to 3 and L is the
number of lossless classes (4 unless the Moccasin-MCB Specification, section
11, sets another value). Budgets are external delays, counted from the mean
clock arrival at the port registers, and apply in mode ``func`` unless marked
``shift``.

================  ====  =====  ============  ====================  ==============================================
Port              Dir   Width  Clock         Budget                Meaning
================  ====  =====  ============  ====================  ==============================================
``clk_core``      in    1                                          core clock, 1.0625 GHz
``rst_core_n``    in    1      asynchronous                        core reset, active low
``clk_pfc``       in    1                                          PFC status clock, 781.25 MHz
``rst_pfc_n``     in    1      asynchronous                        PFC domain reset, active low
``clk_reg``       in    1                                          register clock, 100 MHz
``rst_reg_n``     in    1      asynchronous                        register domain reset, active low
``wr_valid``      in    1      ``clk_core``  420 ps input          a cell is offered
``wr_ready``      out   1      ``clk_core``  420 ps output         the block takes a cell at this edge if offered
``wr_header``     in    32     ``clk_core``  420 ps input          cell header
``wr_data``       in    256    ``clk_core``  420 ps input          cell data
``rdN_valid``     out   1      ``clk_core``  470 ps output         a copy is on bus N
``rdN_output``    out   3      ``clk_core``  470 ps output         output that the copy is for
``rdN_priority``  out   3      ``clk_core``  470 ps output         priority of the cell
``rdN_data``      out   256    ``clk_core``  470 ps output         cell data
``pr_valid``      out   1      ``clk_core``  330 ps output         one pause request beat
``pr_owner``      out   6      ``clk_core``  330 ps output         owner of the beat
``pr_xoff``       out   L      ``clk_core``  330 ps output         bit c is the XOFF state of class c
``pfc_pause``     in    64     ``clk_pfc``   600 ps input          bit 8o + p is high while output o is paused on
                                                                   priority p
``reg_req``       in    1      ``clk_reg``   4 ns input            access request
``reg_we``        in    1      ``clk_reg``   4 ns input            1 for a write, 0 for a read
``reg_addr``      in    12     ``clk_reg``   4 ns input            word address
``reg_wdata``     in    32     ``clk_reg``   4 ns input            write data
``reg_ack``       out   1      ``clk_reg``   4 ns output           access done
``reg_rdata``     out   32     ``clk_reg``   4 ns output           read data
``scan_en``       in    1      shift clocks  4 ns input (shift)    scan shift enable, held low in ``func``
``test_mode``     in    1      static                              high in test, low in ``func``
``scan_in``       in    18     shift clocks  4 ns input (shift)    chain inputs, 0 to 15 on ``clk_core``, 16 on
                                                                   ``clk_pfc``, 17 on ``clk_reg``
``scan_out``      out   18     shift clocks  4 ns output (shift)   chain outputs
================  ====  =====  ============  ====================  ==============================================

Every input is driven by a ``BUFx4_ASAP7_75t_R``. The read bus outputs drive
10 fF and every other output 4 fF.

=================
2 Cell Write Bus
=================

A cell is transferred at every rising edge of ``clk_core`` at which
``wr_valid`` and ``wr_ready`` are both high, and ``wr_header`` and
``wr_data`` are sampled only at that edge. ``wr_ready`` comes from a register
and never depends on ``wr_valid`` in the same cycle. The block places no rule
on ``wr_valid``, which may fall without a transfer. With no cell waiting in
admission the bus takes one cell per cycle.

``wr_ready`` falls when the write port holds two cells that admission has
not taken. Admission waits while the owner and class of the oldest cell are
at ``LIMIT`` (a credit frees the limit one cycle after it reaches the
occupancy counter), while its list has no reserved pair for a half-1 cell, while
its bank write registers are full, or while the visibility FIFO is full. A
cell that has been transferred is never discarded. The header fields are
given below.

=======  ===================  ===============================================
Bits     Field                Use
=======  ===================  ===============================================
7:0      destination bitmap   bit o sends one copy to output o
10:8     priority             list of the cell, and its class through
                              ``PRIO_CLASS``
16:11    owner                ingress port charged with the cell
31:17    reserved             ignored
=======  ===================  ===============================================

A cell with a destination bitmap of 0 is transferred and consumed. It is not
charged, never appears on a read bus, and is counted in ``STAT_EMPTY``.

============
3 Read Buses
============

Each of the four buses carries at most one copy per cycle. ``rdN_valid`` is
high for one cycle per copy, and ``rdN_output``, ``rdN_priority`` and
``rdN_data`` belong to that copy. There is no back-pressure, so the egress
crossbar must take every copy.

While ``rdN_valid`` is low, ``rdN_output`` is 0. An idle bus thereby shows a
fixed tag and never repeats the output of an earlier copy, as a receiver or
bus monitor on a read bus expects. The rule holds from core edge 4 of the
first core reset on, through every later core reset. ``rdN_priority`` and
``rdN_data`` carry no meaning while ``rdN_valid`` is low. ``rdN_data`` keeps
the last copy, because its register is loaded only with a copy, and
``rdN_priority`` can show the priority of a cell whose copies did not fit on
the buses in that cycle.

Every transferred cell with a bitmap other than 0 is copied exactly once to
each output in its bitmap, with ``rdN_data`` equal to ``wr_data`` and
``rdN_priority`` equal to the header's priority. In one cycle an output
appears on at most one bus. The copies of one cycle occupy consecutive buses
from ``rd0_``, so ``rdN_valid`` is high only when every lower-numbered bus is
valid too. Which output a bus carries is free.

The order of copies is given in section 9. The first-copy latency and the
pause stop are limited as stated in the Moccasin-MCB Specification, section
10.

3.1 Fairness Between Outputs
============================

The readers that ask for one bank are served in round-robin order
(Moccasin-MCB Specification, section 4.2). A reader that is refused asks
again two cycles later, and one that is granted asks again four cycles later,
once its step has landed (Moccasin-MCB Specification, section 4). Readers
that start asking in the same cycle and each read a single priority
therefore ask only in every second cycle, all in the same cycles, and each
of them is granted the bank before any other is granted it twice. The bank
grants one cell per cycle, so the last of k such readers on k different
cells is granted at most 2(k - 1) cycles after the first. A cell addressed
to one output alone always finds a free bus, so each copy is loaded three
cycles after its grant and the copies keep the spacing of the grants.

At the ports the bound is stated for the load below, in which the bank of
every cell follows from the reset allocation (Moccasin-MCB Specification,
section 2.2).

#. After a core reset, four cells of priority p are transferred, each
   addressed to one output alone. They are the first four cells of list p,
   so they are stored in bank p mod 4.
#. The outputs of the first k of them (k from 1 to 4) are paused on p from
   before the cells arrive, and no other output is paused. Each of the k
   readers steps to its own cell and waits there, and the other cells are
   copied at once.
#. The k levels fall in one change of the ``pfc_pause`` pins, and no further
   cell arrives until the copies are out.

The bound is given in the table below, for the k copies of the waiting
cells. Edges are counted from the pin change, which is followed by edge 1, as
for the pause stop (Moccasin-MCB Specification, section 10.2). A single
released output has its copy loaded at edge 7 to 9, which covers the capture
on ``clk_pfc``, two synchronizer edges and the five stages of the read
pipeline. One edge is added when the first synchronizer stage resolves late.

==========  =========================  ================================
Readers k   Last copy after the first  Last copy loaded at edge, at most
==========  =========================  ================================
1           0 cycles                   9
2           2 cycles                   11
3           4 cycles                   13
4           6 cycles                   15
==========  =========================  ================================

The bound needs every waiting reader to ask in the same cycles. When a
synchronizer resolves late for some of the k levels and not for the others,
their readers ask one cycle apart, a grant to one group can move the pointer
past a reader of the other, and the bound does not apply. No bound is stated
for other loads either. A reader with cells on two priorities can ask in
consecutive cycles, one priority after the other, and the order of its grants
then depends on the cycles in which the other readers ask.

=================
4 Pause Requests
=================

``pr_valid`` is high for one cycle per beat, and ``pr_owner`` and
``pr_xoff`` belong to that beat. Beats can come in consecutive cycles, and
there is no back-pressure. Bit c of ``pr_xoff`` is the XOFF state of class c
of that owner, defined in the Moccasin-MCB Specification, section 5.2, when
the beat was loaded. The ingress side keeps the state of the last beat of
each owner.

The ingress obeys a beat loaded at core edge b from the cell accepted at
edge b + 2 on: no such cell is of a class that the beat puts in XOFF for its
owner. The write bus must carry at most 0.368 n + 20 cells of one owner in
any n consecutive core cycles, which is the rate of one 100 Gb/s port with a
burst of 20 cells, for example a backlog sent after a stall of the bus. The
reset values of ``XOFF`` and ``LIMIT`` are sized for that (Moccasin-MCB
Specification, section 5.2), so such an ingress never meets ``LIMIT``.

A beat is sent for an owner whose XOFF state has changed since its last beat,
with owners served in round-robin order. A beat can restate a state that the
ingress already holds, for example after a change and its reversal. After a core reset the first 64 beats, in
consecutive cycles, carry owners 0 to 63 in that order.

===============
5 Pause Levels
===============

Bit 8o + p of ``pfc_pause`` is high while output o is paused on priority p.
The levels have no handshake and are sampled at every ``clk_pfc`` edge. A
level present at one ``clk_pfc`` edge reaches the core.

While a level is high, copies for that output and priority stop within the
pause stop limit, and copies of other outputs and priorities go on. Cells
that the paused output has not taken stay in the store, count toward the
held count of their class, and leave in order once the level falls.

=================
6 Register Port
=================

The register port uses a four-phase handshake on ``clk_reg``. An access runs
as follows:

#. The host drives ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``.
#. The block performs the access in one core cycle and raises ``reg_ack``.
   ``reg_rdata`` holds the value read, or 0 for a write.
#. The host lowers ``reg_req`` once it sees ``reg_ack`` high.
#. The block lowers ``reg_ack``.

The host holds ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable while
``reg_req`` is high, and starts the next access only after it sees
``reg_ack`` low. ``reg_rdata`` is stable while ``reg_ack`` is high.

In the core an access takes two cycles. The access is performed in the
first, and in the second its read data pass a pipeline register. The done
level that returns to ``clk_reg`` rises at the end of the second cycle and
crosses two ``clk_reg`` stages before ``reg_ack`` rises.

A write takes effect at the end of its core cycle, so ``PRIO_CLASS`` or
``HELD_LIMIT_c`` written in cycle n is used from cycle n + 1. ``XOFF_c``,
``XON_c`` and ``LIMIT_c`` written in cycle n are used from cycle n + 2,
because the accounting works from registered copies of them. A read returns
the value held in its core cycle, before any update of that cycle. No
register has a side effect on read.

================
7 Register Map
================

The registers are listed below with their reset values at L = 2, the value
set in the design. Addresses
are word addresses. The class c runs from 0 to L - 1 and the owner o from 0
to 63.

==============  ================  ======  ============  ==========================================
Address         Name              Access  Reset         Fields
==============  ================  ======  ============  ==========================================
0x000           ``ID``            RO      0x4D43_4201   [31:0] block identifier
0x001           ``CONFIG``        RO      0x0000_0002   [2:0] number of classes L
0x002           ``PRIO_CLASS``    RW      0x0020_8208   [3p+2:3p] class of priority p, p = 0 to 7
0x003           ``STATUS``        RO      0x0000_01F0   [9:0] free pairs
0x010 + 4c      ``XOFF_c``        RW      48            [10:0] XOFF threshold of class c
0x011 + 4c      ``XON_c``         RW      32            [10:0] XON threshold of class c
0x012 + 4c      ``LIMIT_c``       RW      96            [10:0] admission limit of class c
0x013 + 4c      ``HELD_LIMIT_c``  RW      416           [10:0] held-cell limit of class c
0x040           ``STAT_CELLS``    RW      0             [31:0] cells taken by admission
0x041           ``STAT_COPIES``   RW      0             [31:0] copies sent on the read buses
0x042           ``STAT_EMPTY``    RW      0             [31:0] cells consumed with a bitmap of 0
0x043           ``STAT_STALL``    RW      0             [31:0] cycles with ``wr_valid`` high and
                                                        ``wr_ready`` low
0x044           ``STAT_BEATS``    RW      0             [31:0] pause request beats
0x060 + c       ``HELD_c``        RO      0             [10:0] held count of class c
0x400 + 8o + c  ``OCC_o_c``       RO      0             [10:0] occupancy of owner o, class c
==============  ================  ======  ============  ==========================================

The rules below complete the map.

* An address not in the map, or one of a class at or above L, reads 0 and
  ignores writes. Bits outside the named fields read 0 and ignore writes.
  Writes to RO registers are ignored.
* ``PRIO_CLASS`` resets to p mod L in field p. A field written with L or more
  is stored as L - 1.
* ``HELD_LIMIT_c`` resets to (1,024 - 40) / L - 72, rounded down to a
  multiple of 8.
* The statistics are 32 bits and wrap. ``STAT_COPIES`` adds every copy of a
  cycle, up to four. ``STAT_STALL`` counts only while the core logic is out
  of reset.
* Every register is in the core domain and is reset by ``rst_core_n`` only.

=====================
8 Reset Behaviour
=====================

Each reset pin is asynchronous and active low, and must be held low for at
least three cycles of its own clock. In the rules below, edges are counted on
the clock of the synchronizer, and the first edge after the pin changes is
edge 1. Every count grows by one when the first synchronizer stage resolves
late. The behaviour at each port is given below.

================  =============================================  =============================================
Port              During a reset of its own domain               During a reset of another domain
================  =============================================  =============================================
``wr_ready``      low after core edge 2 after ``rst_core_n``     unchanged
                  falls, so no cell is taken at edge 3 or
                  later. High again after core edge 3 after the
                  rise, so the first cell can be taken at edge
                  4.
``rdN_valid``     low after core edge 4 after the fall until     during a PFC reset no copy is loaded at or
                  the reset ends. Copies loaded before that      after core edge 4 after ``rst_pfc_n`` falls
                  are valid. The reset discards every stored
                  cell.
``pr_valid``      low after core edge 4 after the fall until     unchanged
                  the reset ends, then the restating beats of
                  section 4, the first loaded at core edge 4
                  after the rise.
``pfc_pause``     levels sampled before a PFC reset are never    unchanged
                  used after it
``reg_ack``       low after register edge 2 after ``rst_reg_n``  during a core reset an access acknowledged at
                  falls, until an access completes after the     register edge 3 or earlier after
                  reset. No access starts before register edge   ``rst_core_n`` falls may have been performed
                  4 after the rise, and a request still high     before the reset and undone by it, so the
                  then is served.                                host repeats such a write. A later
                                                                 acknowledge follows an access performed
                                                                 after the reset, and a write may be
                                                                 performed twice. A read whose request
                                                                 was high when ``rst_core_n`` fell can
                                                                 return the value from before the
                                                                 reset, at any acknowledge edge.
================  =============================================  =============================================

A core reset returns every register to its reset value. A register reset
leaves every register as it is, and no access starts and no register is
written while the core copy of ``rst_reg_n`` is asserted. The statistics keep
counting through it. An access cut by a register reset may or may not have
been performed, so the host repeats it, which is harmless because no
register has a side effect on read.

During a PFC reset, and after it until a level sampled after the release has
reached the core, every pause level is taken as high, whether ``clk_pfc``
runs or not. Cells are still taken and charged. When levels are trusted
again, copies resume for outputs whose level is low.

======================
9 Requests That Meet
======================

The table below gives the outcome wherever two requests can meet on one
address or resource in one cycle, or states that the order is free.

=====================================  =====================================================================
Requests                               Outcome
=====================================  =====================================================================
A read and a write on one cell-store   The read wins. The write waits in its bank write register until a
bank                                   cycle without a cell-store read on that bank.
A descriptor-only grant and a          The write goes ahead, because a descriptor-only grant reads the
waiting write on one bank              descriptor bank alone.
Two writes waiting on one bank         The older is written first, one per cycle.
A new descriptor half and a count      The write-back is written first. The new half waits until the next
write-back on one descriptor bank      edge without a write-back on that bank, and its cell becomes visible
                                       only at that edge. Each write is masked to its own bits, so the
                                       other half never changes.
A read of a descriptor half at the     The read takes the count from the bypass and the other fields from
edge where its count write-back lands  the array. A read of the other half at that edge reads the array.
Two readers requesting one cell        The requests merge into one read. Each destined, unpaused reader
                                       gets a copy in that cycle if a bus is free for it, and otherwise
                                       stays on the cell and gets it later.
Readers requesting different cells of  One cell is granted, in round-robin order over the readers
one bank                               (Moccasin-MCB Specification, section 4.2). The others ask again
                                       two cycles later. Section 3.1 bounds the wait.
More destined copies than buses        Buses are allocated as in the Moccasin-MCB Specification, section
                                       4.3. A reader left without a bus stays on the cell.
A register write and a counter update  The write wins, and the update of that cycle is lost.
on one counter
A register read and a counter update   The read returns the value before the update.
on one counter
A charge and a credit on one owner     Both apply. The limit flag counts the charge at once and the credit
                                       one cycle later.
and class
A charge and a release on one class    Both apply to the held count.
A pause change and a grant in one      A copy is sent only if the level is low in the resolve cycle and
cycle                                  the grant was not descriptor-only. Otherwise a destined reader
                                       stays on the cell.
An XOFF change in the cycle of that    The beat carries the state before the change, and a later beat
owner's beat                           carries the new state.
A ``PRIO_CLASS`` write and stored      Stored cells keep the class that they were charged to, for their
cells of that priority                 credit and release. Cells taken from the next cycle use the new
                                       class.
Two lists lacking a reserved pair      One pair is reserved per cycle, lowest-numbered list first. A
                                       half-1 cell of the other list waits in admission.
A pair released and reserved in one    The pair can be reserved from the second cycle after its release.
cycle
A reader and the write of one cell     They never meet, because a cell is visible only after its data and
                                       descriptor are written.
A release and a reader's head on one   The cell is released only when no head of its list equals it after
cell                                   the steps of that cycle. The half-1 cell of a pair step leaves with
                                       its half-0 cell under the same rule, and both releases apply to the
                                       held counts in one cycle.
Copies for one output and priority     They leave in transfer order.
Copies across outputs or priorities    The order is free, except that each output takes its highest
                                       eligible priority (7 highest) first.
=====================================  =====================================================================
