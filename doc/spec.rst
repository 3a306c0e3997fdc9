.. ============================================================================
.. spec.rst : Moccasin-MCB specification, floorplan and clocking
.. ============================================================================

##################################################
Moccasin-MCB Multicast Cell Buffer: Specification
##################################################

=========
1 Design
=========

Moccasin-MCB is the multicast cell buffer for one group of eight 100GbE egress
ports of an RDMA data-center switch, and the switch has eight of them. A
256-bit cell is stored once in a store of 1,024 cells, linked into the list of
its priority, and copied onto four 256-bit read buses once for each output in
its destination bitmap. No cell is ever dropped. Each cell is charged to the
ingress port that wrote it (its owner) in one of L lossless classes, and the
block asks the ingress side to pause an owner and class when its occupancy
crosses XOFF. An output paused by PFC stops receiving copies, and its cells
stay in the store until every output has taken them.

The block is one flat level named ``mcb`` in ASAP7, clocked at 1.0625 GHz,
with eight SRAM macros and 72,491 synthesized cells at L = 2. Its ports and
registers are defined in the Moccasin-MCB Interface Specification. The main
figures are given in the table below.

=========================  ==============================================
Item                       Value
=========================  ==============================================
Cell store                 1,024 cells of 256 bits, four banks of 256
Descriptor store           four banks of 128 words of 64 bits
Outputs                    8, each with 8 priorities
Owners                     64 ingress ports
Lossless classes (L)       2 (2 to 6 accepted, section 11)
Read buses                 4, each carrying one copy per cycle
Core clock                 1.0625 GHz (941.18 ps)
Macros                     4 ``fakeram7_256x256``, 4 ``fakeregfile_128x64``
=========================  ==============================================

1.1 Units
=========

Every unit is a module in a file of its own. SRAMs, clock gates and
synchronizers are reached only through their wrappers. The units are listed
below.

========================  ======================  ===========================================
Unit                      Module                  Contents
========================  ======================  ===========================================
Write port                ``mcb_write_port``      two-entry skid, ``wr_ready`` register, header decode
Headroom accounting       ``mcb_accounting``      occupancy per owner and class, held count per class, thresholds, admission
Pause request             ``mcb_pause_request``   change flags, round-robin choice, ``pr_`` output register
Cell writer               ``mcb_cell_writer``     free-pair bitmap, pair reservation, list tails, visibility FIFO
List retire               ``mcb_list_retire``     release pointer per list, in-order release, credit
Cell store                ``mcb_cell_store``      four cell banks and their write registers
Descriptor store          ``mcb_desc_store``      four descriptor banks, descriptor write registers, count bypass
Output reader             ``mcb_output_reader``   eight instances, head pointer per priority
Bank arbiter              ``mcb_bank_arbiter``    request merge, one grant per bank, bus allocation
Read crossbar             ``mcb_read_crossbar``   bank-to-bus multiplexers, ``rd0_`` to ``rd3_`` output registers
Pause input               ``mcb_pause_sync``      ``pfc_pause`` port register, valid flag, synchronizers
Register port             ``mcb_reg_port``        four-phase handshake on ``clk_reg`` and its crossing
Registers                 ``mcb_regs``            configuration, status and statistics in the core
Wrappers                  ``mcb_sram_cell``,      macro, ICG and synchronizer instances
                          ``mcb_sram_desc``,
                          ``mcb_clock_gate``,
                          ``mcb_sync``,
                          ``mcb_reset_sync``
========================  ======================  ===========================================

================================
2 Cells, Lists and Descriptors
================================

2.1 Cell index and descriptor
=============================

A cell index is 10 bits, made of the bank in bits 9:8 and the row in bits
7:0. The descriptor of cell ``{bank, row}`` is half ``row[0]`` of word
``row[7:1]`` in descriptor bank ``bank``, which places half h in bits
32h + 31 to 32h of the word. The class is stored so that a later change of
``PRIO_CLASS`` never credits or releases a class that was not charged. The
fields are given below.

======  ==================  ============================================
Bits    Field               Written
======  ==================  ============================================
9:0     next                next cell of the same priority list
17:10   destination bitmap  from the header, bit o for output o
21:18   copy count          number of bits set in the bitmap, then
                            decremented by every copy sent
27:22   owner               from the header
30:28   class               ``PRIO_CLASS`` field of the priority at admission
31      unused              0
======  ==================  ============================================

2.2 Pair allocation
===================

The two halves of one descriptor word form a pair, cells ``{bank, word, 0}``
and ``{bank, word, 1}``, and the store holds 512 pairs. Every pair belongs to
one list, so the two halves are consecutive cells of that list and one word
read gives two steps of it.

Each list p keeps a tail slot (the cell its next arrival takes), an open pair
and a reserved pair. A cell in half 0 links to half 1 of the same pair. A cell
in half 1 links to half 0 of the reserved pair, which then becomes the open
pair, and the list has no reserved pair until the allocator gives it one.
Every next pointer is therefore known when its own half is written, and no
write ever goes back to an old tail. A half-1 cell whose list has no reserved
pair waits in admission.

The allocator reserves at most one pair per cycle, for the lowest-numbered
list that lacks one. Reservation k tries bank k mod 4 first and then the
following banks in order, so that consecutive pairs spread over the banks. At
reset each list p holds open pair ``{p mod 4, p / 4}`` and reserved pair
``{p mod 4, 2 + p / 4}``, which leaves 496 pairs free.

=================
3 Write Pipeline
=================

Cycle n ends at core edge n, and a cell is accepted at edge 0. The table
below gives the path of one cell that never waits.

=====  ================  =====================================================
Cycle  Stage             Work
=====  ================  =====================================================
0      Acceptance        ``wr_valid`` and ``wr_ready`` high at edge 0, cell
                         enters the write port
1      Admission         header decode, checks, charge, cell index and next
                         pointer, entry in the visibility FIFO
2      Staging           cell and descriptor half enter the bank write
                         register (``cell_wreg``) at edge 2
3      Cell write        cell-store bank written at edge 3, descriptor half
                         enters ``desc_wreg``
4      Descriptor write  descriptor half written at edge 4, or later behind
                         count write-backs, and its descriptor-done tag pops
                         the visibility FIFO at the same edge, so
                         ``visible_tail`` of the list moves
=====  ================  =====================================================

3.1 Admission
=============

Admission works on the oldest cell in the write port. A cell whose
destination bitmap is 0 is consumed there with no charge, index, link or
write, and counted in ``STAT_EMPTY``. Any other cell is taken only when every
one of these holds:

* the occupancy of its owner and class is below ``LIMIT`` of the class,
* its list has a reserved pair, if the cell goes to half 1,
* the staging register is empty, or the cell in it moves on at this edge,
* the visibility FIFO has room.

Otherwise the cell waits in admission and is never discarded. The skid then
fills and ``wr_ready`` falls, because ``wr_ready`` is a register that is high
only while the write port can take one more cell. A taken cell gets its class
from ``PRIO_CLASS``, is charged to its owner and class, adds one to the held
count of its class, takes the tail slot of its list, and gets a copy count
equal to the number of bits set in its bitmap.

The room check does not look at the bank of the new cell. A staged cell moves
into its bank's write registers at an edge where they still have room after
the write of that cycle, that is, when fewer than two entries remain once the
oldest entry is written. If they have no room, the cell stays in the staging
register and admission waits until it moves. The staging register thereby
acts as a third entry shared by the four banks.

The charge reaches the occupancy and held counters one cycle after
admission, from a registered copy of the charge. Admission stays exact
because the limit flag ``at_limit`` takes the charge at once. At the edge
that takes a cell, the flag of its owner and class is set when the updated
count is at or above ``LIMIT`` less one, and not only at ``LIMIT``, so the
next cell of that owner and class is held in the next cycle if the charge
fills the counter. Credits arrive later still (section 4.4), which can only
hold a cell back, never let one past its limit.

3.2 Bank write registers
========================

Each bank has a write register of two entries, each holding a cell and its
descriptor half, behind the shared staging register of section 3.1. A read
always wins its cell-store bank, so the oldest entry is written in the next
cycle in which that bank has no cell-store read. The descriptor half is
written in the cycle after its cell, unless a count write-back of that bank
takes the descriptor write port at that edge. The half then waits in
``desc_wreg`` until the next edge without a write-back. The register never
overruns, because a new half is loaded only at the edge of a cell write, and
an edge with a cell write has no cell-store read and therefore no count
write-back (section 4).

The depth follows the usual result for a small queue served at a fixed rate,
in which most of the gain in efficiency comes from the second entry and little
from a third (Poikela, Readout Architecture for Hybrid Pixel Readout Chips,
section 2.12.1, Front-end efficiency and data buffering). The cycle model
checks the depth against the sustained rate (Moccasin-MCB Models, section
Write-Register Room Check).

3.3 In-order visibility
=======================

Cells become visible to the readers only in arrival order, and only after
both their data and their descriptor are written. The visibility FIFO holds
16 entries of the list and next pointer of every taken cell. It pops up to
two entries per cycle from its head while the head entry is written, and each
pop sets ``visible_tail`` of its list to the entry's next pointer. An entry
counts as written from the cycle in which its descriptor-done tag is
presented, which is the cycle whose closing edge writes its descriptor half,
so the pop and the descriptor write share one edge. The tag comes from
registers on the nominal clock, which foresee a count write-back of the next
cycle from the grant register, so a half held back by a write-back presents
its tag only in the cycle that writes it. A
reader's list p is not empty when its head differs from ``visible_tail[p]``.
A cell that waits in its bank write register therefore holds back every
later cell of every list, so no reader can step onto a cell whose data is
not yet in the store.

================
4 Read Pipeline
================

Each of the eight readers keeps a head pointer for each priority, and an
in-flight flag and a blocked flag for each of its lists. A cell is read in
five cycles, given below.

=====  ========  =============================================================
Cycle  Stage     Work
=====  ========  =============================================================
Q      Request   each reader chooses one list and registers its request at
                 edge Q
R      Grant     merge and one grant per bank into the grant register
R+1    Read      grant register drives the descriptor bank, which reads at
                 edge R+1 (every grant), and the bus order is registered
R+2    Resolve   copies, bus allocation, steps into the step registers, count
                 write-back at edge R+2, and the cell-store bank reads at edge
                 R+2 (no read for a descriptor-only grant)
R+3    Copy      cell data through the bus multiplexers into the ``rdN_``
                 registers at edge R+3, steps land in the heads, release
                 check and credit compare
=====  ========  =============================================================

Every stage starts from registers. The request is registered, so the merge
and the round-robin choice start from flip-flops. The grant is registered,
and the macros read at a later edge, driven from registers, because the
request path through the merge does not reach the macro address pins within
one cycle. The cell-store bank reads one edge after the descriptor bank, so
the bus allocation, which depends on the bitmap just read, is registered in
the resolve cycle and the cell data cross the bus multiplexers in a cycle of
their own.

A list is in flight from its request cycle until its resolve cycle ends.
The step of the resolve is registered and lands in the head at the end of
the next cycle, and in that cycle the request logic and the release check
take the stepped cell from the step register, so the list can be requested
again at once. One reader therefore reads a list at most once in four
cycles and steps it by at most two cells, and traffic of a single priority is
held to 250 cells per 1,000 cycles when its readers need both halves of its
pairs, and to 500 at best (Moccasin-MCB Design Review, row V2). A request that is not granted frees its list in the cycle after the
grant. The first-copy latency is nine cycles, as cycles 5 to 9 after
acceptance are the request, grant, read, resolve and copy of a cell made
visible at edge 4.

4.1 Requests
============

A reader requests the head of its highest-priority list that is not empty,
not in flight and not paused for it. Priority 7 is the highest. If there is
none, it requests the head of its highest-priority list that is not empty,
not in flight, paused and not blocked, as a descriptor-only request. A paused
reader thereby steps past cells that are not addressed to it, and its pause
stops only its own copies.
The choice is registered at the end of the request cycle with the cell, the
list and the descriptor-only mark, and the arbiter works on it in the next
cycle. A list is empty for a reader when its current head equals
``visible_tail`` of the list.

4.2 Bank arbiter
================

The arbiter merges requests for the same cell into one. Per bank it chooses
one reader in round-robin order among those whose requested cell lies in that
bank, and grants that cell to every reader that requested it. Each bank has a
pointer, reset to reader 0. The chosen reader is the lowest-numbered
requesting reader at or above the pointer, or else the lowest-numbered
requesting reader, and in every cycle in which the bank has a request the
pointer moves to the reader after the one chosen. The grant carries the row,
the list, the mask of granted readers, and a descriptor-only mark when every
granted reader made a descriptor-only request. A descriptor-only grant
leaves the cell-store bank free at its resolve edge, so a waiting write can
use it then.

4.3 Resolve and bus allocation
==============================

A granted reader is destined when its bit is set in the bitmap of the cell.
A destined reader gets no copy when its synchronized pause level is high in
the resolve cycle, or when the grant was descriptor-only. The other destined
readers compete for the four buses.

Only the cells that are read take part, so a descriptor-only grant is left
out. They are taken in bank order, starting from a bank that advances by one
every cycle and by one more every fourth cycle, five steps in four cycles.
The bank at which the order starts after a core reset is not specified,
because the order of copies across outputs is free (Moccasin-MCB Interface
Specification, section 9). A destined reader that got no bus asks again four
cycles later. If its bank grants it again each time, a plain rotation would
show it the same order at every try, and a stream of cells ahead of it could
hold it off for as long as the stream lasts. With the extra step the start
moves on by one bank between its tries, so its cell is first in the order,
and served, within four tries. The first cell in the order takes one bus for
each of its destined, unpaused readers, up to four, lowest-numbered readers
first. Each later cell takes one bus for each such reader if the copies of
all cells up to and including it, counted in full, come to four or fewer.
Otherwise it takes none, and neither does any cell after it. Only the first
cell can therefore be served in part. The copies take consecutive buses from
bus 0, in the bank order and, within a cell, in reader order. An output never
gets two copies in one cycle, because a reader holds at most one grant.

The bus order is computed from the grant registers in the read cycle and
registered, so that the resolve cycle starts from the descriptor read data.
The allocation (the bank and the reader of each bus, and the list and the
fit of each bank) is registered at the end of the resolve cycle. The
cell-store banks read at that edge, and in the copy cycle each bus register
takes the data of its bank, with the valid flag, output and priority decoded
from the allocation registers. A bus register whose allocation is not valid
keeps its data. Its output field is then 0, because no reader is allocated
to it, while its priority field can show the list of a bank whose copies did
not fit.

A granted reader steps to the next cell of its list when it is not destined
or when it got a copy. A destined reader that got no bus, or is paused,
stays on the cell and asks again. A paused destined reader also sets the
blocked flag of its list, which clears when its pause is lifted. The next
cell is the head plus one for half 0, and the next field of the descriptor
for half 1, except after a pair step (section 4.3.1). The step, the blocked
mark and the next cell of each reader are registered at the end of the
resolve cycle and land in the head and the blocked flags of the resolved
list one cycle later. Every reader of one grant that steps lands on the same
cell, so the readers of one priority stay on one cell and their requests
keep merging.

4.3.1 Pair step
---------------

One descriptor read returns both halves of a pair, so a grant of a half-0
cell can step its readers past the half-1 cell as well. In the read cycle
the grant of a half-0 cell is marked when the half-1 cell of its pair is
visible, that is when ``visible_tail`` of the granted list, as registered at
edge R, differs from the half-1 cell. Every grant is marked so, a
descriptor-only grant too, and the mark is registered at edge R+1 beside
the bus order. The half-1 descriptor is then in the array when the bank
reads at edge R+1, as the granted cell's own descriptor is (section 3.3). In the resolve cycle a marked grant takes a pair step when
no granted reader has its bit set in the half-1 bitmap, whether that
reader is paused or not and whether the grant is descriptor-only or not.
Each reader of the grant that steps then takes the next field of the
half-1 descriptor as its next cell. A reader that does not step stays on
the half-0 cell, as without the pair step.

The pair step is taken for the whole grant or not at all, so every reader
of the grant that steps lands on the same cell. A pair step skips only a
cell that none of its readers needs, and the copy count of the half-1 cell is neither read nor written
by it. With a half-1 cell that some granted reader needs, the grant steps
one cell, as before. The pair step is what lets an output that stands far
behind the others, after a long pause, step two cells in one read and catch
up (Moccasin-MCB Design Review, row V3). It does not change the rate of one
list, which still moves at most one pair in four cycles.

4.4 Copy count and bypass
=========================

Every grant that is not descriptor-only writes the count back. The new count
is the count read minus the copies sent, written at edge R+2 under a mask
that covers the count field of its own half (bits 32h + 21 to 32h + 18), so
that it never overwrites the other half. When the new count is 0 and at
least one copy was sent, the owner and class stored in the descriptor are
credited. The credit is decided in the copy cycle, from the count just
written back, which the bypass register holds, and from the allocation
registers, which show whether the bank sent a copy. It is registered at the
end of that cycle (``credit_*`` two cycles after the resolve), registered
again in decoded form in the accounting, and reaches the occupancy counter at
the edge after that.

The write clock of a descriptor bank is later than its read clock, so a read
at edge R+2 can reach the word before the write-back of that edge lands. A
bypass register per bank holds the count just written back and its cell
index, and is valid only for the read at the edge where that write lands. A
read of that half at that edge takes the bypass count in place of the array's.
Writes of the cell writer never load the bypass.

4.5 In-order release
====================

Cells leave their list only in list order, so that no reader can follow a
pointer into a cell that has been allocated again. Each list has a release
pointer, equal to its slowest head. The release check runs in the copy
cycle, on the current heads, which include the steps of the resolve still
held in the step registers.
When the granted cell equals the release pointer of its list and no head of
the list still equals it, the cell is released. When that grant took a pair
step and no head of the list equals the half-1 cell of the pair either, the
half-1 cell is released with it, and the release pointer moves to the next
field of the half-1 descriptor. Otherwise the release pointer moves to the
next cell of the released cell. It moves at the end of the check cycle. The
release is registered (``release_*`` two cycles after the resolve, with a
pair flag and the class of the half-1 cell beside the cell and its class),
and at the end of that cycle the held count of the stored class of each
released cell falls by one, so a held count can fall by up to eight in one
cycle, and a released half-1 cell returns its pair to the
free-pair bitmap. The allocator works from a registered free candidate per
bank, so a returned pair can be reserved from the second cycle after its
release.

A half-1 cell released with its pair has had every copy sent. The heads of
a list never stand behind its release pointer, and no head stands on either
half of the pair, so every head has passed the half-1 cell. A reader passes
a cell only with its copy, when it is not destined, or by a pair step, which
no destined reader takes. When a head still stands on the half-1 cell, only
the half-0 cell is released, and the half-1 cell is released by the check
of its own grant, as any other cell. Without the pair release a half-1 cell
that every reader passed by pair steps would never be granted again, and
would never leave its list.

How soon a cell is released after its last copy is free, because the
release waits for the slowest reader of its list to step past the cell. A
paused output holds every cell of that priority behind its head, so such
cells stay in the store even when all their copies have gone. They are no
longer charged to their owners, but they stay in the held count of their
class until released.

The order in which copies leave, and the outcome wherever two requests meet
on one resource, are stated in the Moccasin-MCB Interface Specification,
section 9 (Requests That Meet).

=============================================
5 Headroom Accounting and Pause Requests
=============================================

5.1 Counters
============

The accounting keeps an occupancy counter of 11 bits for each of the 64
owners and L classes, and a held counter of 11 bits for each class. The
counters change as listed below.

===============  ================================  ==========================
Counter          Increment                         Decrement
===============  ================================  ==========================
Occupancy        charge at admission               credit when the copy count
                                                   of a cell reaches 0
Held             charge at admission               release of the cell
===============  ================================  ==========================

A charge and a credit on one counter in one cycle both apply, through one
adder per counter. The registered flag ``at_limit``
is set when the registered occupancy, with the late charge that the counter
takes at the same edge and a charge made at that edge counted in, is at or
above ``LIMIT`` of its class. The credits of that edge are left out of the
flag, which therefore errs high for one cycle after a credit and never low.
The credit registers then drive the counters' adders alone: with the credits
in the compare, that path missed setup by 114 ps after the clock tree
(runs/r07, run 18). Admission reads it as described in
section 3.1, so that the charge of one cell is seen by the admission of the
next cell in the next cycle for any owner and class, even though the counter
takes the charge one cycle late.

5.2 XOFF and XON
================

The XOFF state of owner o and class c is set when its occupancy is at or
above ``XOFF`` of the class, or the held count of the class is at or above
``HELD_LIMIT``. It is cleared when the occupancy is at or below ``XON`` and
the held count is below ``HELD_LIMIT``. When both conditions hold, which
happens only if ``XON`` is set at or above ``XOFF``, the state is XOFF. A
class over its held limit is thereby in XOFF for every owner, so one paused
output can fill only the share of its class and no more.

The compares start from copies of ``XOFF`` and ``XON`` registered in the
accounting, next to the counters, as ``LIMIT`` less two is for the limit
flags (section 5.1). A write to ``XOFF``, ``XON`` or ``LIMIT`` therefore acts
one core cycle after the register takes it. The cycle cannot be seen at the
ports, because every write comes through the register port's crossing. The
copies were added after the RTL freeze because the configuration registers
drove the 64 compares of each class across the block, and the path from
``XOFF`` of class 0 into ``xoff_change`` missed placement timing by 93 ps
(run 25).

The reset values are derived as follows. An owner is one ingress port of
100 Gb/s, which sends at most 390.6 million 256-bit cells per second, or
0.368 cells per core cycle. A cell accepted at edge a is charged in the
cycle after a and counted at edge a + 2. Its owner's XOFF state changes at
a + 3, the change flag is set at a + 4, and the beat is loaded at a + 5 when
no other owner waits. A change waits behind at most 63 other owners' beats,
so the beat is loaded by edge a + 68, and an ingress that obeys it sends no
cell against it that is accepted at edge a + 70 or later (Moccasin-MCB
Interface Specification, section 4). At its port rate the owner therefore
sends at most 26 cells (0.368 times 69 cycles) after the cell that reaches
``XOFF``, up to 2 more can wait in the write port, and the interface allows
a burst of 20 cells above the port rate. ``LIMIT`` of 96 less ``XOFF`` of 48
leaves 48 cells of headroom, which covers these 48, so an ingress that
obeys every beat and the rate of section 4 never meets ``LIMIT``. ``XON``
of 32 gives 16 cells of hysteresis. An owner that sends more than that can
meet its limit, and its cell then waits in admission, which holds every
later cell on the write bus.

A held count can pass ``HELD_LIMIT`` by the cells taken while the 64 beats
of its class go out. The held count takes a charge at edge a + 2,
``held_full`` follows at a + 3 and the XOFF state at a + 4, so the last beat
is loaded by edge a + 69. The bus takes at most one cell per cycle, which
gives 70 cells accepted at edges a + 1 to a + 70 from an ingress that obeys
the beats, and the write port can hold 2 more, so a held count passes
``HELD_LIMIT`` by at most 72 cells. The bench measured 70.

Each list keeps up to five cells of the store outside the held counts: its
open pair, its reserved pair, and the half-0 slot of the pair at its
release point, whose half 0 has been released while its half-1 cell is
still held (section 4.5). The eight lists keep up to 40 cells.
``HELD_LIMIT`` is (1,024 - 40) / L less 72, rounded down to a multiple of 8
(416 at L = 2), so with every class 72 cells past its held limit the 40
cells of the lists still remain, and each class reaches its held limit, and
its owners XOFF, before the store runs out of pairs.

5.3 Pause request beats
=======================

A change flag per owner is set when any XOFF bit of that owner changes. The
pause request unit takes the next owner with its flag set in round-robin
order, sends one beat of that owner's current XOFF bits from its output
register, and clears the flag. A change in the cycle of the beat keeps the
flag set. After a core reset every change flag is set and the round-robin
starts at owner 0, so the first 64 beats restate owners 0 to 63 in order to
an ingress side that was not reset.

5.4 Pause levels
================

``pfc_pause`` carries one level per output and priority from the MAC pause
decoders. Each level is captured by a port register on ``clk_pfc`` and
crosses into the core through its own two-stage synchronizer. A level
that is high in the core stops new copies to that output and priority and
turns its requests into descriptor-only requests. Section 6.2 gives the
levels during and after a PFC reset.

==========================
6 Clocks, Modes and Resets
==========================

6.1 Clocks and modes
====================

The three clocks are asynchronous to each other in functional mode. They are
given below.

==========  ============  =======================  ============  ==============
Clock       Port          Functional period        Shift period  Reset
==========  ============  =======================  ============  ==============
Core        ``clk_core``  941.18 ps (1.0625 GHz)   10 ns         ``rst_core_n``
PFC status  ``clk_pfc``   1,280 ps (781.25 MHz)    10 ns         ``rst_pfc_n``
Register    ``clk_reg``   10 ns (100 MHz)          10 ns         ``rst_reg_n``
==========  ============  =======================  ============  ==============

The modes are ``func`` and ``shift``. In ``shift`` all three clock pins run at
100 MHz with ``test_mode`` high and ``scan_en`` high. Scan has 18 chains,
chains 0 to 15 on ``clk_core``, chain 16 on ``clk_pfc`` and chain 17 on
``clk_reg``, and no chain ends on the first stage of a synchronizer. The flops
with an asynchronous clear (the PFC reset synchronizer and the valid flag) are
not scanned. Wide enabled register banks are gated by ``mcb_clock_gate``
(``ICGx1_ASAP7_75t_R``) with ``scan_en`` on its test enable: the write port
entries, the cell write registers, the output data registers and the
configuration registers. In ``shift`` the hold checks on D of the scan
flip-flops and on ENA of the clock gates are dropped, because with
``scan_en`` high neither input reaches a shifted bit or gates a shift edge.
Both rest on the cells' views (``make check-scan-mux``).

The core clock enters at the middle of the south edge from the top-level
tree. Over every sink outside the two scheduled groups of section 7, the
macro read clocks and the cell-store write registers included, its insertion
delay must be at most 350 ps and its skew at most 80 ps.

6.2 Reset synchronizers
=======================

Each reset pin is asynchronous and active low, and enters its domain through
``mcb_reset_sync``. Every other flip-flop has a synchronous reset, because
ASAP7 has no scan flip-flop with an asynchronous clear. The synchronizers are
listed below.

==================  ==========  ================================  ================================
Pin                 Clock       Stages                            Outputs
==================  ==========  ================================  ================================
``rst_core_n``      core        three, sampled synchronously      ``port_enable`` on ``wr_ready``,
                                                                  ``rst_n`` to the core logic
``rst_reg_n``       register    three, sampled synchronously      ``port_enable`` on ``reg_ack``,
                                                                  ``rst_n`` to the register port
``rst_pfc_n``       PFC         asynchronous assertion, release   ``rst_n`` to the PFC logic
                                through three stages
``rst_pfc_n``       core        three, sampled synchronously      forces every pause level high
``rst_reg_n``       core        three, sampled synchronously      holds off register accesses
==================  ==========  ================================  ================================

``port_enable`` is low from the second stage until the third stage releases,
and ``rst_n`` is the third stage. The port takes the third stage from a
flip-flop of its own, because the third stage itself drives the whole reset
tree of the domain. No port output is driven from a first
stage or by an asynchronous clear. A port is closed from one edge before its
logic enters reset until that logic has left it, so no port accepts a
transfer while the logic behind it is in reset. With ``test_mode`` high
both outputs follow the pin.

A valid flag in the PFC domain is cleared asynchronously by ``rst_pfc_n`` and
set one ``clk_pfc`` cycle after the first capture of ``pfc_pause`` after the
release. It crosses into the core through its own synchronizer. The core
takes every pause level as high while its copy of the PFC reset is asserted
or the synchronized valid flag is low, whether ``clk_pfc`` runs or not.

This force is formed from the last stages of the two synchronizers, never
from a first stage, and both ``mcb_sync`` instances stay whole. Each of the
eight readers registers its own copy of the force and uses it in its request
choice, so the readers see the force one core cycle after the resolve does,
and all eight copies agree. The resolve (section 4.3) takes the force
straight from the last stages, so the PFC reset stops copies at the ports
as early as before. A reader that requests in the cycle where the two
disagree only waits: at assertion its normal request meets a forced resolve
and the reader stays on the cell and blocks, and at release its
descriptor-only request gets no copy and the next request is normal. The
register was added after the RTL freeze because the force from the core copy
of ``rst_pfc_n`` through the request choice of every reader failed placement
timing by 111 ps (run 25).

The pause port register is set to all ones by the PFC reset, so a PFC reset
can only raise the levels in the core. The levels and the force cross through
separate synchronizers, and a cleared level could otherwise reach the resolve
one cycle before the force and let one copy out to an output that is paused
at its pin. If ``clk_pfc`` is stopped, the register keeps its last levels,
which never lowers them, and the cleared valid flag forces the core.

6.3 Reset of one domain
=======================

A reset of one domain alone leaves the others running. The edge counts at
each port are in the Moccasin-MCB Interface Specification, section 8 (Reset
Behaviour). The effect of each reset is given below.

==============  ============================================  ============================================
Reset           Its own domain                                The other domains
==============  ============================================  ============================================
``rst_core_n``  every stored cell, copy, list, counter,       PFC sampling goes on. A register access
                threshold and statistic returns to its reset  acknowledged in the first register cycles
                value, and every change flag is set.          of the reset may have been performed before
                                                              it and undone by it, so the host repeats
                                                              such a write. A later acknowledge follows
                                                              an access performed after the reset, and a
                                                              write may be performed twice.
``rst_pfc_n``   the pause port register is set to all ones    every pause level is taken as high, so no
                (every level paused) and the valid flag is    copy is sent. Cells are still accepted and
                cleared. Levels sampled before the reset are  charged, and the held limits bound them.
                never used after it.
``rst_reg_n``   the handshake state of the register port is   no register is written and no access
                cleared.                                      starts. Registers keep their values and
                                                              the statistics keep counting.
==============  ============================================  ============================================

6.4 Crossings
=============

Each pause level and the valid flag cross into the core through a
two-stage ``mcb_sync``. The register request crosses into the core and the
acknowledge back to ``clk_reg`` through ``mcb_sync``, while the address,
write data and read data are held stable under them and cross as qualified
data. The reset copies cross through ``mcb_reset_sync``.

In the core the register port takes two cycles per access. In the first the
access is performed, and the register block and the accounting each select
their part of the read data into a register of their own (the occupancy
counter beside the counters). In the second the final choice is loaded into
the response register and the done level rises. Every source is thus read
as it stood in the access cycle. The pipeline register was added after the
RTL freeze because the path from an occupancy counter through the read
multiplexer into the response register missed placement timing by 87 ps
(run 25).

A core reset clears the done level and the served flag, and an access whose
request is still seen after the reset is performed again. The register side
may already have sampled the done level that the reset cut, and may be
loading the response register. The response register therefore keeps the
data of the first done level of a request until the request falls, and a
repeated access loads it only if no done level has been raised for the
request. A flag beside the done level records that one has, and clears when
the request falls. Neither has a core reset.

The readback registers of the register block and the accounting decode the
address, which is ``clk_reg`` data, so they load only in the access cycle,
on ``access_valid``. That enable follows from the synchronized request, and
the address has then been held for at least three core periods. Paths from
``clk_reg`` into the readback and response registers are therefore bounded
to two core periods, and every other path from ``clk_reg`` into the core to
one. The enable was added after run 32, in which the readback registers
loaded in every cycle. The crossings check failed on them, and the routed
path from the address into ``occupancy_value`` missed the one-period bound
by 48 ps.

6.5 Core clock tree
===================

The core clock enters at the middle of the south edge. With the macro pairs
at the west and east edges (section 8.2), its registers stand in the region
of 122.7 µm between the descriptor columns, in the bands above and below the
pairs, and in the pin channels of the pairs. The flow builds the tree of
``clk_core`` itself, from the pin outward. A root buffer stands at the pin.
The free-running registers hang on one tree below it, and each clock gate
drives a tree of its own, built the same way. The gates are fed by feed
buffers beside them, each with a driver beside the root. Every branch from
the root is then delayed at its head until it ends with the others. The
levels are given below, and every cell is SLVT.

====================  ============  =======================================  ================================
Level                 Cell          Placed at                                Drives
====================  ============  =======================================  ================================
Root                  ``BUFx24``    the ``clk_core`` pin, first row          top level of the register tree,
                                                                             feed drivers
Feed drivers          ``BUFx24``    beside the root                          one feed, through repeaters
Feeds                 ``BUFx24``    centre of the gates that lie within      those gates
                                    25 µm of each other
Clock gates (24)      ``ICGx4``     where placement put them, or the centre  the gate's tree
                                    of their registers when these lie in a
                                    row at most 30 µm wide
Upper levels          ``BUFx24``    centre of their part (register tree),    up to six parts
                                    the point of their part nearest the
                                    driver (gated trees)
Last two levels       ``BUFx16f``   as above, leaves at the centre of at     up to six parts, or at most 20
                                    most 20 registers within 40 µm           registers (leaves)
                                    (half-perimeter)
Repeaters             ``BUFx24``    along a branch longer than 130 µm        the next level
Balance stages        ``BUFx16f``   head of a branch of the root             the branch
Leaf delays           ``BUFx2``,    ahead of a leaf whose port registers     the leaf
(trim stage)          ``HB1xp67``   come over 30 ps before the mean, on
                                    the routed wires
Late-branch           ``BUFx24``    halfway along a routed wire that takes   the far loads of that wire
repeaters (trim                     over 40 ps to a load, on the way to a
stage)                              register later than 335 ps
====================  ============  =======================================  ================================

A tree over n registers has the fewest levels that hold n with leaves of 20
and six parts a level, so the register tree of ``clk_core`` (5,733
free-running registers) has five levels and a gate of up to 720 registers
three. Each level splits its registers in two, and each half again, across
either side of their box at the cut whose larger box is smallest, within the
count that the levels below can hold. A part therefore does not span a macro
or the gap between two rows of registers. Every branch of one level gets the
same number of repeaters, so the registers of one tree pass the same number
of stages. In a gated tree each buffer stands at the point of its part nearest
its driver, because the gated registers are scattered (the stage gate's span
180 by 107 µm) and a buffer at the centre of each part made the clock run out
and back at every level.

The branches are balanced at SS on placement estimates. A branch that holds
registers outside the groups is delayed by whole stages until its latest
register is within 20 ps of the latest of all. A branch that holds only
cell-store write registers (whose gates stand round the west and east
pairs) is brought to the mean arrival of the registers outside the groups.
When that mean is later by more than 10 ps, every other branch is delayed
alike first, since these registers stand at the nominal arrival. The group
stage then balances single leaves.

The stock tree builder was not kept. It put the 24 gates on a tree of their
own, rooted at their centre 77 µm from the pin, and then delayed every other
branch by up to four buffers to match the slowest gated tree. Its cluster
diameter is measured after the sink region is scaled to a unit square, so on
a region as thin as a read bus along the pins (196 by 8 µm) it does not bind,
and leaves of that bus spanned 196 µm (run record r14).

The arrivals at SS along the tree are given below, on placement estimates
after hold repair unless stated otherwise (tree trial C, run record r14).

==================================  ====================
Point                               Arrival at SS
==================================  ====================
Root output                         38 ps
Clock gate inputs                   125 to 216 ps
Latest register of each branch,     235 to 295 ps
before balance
Registers outside the groups        254.7 to 312.2 ps
Same, on global-route parasitics    262.2 to 317.0 ps
Limit                               350 ps
==================================  ====================

The global route moved the latest register by 4.8 ps, since no clock wire
is longer than a branch of 130 µm or a leaf of 40 µm. The 33 ps left to the
limit was the margin for extraction after the detailed route. The skew outside the groups is 57.5 ps on placement
estimates and 54.7 ps on global-route parasitics, against 80 ps.

The extraction after the detailed route showed more than that margin. On
run 36 (record r18) the latest register outside the groups came at
356.7 ps and the skew was 88.2 ps, since the router took one wire of the
stage gate's tree 36 µm north and back, above the read-bus registers along
the south edge: 160 µm of wire for
loads 85 µm from their driver, 54 to 58 ps where placement estimated 14.
The trim stage, which works on the routed database, therefore changes the
tree on the extracted wires: it delays the leaves whose
port registers come more than 30 ps before the mean (sign-off holds every
port register within 5% of the period of it), and it puts
a repeater halfway along any routed wire that takes over 40 ps to a load on
the way to a sink later than 335 ps (record r19). On run 37 one such
repeater took the latest register from 356.7 to 345.9 ps and the skew
outside the groups to 78.4 ps at SS, on sign-off's parasitics. The macro
read clocks and the cell-store write registers count among those sinks. A
late sink behind a delay stage of the group stage loses that stage when
every sink behind it stays within the skew, and a leaf whose sinks come
more than 70 ps before the latest sink gets a delay buffer (record r23).

Every clock pin must see at most 60 ps of slew at TT, which leaves of at most
20 registers within 40 µm meet. The branch drivers of the group stage are
sized by their load: ``BUFx16f`` above 16 loads, ``BUFx12f`` above 6 and
``BUFx4`` below. The macro clock pins are left off the tree, which would
otherwise clock them apart from the registers, and hung on it afterwards by
a ``BUFx12`` each. A cell-store pin, at the end of up to 60 µm of wire from
its bank's first write-register gate, gets a second ``BUFx12`` beside the pin.

==========================
7 Scheduled Clock Groups
==========================

Two groups of core sinks are balanced as branches of their own and clocked
late on purpose. Each offset is built by a delay on the
group's branch after the tree, so every offset is positive, and every register
that launches into a late group's wide data pins sits in that group. The
groups and their offsets, fixed from the trial placement at L = 2
(runs/r03), are given below.

==============  =====================================  =========  ==========================================
Group           Sinks                                  Intended   Path it serves
                                                       at SS
==============  =====================================  =========  ==========================================
``desc_write``  descriptor ``wclk`` (4),               +120 ps    count read, decrement and write-back, which
                ``desc_wreg*``, ``bypass*``                       gains the difference of the two offsets
``accounting``  ``occupancy*``, ``at_limit*`` in       +120 ps    credits and charges into the counters and
                ``u_accounting``                                  their limit flags
==============  =====================================  =========  ==========================================

The plan's first estimates were +120 and +80 ps, and +60 ps for a third
group of the cell-store clocks, the descriptor read clocks and the
cell-store write registers. That offset was meant for the path from the
grant to the macro address, but the grant is now registered ahead of the
macros (section 4), so a late bank clock only delays the read data into the
resolve and copy cycles. At the trial placement it cost 70 ns of total
negative slack and relieved no path, so those sinks stand at nominal
arrival, form no group, and count toward the insertion delay and skew of
section 6.1. The accounting offset moved to +120 ps
because the credit paths into the limit flags were 145 ps short at +80 ps,
while the paths out of the group kept more than 90 ps. Each offset must stay
within 150 ps of nominal arrival and be achieved within 20 ps of its intent.
The achieved offsets are reported from extracted timing at both corners and
entered in the table below.

==============  =========  ==================  ==================
Group           Intended   Achieved at SS      Achieved at FF
==============  =========  ==================  ==================
``desc_write``  +120 ps    +120.7 ps           +67.0 ps
``accounting``  +120 ps    +118.3 ps           +68.9 ps
==============  =========  ==================  ==================

The achieved offsets are the mean arrival of each group less the mean of the
nominal sinks, from ``make clock_report`` on the parasitics that sign-off
extracted from run 45's final database (runs/r23). Within each group the
arrivals spread from 102.6 to 139.2 ps (``desc_write``) and from 96.3 to
139.2 ps (``accounting``) at SS. The nominal sinks, the macro read clocks
and the cell-store write registers among them, arrive from 277.0 to
348.4 ps at SS, a skew of 71.4 ps, against the limits of section 6.1. The
branches are built at the slow corner, so the fast-corner offsets are about
55% of the slow ones.

The offsets cost time on the paths that leave a late group for a nominal
one. The bypass count into the resolve cycle and into the credit loses
120 ps, and the limit flags into the write port lose 120 ps. These paths are
budgeted in section 9.

=============
8 Floorplan
=============

8.1 Outline
===========

The outline is a rectangle of 2.2 to 1, long side south, at 52% starting
utilization, where utilization is the area of standard cells and macros over
the core area. It is derived from the first synthesis at L = 2 (section 11)
and is fixed at RTL freeze. The area that it is derived from is given below.

======================================  ===========  ===========
Item                                    Count        Area (µm²)
======================================  ===========  ===========
``fakeram7_256x256``, 33.25 x 84.0 µm   4            11,172
``fakeregfile_128x64``, 8.36 x 33.6 µm  4            1,124
Standard cells as synthesized, L = 2    69,961       8,790
Scan flip-flops over plain ones         10,194       744
Total                                                21,830
======================================  ===========  ===========

The scan row is the area that the scan stage adds when it replaces each plain
flip-flop by a scan flip-flop (about 0.073 µm² each). The core area is
21,830 / 0.52 = 41,981 µm², so the height is (41,981 / 2.2)^1/2 = 138.1 µm.
Snapped to the placement grid (rows of 0.27 µm, sites of 0.054 µm) the core
is 304.128 µm by 138.24 µm, 5,632 sites by 512 rows, at 51.9% utilization,
inside a die margin of 2.16 µm. Coordinates below are in µm from the
south-west corner of the core.

The outline is fixed at RTL freeze with the RTL of d637cfd, whose synthesis
(run 20) gives the areas below. The same core then holds 52.8%, so the
outline stands unchanged.

======================================  ===========  ===========
Item at RTL freeze                      Count        Area (µm²)
======================================  ===========  ===========
Macros, as above                        8            12,296
Standard cells as synthesized           74,033       9,145
Scan flip-flops over plain ones         10,230       747
Total                                                22,188
======================================  ===========  ===========

The starting utilization is read from the database that scan insertion
leaves, before any repair. Since commit afd7935 the floorplan stage first
removes the buffers that the mapper inserts for the clock period without
placement, and the resizer buffers each net again at placement, where its
loads' places are known. The pair step of design review row D13, an RTL
change after freeze, added 2,020 synthesized cells (217 µm²): with the
mapper's 6,540 buffers (about 500 µm²) the starting utilization of its
netlist read 54.2% (run 38), over the band of 50 to 54% that the floorplan
check holds; without them it reads 53.0% (the floorplan check of the CI run
at 14ec83d, the flow of run 45). The outline stands unchanged.

======================  ==================  ===========
Outline                 Width x height      Area (µm²)
======================  ==================  ===========
Die                     308.448 x 142.560   43,972.3
Core                    304.128 x 138.240   42,042.7
======================  ==================  ===========

8.2 Macro placement
===================

The cell-store banks sit in two mirrored pairs against the west and east
edges of the core, with their tops 27 µm below the north edge, under a band
of rows that runs the full width of the core (design review row D5). The
pins of each macro lie on one side, so in each pair the outer bank is
mirrored and both pin edges face a shared vertical channel of 16 µm. The
four descriptor banks stand in two mirrored columns of two, each abutting
the inner cell bank of its pair and facing the logic between the pairs.
Every macro has a placement keep-out of 2 µm on the sides that face the
core. The positions read back from the floorplan database are given below,
in µm from the south-west corner of the core.

========================  ===========  ===========  ===========
Instance                  x (µm)       y (µm)       Orientation
========================  ===========  ===========  ===========
``u_cell_store.bank[0]``  0.000        27.264       MY
``u_cell_store.bank[1]``  49.250       27.264       R0
``u_cell_store.bank[2]``  221.628      27.264       MY
``u_cell_store.bank[3]``  270.878      27.264       R0
``u_desc_store.bank[0]``  82.500       77.664       MY
``u_desc_store.bank[1]``  82.500       44.064       MY
``u_desc_store.bank[2]``  213.268      77.664       R0
``u_desc_store.bank[3]``  213.268      44.064       R0
========================  ===========  ===========  ===========

The pairs stand at the edges because the macros block M1 to M4, which leaves
M6 as the only horizontal layer over them. With the pairs 55 µm from the
centre (runs 17 to 25) the accounting was placed in the west region behind
the west pair, and its nets to the centre crossed the pair on M6 alone. At
its placement the global router could not clear that crossing (section
8.5). With the pairs at the edges the logic stands in one region of
122.7 µm between the descriptor columns, together with the bands above and
below the pairs, and only the pairs' own data crosses a pair.

The read data pins of a cell bank lie in its lower 37 µm, so read data leaves
each channel southward into the band of 27.3 µm along the south edge,
below the macros. The crossbar multiplexers and output registers sit in that
band under their pins, and the arbiter and readers sit in it under the
descriptor columns. The write data, address and clock pins lie in the upper
47 µm, so the cell write registers of each pair and the write bus sit in the
north band and enter the channel from above. The pin channels themselves
carry wires only. The macros block M1 to M4 only, so signals cross them on M5
to M7, and M6 is the only horizontal layer over them; that is why the write
registers do not stand beside the macros' outer edges.

The register port sits in the north band under its pins, and the write
port and crossbar in the south band. The pause input registers and
synchronizers sit at the north-east corner under their pins, and the pause
request registers at the south-east end.

8.3 Pins
========

At L = 2, 1,353 pins sit on the south edge, in the egress crossbar's order from
west to east, and the project writes its pin file from the rules below:

* the write bus: ``wr_valid``, ``wr_ready``, ``wr_header[0..31]``,
  ``wr_data[0..255]``,
* the four read buses, interleaved bit by bit. Bus position j runs over
  ``valid``, ``output[0..2]``, ``priority[0..2]`` and ``data[0..255]``, and
  each position holds ``rd0_`` to ``rd3_`` in order,
* ``clk_core`` and ``rst_core_n`` between the two halves of the read bus
  pins, which is the middle of the edge (x = 152.06 µm),
* the pause requests: ``pr_valid``, ``pr_owner[0..5]``, ``pr_xoff[0..L-1]``.

The north edge holds two groups at its two ends. The west group starts
at the west end of the core and holds the register port (``clk_reg``,
``rst_reg_n``, ``reg_req``, ``reg_we``, ``reg_ack``, ``reg_addr``,
``reg_wdata``, ``reg_rdata``) followed by ``scan_en``, ``test_mode``,
``scan_in`` and ``scan_out``. The east group ends at the east end of the core
and holds ``clk_pfc``, ``rst_pfc_n`` and ``pfc_pause[0..63]``. Pins on both
edges are on M5. The pin counts and pitches of the pin file are given below.

=====================  =====  ===========  ===========
Group                  Pins   Span (µm)    Pitch (µm)
=====================  =====  ===========  ===========
South, write bus       290    41.8         0.144
South, read buses      1,054  202.4        0.192
South, pause requests  9      1.7          0.192
North west             119    22.8         0.192
North east             66     12.7         0.192
=====================  =====  ===========  ===========

8.4 Layers and power grid
=========================

Signals route on M2 to M7, and M8 and M9 carry the supply alone. The grid
has M1 and M2 rails along the rows, vertical M5 straps, and a mesh of
horizontal M8 and vertical M9 straps whose M9 straps are the block's supply
pins. M6 and M7 carry no strap, and the M5 straps reach M8 through short via
stacks. Over each macro, M5 straps cross the macro's M4 supply bars and join
every M8 strap of their net that passes over it.

The limit is a static drop of 3% of the typical supply (0.7 V), the corner of
sign-off's drop analysis, so 21 mV on each net. The block is one flat level,
so the whole limit applies to its own grid. The level above feeds each net at
the 14 points on M9 that the sign-off configuration names as sources: columns
43.2 µm apart (``VSS`` from x = 14.96 µm, ``VDD`` 3.2 µm east of each) in
two rows at y = 35.64 and 106.92 µm. Every feed point lies on an M9 strap of
its net.

8.4.1 Load
----------

The grid carries the workload power of the sign-off run of run 20. Sign-off
adds each macro's full-rate figure to its Liberty power, and a macro's
Liberty power is mostly its clock pins, which toggle in every cycle of
``clk_core`` (1.35 pJ an edge). The load per net, as the own analysis of
run 27 splits it (section 8.4.6), is given below.

===================================  ==========  ============  ==============
Part                                 Power (mW)  Current (mA)  Area (µm²)
===================================  ==========  ============  ==============
Cell-store macros, each              12.0        17.1          2,793
Descriptor macros, each              8.8         12.6          281
Standard cells, clock pins, leakage  12.6        18.0          29,750
Standard cells, data switching       24.4        34.8          (same)
Block                                120.3       171.8         42,043
One feed point, mean                             12.3
===================================  ==========  ============  ==============

Run 45 (runs/r23) carries 122.39 mW, 174.8 mA a net, and its feed points
supply 9.1 to 16.7 mA of ``VDD`` and 9.0 to 18.0 mA of ``VSS`` each
(``make feed-currents``), with a drop of 1.82% and 1.53% (run 37, release
1.0: 121.81 mW, 2.05% and 1.81%).

The macros draw 69% of the current on 29% of the area, and the four
descriptor macros, which stand in one column across the middle of the core,
draw 45 µA/µm², 25 times the mean of the standard cells.

The sign-off run of run 45 gives 122.4 mW at TT on the workload. Its split
by ``scripts/power_split.py`` is given below. The macros' part rests on
their typical views and the assumed full-rate power of the limits file
(9.0 mW a cell-store macro and 3.0 mW a descriptor macro), so it is an
estimate.

===================  ==========  ==========  ==========  ==========
Part                 Internal    Switching   Leakage     Total
                     (mW)        (mW)        (mW)        (mW)
===================  ==========  ==========  ==========  ==========
Macros               82.32       1.24        1.031       84.59
Clock network        1.97        1.39        0.013       3.38
Registers            10.38       0.64        0.029       11.05
Other logic          13.06       10.02       0.295       23.38
Block                107.73      13.29       1.367       122.39
===================  ==========  ==========  ==========  ==========

8.4.2 Layer resistance
----------------------

The resistance of each layer is the platform's resistance per length at the
layer's minimum width in the technology LEF, so their product is the sheet
resistance. The platform gives none for M8 and M9, and sign-off takes
10 Ω/µm for both. The extraction rules give 8.45 and 8.89 Ω/µm, 16% and 11%
lower, so the budget uses sign-off's figure. The values are given below.

=====  ==================  ======  ======
Layer  Minimum width (µm)  Ω/µm    Ω/sq
=====  ==================  ======  ======
M1     0.018               70.4    1.27
M2     0.018               46.2    0.83
M4     0.024               20.3    0.49
M5     0.024               19.3    0.46
M6     0.032               11.9    0.38
M7     0.032               12.5    0.40
M8     0.040               10.0    0.40
M9     0.040               10.0    0.40
=====  ==================  ======  ======

A cut has 17.2 Ω on V1 to V3, 11.8 Ω on V4 and V5, 8.2 Ω on V6 and V7 and
6.3 Ω on V8.

8.4.3 Straps
------------

The straps and the rules that bound them are given below. Widths are legal
widths of each layer, and spacings are those of the technology LEF's spacing
table and the rule deck for straps of that width.

==========================  ==========  ==========  ==========  ==========  ================================
Straps                      Direction   Width (µm)  Pitch of a  Space to    Bound by
                                                    net (µm)    the other
                                                                net (µm)
==========================  ==========  ==========  ==========  ==========  ================================
M1, M2 rails                horizontal  0.018       0.54        0.252       cell rails
M5, rows of cells           vertical    0.120       5.4         0.072       LEF58_WIDTHTABLE, M5.W.3
M5, cell-store macros       vertical    0.216       5.4         0.072       LEF58_WIDTHTABLE, M5.W.2, M5.W.3
M5, descriptor macros       vertical    0.216       1.35        0.072       as above
M8                          horizontal  1.900       5.94        1.000       MAXWIDTH and M8.W.5 (2 µm),
                                                                            SPACINGTABLE and M8.S.8 (1 µm)
M9                          vertical    2.000       7.2         1.200       M9.W.5 (2 µm), SPACINGTABLE
                                                                            and M9.S.8 (1 µm)
==========================  ==========  ==========  ==========  ==========  ================================

The pitches follow the feed points. The feed columns are six M9 pitches
apart, so each is the centre of a strap of its net. The feed rows are
71.28 µm apart, twelve M8 pitches, so each row lies in the 1 µm gap of an M8
pair with ``VSS`` below and ``VDD`` above, and every feed point is 0.5 µm
from the crossing of its net. The M8 pairs leave 1.14 µm between them. Each
net's mesh then has a sheet resistance of 0.4 x 5.94 / 1.9 = 1.25 Ω/sq along
M8 and 0.4 x 7.2 / 2.0 = 1.44 Ω/sq along M9.

8.4.4 Cuts and stacks
---------------------

The via arrays of the grid are given below. Their cut pitches keep the rule
deck's cut spacing, which for V6 is wider than the technology LEF's, and
the flow stops when a grid via breaks it.

====================  ==========  ==========  ==========  ==========  =========================
Connection            Cuts        Cut (nm)    Pitch (µm)  Array       Bound by
====================  ==========  ==========  ==========  ==========  =========================
M1 to M2              V1          18 x 18     0.036       the rail    LEF
M2 to M5              V2, V3, V4  18 to 24    0.036 to    1 x 3,      LEF
                                              0.058       1 x 2
M4 to M5, macros      V4          216 x 24    0.058       2 x 1       LEF bar cut class
M5 to M8, rows        V5, V6, V7  24 x 32,    0.078       4 x 1       V5.S.1-2-3 (33 nm),
                                  32 x 32                             V6.S.1-2-3 and
                                                                      V7.S.1-2-3 (45 nm)
M5 to M8, macros      V5, V6, V7  as above    0.078       8 x 3       as above
M8 to M9              V8          40 x 40     0.114       16 x 18     V8.S.1-2 (57 nm),
                                                                      M8 MINIMUMCUT
====================  ==========  ==========  ==========  ==========  =========================

The V8 pitch of 0.114 µm is the one that sign-off's comparison of the GDS
with the database accepts on this kit. A stack from M5 to M8 limited to four
or eight cut rows has pads of 0.29 and 0.60 µm on M6 and M7, where pads under
the whole M8 strap would close every M6 track beneath it. Over the macros,
where M6 is the only horizontal signal layer, the stacks then close about a
fifth of the M6 tracks. The share of the global router's capacity that the
grid takes from M2 to M7, of the capacity that the macros leave, is given
below (run 27).

=====  ===============
Layer  Taken by the
       grid (%)
=====  ===============
M2     13.5
M3     3.6
M4     1.7
M5     7.2
M6     1.6
M7     0.4
=====  ===============

8.4.5 Drop budget
-----------------

The mesh is fed at points. A point that carries I into a square mesh of
pitch a and sheet resistance R, and serves a region of the area of a disc of
radius R\ :sub:`c`, drops ΔV = (R I / 2π)(ln(R\ :sub:`c` / a) + 1.12) to the
farthest load, where 1.12 is γ + 1.5 ln 2 for the mesh next to the point,
less 0.5 for a load spread over the region. With I = 12.3 mA, R = 1.34 Ω/sq
(the geometric mean of the two directions), a = 6.5 µm and
R\ :sub:`c` = (43.2 x 71.28 / π)^1/2 = 31.3 µm, the drop is 7.0 mV. The feed
point lies 1.45 µm from the centre of its crossing on a strap of 0.2 Ω/µm,
which adds 1.8 mV when half its current flows that way. A load that is
spread evenly would thus drop 8.8 mV in the mesh. The macros concentrate it
in the middle of the core, so the mesh is budgeted from the own analysis
(section 8.4.6) instead.

Below M8, in the rows of cells, a rail pair (27.9 Ω/µm, 1.0 µA/µm between M5
straps 5.4 µm apart) drops 0.1 mV, the cuts to M5 (20 Ω, 5 µA) 0.1 mV, an
M5 strap (3.9 Ω/µm, 10 µA/µm between stacks 5.94 µm apart) 0.2 mV and a
stack of four cut rows (7.1 Ω, 57 µA) 0.4 mV, 0.8 mV in all. A descriptor
macro feeds 12.6 mA through about 34 stacks of 24 cuts a net (1.2 Ω), which
drop 0.4 mV, its six M5 straps (2.1 Ω/µm) 0.6 mV and the M4 to M5 cuts
0.3 mV, 1.3 mV in all.

The budget shares out the 21 mV as below. The last column gives the own
analysis of run 27 at the worst cell of each net, the descriptor macro
``u_desc_store.bank[1]``.

==================================  ==========  ==========  ===============
Part                                Estimate    Budget      Run 27, VDD /
                                    (mV)        (mV)        VSS (mV)
==================================  ==========  ==========  ===============
M8 and M9 mesh, from the feed       8.8 (a)     15          14.1 / 13.7
Below M8: rails, cuts, M5, stacks   1.3         3           2.0 / 1.8
Reserve                                         3
Total                                           21          16.1 / 15.5
==================================  ==========  ==========  ===============

(a) for a load spread evenly over the core.

The mesh part is the drop of the whole grid less the drop with M8, V8 and M9
taken as ideal. The reserve covers the uneven switching power of the
workload, which the own analysis spreads evenly, and the difference between
the own analysis and sign-off's. On the grid of run 20 the own analysis
read 10.26% and 10.49% where sign-off's run 20 read 10.07% and 10.21%, at
the same descriptor macros, so it reads about 2% of the drop high. The
block's own drop leaves 4.9 mV (0.7%) for the level above, if the limit is
to be shared.

8.4.6 Own analysis
------------------

``make check-ir`` checks the grid before routing, on the placed database
(``IR_DB``). It solves each net in OpenROAD's static analysis with the feed
points of the sign-off configuration as sources at 0.7 V, the platform's
layer resistance and 10 Ω/µm on M8 and M9. Each cell draws its Liberty power
at the typical corner with every data pin still, which is the clock pins'
power at the functional clock periods and the leakage, and each macro draws
its full-rate figure on top. The rest of the power of the last sign-off run
(``runs/signoff.csv``) is the data switching, and is spread over the
standard cells in proportion to their area, together with the switching of
the gated clock nets, which before the tree would sit on the clock gates
alone. The check fails when either net drops more than the limit, when a
feed point lies on no M9 strap of its net, and when any input, report or
figure is missing. It also reports the share of the global router's
capacity that the grid takes on M2 to M7.

8.5 Routing budget
==================

Signals route on M2 to M7. The preferred directions alternate, with M2, M4
and M6 horizontal, and M3, M5 and M7 vertical. The macros block M1 to M4,
so over them M6 is the only horizontal layer. The track densities and the
share that global routing may use are given below. The reserves on M2 and
M3 stand for the cells' pin access and the end-of-line keep-outs that the
global router does not model. The detailed route of run 20, with reserves of
0.30, 0.15 and 0.05 on M2 to M4, failed on exactly those rules in the bands
(runs/r08).

=====  ===========  ================  ============  ===================
Layer  Direction    Tracks per µm     Reserve       Usable per µm
=====  ===========  ================  ============  ===================
M2     horizontal   25.9 (7 a row)    0.50          13.0
M3     vertical     27.8              0.35          18.1
M4     horizontal   20.8              0.10          18.8
M5     vertical     20.8              0             20.8
M6     horizontal   15.6              0             15.6
M7     vertical     15.6              0             15.6
=====  ===========  ================  ============  ===================

The demand is counted on the placed database by ``scripts/routing_budget.tcl``
as the nets whose pins lie on both sides of a cut and inside the region
that the cut crosses. Each band is cut vertically every 10 µm and its worst
cut is reported. Each pin channel is cut at its two mouths. The table gives
the count on run 24's placement (the pairs 55 µm from the centre, channels of 12 µm and
a north band of 24 µm) against the raw tracks of the layers that run across
the cut, before the power straps and the reserves.

======================  ==========  ==============  ==========  =========
Cut                     Depth (µm)  Layers          Tracks      Nets
======================  ==========  ==============  ==========  =========
North band, x = 72      24.0        M4, M6          875         829
South band, x = 72      30.2        M4, M6          1,102       838
West channel, south     12.0        M3, M5, M7      771         601
West channel, north     12.0        M3, M5, M7      771         561
East channel, south     12.0        M3, M5, M7      771         743
East channel, north     12.0        M3, M5, M7      771         452
======================  ==========  ==============  ==========  =========

The north band and the south mouth of the east channel need over 94% of
their raw tracks, which leaves nothing for the straps, the reserves and the
cells' own short nets. Global routing of run 24's placement with the
reserves above left an overflow of 4,464 after three of its extra passes, of
which 3,626 on M6, in the macro rows over the west pair (x = 60 to 80 µm and
100 to 120 µm). The west region held the accounting, whose nets to the
centre crossed the west pair on M6 alone.

With the pairs at the edges of the core (section 8.2) no logic stands behind
a pair, and the bands above and below the macros carry only the nets of the
pair's own pins. The channels are 16 µm wide. The counts of run 30 are given
below. Its global route ended with no overflow, with M6 at about a quarter
of its capacity (record r13).

======================  ==========  ==============  ==========  =========
Cut                     Depth (µm)  Layers          Tracks      Nets
======================  ==========  ==============  ==========  =========
West channel, south     16.0        M3, M5, M7      1,028       400
West channel, north     16.0        M3, M5, M7      1,028       273
East channel, south     16.0        M3, M5, M7      1,028       329
East channel, north     16.0        M3, M5, M7      1,028       188
======================  ==========  ==============  ==========  =========

===================
9 Timing Budgets
===================

Targets apply at SS (0.63 V, 100 °C) for setup, at SS and FF for hold, with
5% OCV, 28 ps of setup uncertainty and 8 ps of hold uncertainty, in both
modes. Port budgets count from the mean clock arrival at the port registers.
The time that each port budget leaves inside the block is given below.

=====================  ==========  ==========  ===================================
Interface              Period      External    Left inside (period less external
                                               and uncertainty)
=====================  ==========  ==========  ===================================
Cell write, input      941.18 ps   420 ps      493 ps, pin to skid register
``wr_ready``           941.18 ps   420 ps      493 ps, register to pin
Read buses             941.18 ps   470 ps      443 ps, register to pin
Pause request          941.18 ps   330 ps      583 ps, register to pin
Pause levels           1,280 ps    600 ps      652 ps, pin to port register
Register port          10 ns       4 ns        5,972 ps
Scan in ``shift``      10 ns       4 ns        5,972 ps
=====================  ==========  ==========  ===================================

The macro models are typical-only, so every path through them carries a 10%
derate and the figures that rest on them are estimates. An access of 218 ps
becomes 240 ps and a setup of 50 ps becomes 55 ps. The internal budgets of
the loops and the long read path are given below.

===========================  ==========  ==========  ==========================
Path                         Launch      Capture     Left for logic and wire
===========================  ==========  ==========  ==========================
Copy count read to           0           +120 ps     941 + 120 - 28 - 240 - 55
write-back                                           = 738 ps
Grant and resolve registers  0           0           941 - 28 - 55
to bank address                                      = 858 ps
Descriptor read data to      0           0           941 - 28 - 240
step, copy and check                                 = 673 ps less setup
registers
Cell read data to read bus   0           0           941 - 28 - 240
register                                             = 673 ps less setup
Credit to occupancy and      0           +120 ps     941 + 120 - 28
limit flag                                           = 1,033 ps less setup
Limit flag to write port     +120 ps     0           941 - 120 - 28
                                                     = 793 ps less setup
Bypass count to resolve      +120 ps     0           941 - 120 - 28
and credit                                           = 793 ps less setup
===========================  ==========  ==========  ==========================

Hold buffers must stay under 10% of the standard-cell area, about 870 µm² at
the estimate. SLVT cells must stay at or under 35% of all cells.

===============
10 Performance
===============

10.1 Figures
============

The sustained rate is measured under uniform multicast. Every cell goes to
three outputs drawn uniformly from the 56 sets of three, with its priority
uniform over 0 to 7 and its owner over 0 to 63. Cells are offered in every
cycle and no output is paused. Each of the figures below is printed by its
own bench run. Single-priority traffic at full rate and the rate after a
long pause of one output are measured figures, not targets. The design
bounds single-priority traffic at one read of a list in four cycles, because
a list is in flight for four cycles per read, and a read steps one cell, or
two with a pair step. The figures are given below. The bench figures come
from the sign-off bench runs at L = 2 on the RTL with the five-stage read
pipeline of section 4 (commit 2327daf), which the pair step of section
4.3.1 (commit eee3474) left unchanged. Those for a single priority and after
the long pause come from the runs ``workload_one_priority`` and
``pause_recovery`` of ``make review-runs`` at commit eee3474. The cycle
model figures are the lowest of three seeds from its default run (``make
model``) on the same pipeline, which uses the admission rule of section 3.1
and the pair step.

==================================  ==========  ==============  =================  ==========
Figure                              Limit       Design value    Cycle model        Bench
==================================  ==========  ==============  =================  ==========
Cells per 1,000 cycles              >= 950      1,000 offered   993.3              994
Copies per 1,000 cycles             >= 2,850    3,000 offered   2,898.0            2,902
First-copy latency (cycles)         <= 11       9               9                  9
Pause stop (cycles)                 <= 6        6 at most       not modeled        5
Single priority, cells per 1,000    none        250 to 500      250.0              250
Cells and copies per 1,000 after a  none                        982.4 / 2,926.2    989 / 2,935
pause of 20,000 cycles, full load
Same, then at 80% load              none        800 offered     795.4 / 2,458.6    not run
==================================  ==========  ==============  =================  ==========

Under endless full load the copies run about 3% under three times the cells
(2,902 against 2,982 on the bench), because a list is in flight for four
cycles per step and strict priority leaves the backlog in the low
priorities, where the readers of a priority sometimes have no list both
non-empty and not in flight. The backlog then grows until the held limit
puts the classes in XOFF and the ingress slows to the read rate. This is a
measured behaviour of the design and stays within the 5% that the
requirements allow for bank conflicts.

After output 0 has been paused on every priority for 20,000 cycles, with
the ingress obeying the pause requests, both classes are at their held
limits. Reader 0 then stands behind about 450 held cells of each class and
its requests no longer merge with those of the other readers. Alone in its grants, it takes a pair
step whenever it is not destined for the half-1 cell, five times in eight,
so it steps faster than the input and catches up while the input stays at
full rate. Without the pair step the block ran at about 898 cells per 1,000
cycles for as long as full load lasted (915 cells and 2,742 copies on the
bench), and caught up only once the offered load fell (Moccasin-MCB Design
Review, row V3). The cycle model and its results are described in Moccasin-MCB
Models, section Cycle Model.

10.2 Measurement rules
======================

The bench prints ``FIGURE cells_per_kcycle`` and ``FIGURE copies_per_kcycle``
in the run ``workload``, ``FIGURE first_copy_cycles`` in the run ``latency``
and ``FIGURE pause_stop_cycles`` in the run ``pause``. The latency is the
number of core edges from the edge that accepts a cell, with no other
traffic, to the edge that loads its first copy into a read bus register,
after which ``rdN_valid`` is high with it.
The pause stop is counted from the change of a ``pfc_pause`` bit at the pin.
Its figure is the index n of the last core edge after that change which
loads a copy for that output and priority into a read bus register, where
the first edge after the change is 1, and 0 when there is none.

The pause stop is at most 6 by design. The PFC port register captures the
level within one ``clk_pfc`` period (1.36 core cycles), the first
synchronizer stage takes it at the next core edge or, if it resolves late,
the one after, and the second stage one edge later. The resolve cycle that
follows allocates no copy, so the last copy is the one allocated in the
resolve cycle before, which the copy cycle loads one edge later.

====================
11 Size Parameter L
====================

The number of lossless classes L sizes the block more than anything else.
Four classes were planned and two to six are accepted. L is set from the
first synthesis to the value that comes nearest 48,000 instances, and is the
local parameter ``NUM_CLASSES`` inside ``mcb``. Each class was estimated at
5,500 cells of accounting and one pin. Trial synthesis of the full RTL
measured 16,000 to 20,000 cells per class, because each of the 64 occupancy
counters of a class carries its own update logic for one charge and four
credits per cycle and its own threshold compares. L = 2 comes nearest
48,000 and is the value set in the design. The figures for each value are
given below.

===  =========  =============  ================  =================
L    South      HELD_LIMIT     Instances,        Synthesized
     pins       reset          estimate          cells
===  =========  =============  ================  =================
2    1,353      416            37,000            70,823
3    1,354      256            42,500            86,637
4    1,355      168            48,000            106,733
5    1,356      120            53,500            not synthesized
6    1,357      88             59,000            not synthesized
===  =========  =============  ================  =================

The synthesized counts come from the flow's Yosys run at the slow corner, on
the RTL of the class trial. The RTL with the pipelined read side and the
reworked accounting (commit 593922f) gives 72,491 cells at L = 2.
No value in range reaches 48,000 cells, so the block is about 48% larger in
cells than planned.

The planned size is therefore corrected to what L = 2 gives. The table below
states it, so that the cell ceiling and the outline are judged against it.
The design is neither padded nor cut to meet the first estimate.

=======================================  ==========  ============================
Figure                                   Planned     Source
=======================================  ==========  ============================
Synthesized cells, L = 2                 74,000      run 20 synthesis (74,033)
Standard cells after scan, tree, repair  93,000      run 20 after hold repair
                                                     (93,308)
Macros                                   8           section 8.2
=======================================  ==========  ============================

At L = 2 the register resets are ``CONFIG`` = 2, ``PRIO_CLASS`` field p = p
mod 2 and ``HELD_LIMIT_c`` = 416, as listed in the Moccasin-MCB Interface
Specification, section 7. The outline of section 8 is recomputed from the
synthesized area of the chosen L before it is fixed.

===================
12 Protocol Models
===================

The list, copy-count and release protocol is model-checked in Murphi at the
smallest size at which requests collide: two readers, two priorities, two
banks of two descriptor words (eight cells) and one read bus. Two banks are
needed so that a cell waiting in its bank write register can meet a later
cell written in another bank, and one bus for two readers brings in the
partial case of bus allocation. The message model runs the cell writer,
descriptor banks, arbiter, resolve and release as agents exchanging
messages, and treats a message that a state does not expect as an error. The
pipeline model works cycle by cycle through the write port, staging and
write registers, visibility FIFO, readers, grant and resolve registers, the
count write-back with its bypass, and a new descriptor half held back by a
write-back. Both check ownership of every cell,
the data and count that each reader sees, the order of copies, and freedom
from deadlock.

The models encode the decisions of sections 3 and 4: visibility in arrival
order after both writes, one step per granted cell, the masked count
write-back ahead of a new half, a bypass valid for one read edge, and release
at the slowest head. The pipeline model also encodes the pair step of
section 4.3.1 and the pair release of section 4.5, checks that a marked read
finds the half-1 descriptor written, and, after draining, that no pair is
lost and every head and release pointer stands on its list's tail. A run
fails unless it reaches a pair step, a pair release and a pair step that
leaves a head on the half-1 cell, and, in the runs with a pause, a pair step
of a descriptor-only grant. The run with one cell has no pair step, and the
message model has none. The results are given below.

===========================  =============================  ================
Model                        Checks                         Result
===========================  =============================  ================
Message model                ownership, order, deadlock     no error found
Pipeline model, five runs    data, count, bypass, order,    no error found
                             deadlock, pair step and
                             release, drain
===========================  =============================  ================

The pipeline model fails, as it must, with a pair step taken while a
granted reader is destined for the half-1 cell, without the pair release,
and with a pair release while a head stands on the half-1 cell
(``make -C model murphi-faults``).

The models found one case that the design must allow. A count write-back
can land on a cell that its own grant has just released, when the last
reader steps off the cell in the resolve cycle. The write is harmless,
because it is masked to the count field of a cell that no head can reach.
The write-back lands at the end of the resolve cycle, while the pair returns
to the free-pair bitmap two cycles later, so the new descriptor of a reused
half is always written after it and overwrites the whole half. The message model drops such a
write-back rather than report it.

The models leave out cell data, owners, classes, the accounting, XOFF, the
register port, resets and the pause synchronizers. They hold three
visibility entries against sixteen, at most three cells in the buffer, and
cannot keep a write back for two cycles, so a full write register and a list
tail passing a waiting write are covered by the cycle model and the bench.
The pipeline model uses the room check that counts the entry written in the
same cycle as free, rather than the staging rule of section 3.1, and makes a
cell visible one cycle after its descriptor write rather than at the same
edge. It takes each request in its grant cycle and lands each step at the
end of the resolve, without the request and step registers of section 4. A
registered request waits only while its list is in flight, and a step still
in its step register is already read as the head, so neither changes what a
reader sees. The message model abstracts the one-cycle count loop and lets
any destined reader miss a bus. The details are in Moccasin-MCB Models, section
Protocol Models.
