.. ============================================================================
.. design_review.rst : review findings on the plan and their fixes
.. ============================================================================

##################################################
Moccasin-MCB Multicast Cell Buffer: Design Review
##################################################

The plan was reviewed against the requirements before design work started. The
review worked concrete cases through it, recomputed its budgets, and kept only
faults shown by a failing case. Rows R1 to R8 are those findings. Rows S1 to
S6 came from a second reading of the plan once the first fixes were in, and
their fixes are part of the design. Rows D1 and D2 came from the RTL and the
cycle model, change the plan, and were reviewed in the same way. Rows D3 and
D4 came from trial synthesis and placement, D5 from the first global
route, and D6 from timing after the clock tree. Rows V1 to V5 record the
review of D3 to D6 and of one proposed closure change, made later from the
requirements and the specification alone (section 2). Rows D7 onwards are
changes to the RTL after its freeze, each made for a failing timing path or
check, or for a fault of section 2, and each costs the cycles that its row
gives.
The tests named in the last column are
bench runs (``+test=NAME``), the cycle model, the list and descriptor pipeline
models, and the placed timing and floorplan check run in CI.

The findings and their fixes are listed below.

====  ================================================  ========  ================================================  ========================
ID    Failing case                                      Severity  Fix, or reason for none                           Covered by
====  ================================================  ========  ================================================  ========================
R1    Readers of a priority step in lockstep at the     serious   A read always wins its bank, and a blocked write  cycle model,
      write rate. The second cell of a pair cannot be             waits in a write register of two entries per      ``workload``
      steered off its bank, so about one read cycle in            bank. A reader steps only past the cell that it
      eight meets a write there, no read is granted,              was granted, so its group keeps merging.
      and the cycle is lost. A cycle model gave 846
      reads per 1,000 cycles from empty and 790 writes
      when full.
R2    A count write-back, a second-half write and a     serious   Each list reserves its next pair, so no link      descriptor pipeline
      link write into an old tail meet on the single              write exists. A new half is written in the cycle  model, ``workload``,
      write port of a descriptor bank, so one of them             after its cell, when no write-back can be due,    ``conflicts``
      is lost.                                                    and every write-back is masked to its count
                                                                  field.
R3    The count bypass held the last word written with  serious   The bypass is loaded only by count write-backs,   descriptor pipeline
      no lifetime. Seven edges later the partner half,            holds only the count of its own half, and is      model, ``conflicts``
      since written by the cell writer, was read from             valid for the one read edge at which its write
      it with a stale bitmap, count and next pointer.             lands.
R4    Owner 17 class 2 is in XOFF when the core is      serious   Every change flag resets to 1, so the first 64    ``reset_core``
      reset. The reset clears its state and change                beats after a core reset restate every owner.
      flag, so no beat restates it and the ingress
      keeps the class stopped for good.
R5    Output 0 is paused on priority 3. Every later     serious   An owner is credited when the copy count reaches  ``pause``
      cell of priority 3 stays, the store fills in                zero. Held cells are counted per class, and a
      about 8,200 cycles and every output stops. Cells            class at its held limit is in XOFF for every
      already delivered stay charged and drive other              owner.
      owners into XOFF.
R6    ``rst_core_n`` falls between edges and            serious   ``wr_ready`` and ``reg_ack`` are forced low by    ``reset_core``,
      ``wr_ready``, a register with synchronous reset,            their reset synchronizers, from stage 2 as fixed  ``reset_pfc``,
      is still high at the next edge. Forcing the                 in S5. A core copy of ``rst_pfc_n`` forces every  ``reset_reg``
      pause levels during a PFC reset relied on                   pause level high.
      ``clk_pfc`` edges, which may be absent.
R7    With channel centres at one and two thirds of     serious   The channel centres move 55 µm either side of     floorplan check in CI,
      the width, the gap between the cell-store pairs             the core centre. The 31.5 µm gap holds two        placed congestion map
      is 18 to 20 µm, against about 33 µm for four                mirrored descriptor columns facing a channel
      descriptor banks, and 4 µm remain under the                 that opens south, with the arbiter and readers
      macros.                                                     below them.
R8    One grant addresses both macros of a bank. With   minor     The descriptor read clocks join group             placed timing, offsets
      only the cell-store clock late, the descriptor              ``sram_bank``, and the count loop gains the       from extracted timing
      read address still has to meet ``rclk`` at                  difference of ``desc_write`` and ``sram_bank``.
      nominal arrival.
S1    A1 waits behind reads on bank 0 while B0 is       serious   Cells become visible only in arrival order,       ``conflicts``,
      written in bank 1 and linked. A reader leaving              through the visibility FIFO, once data and        descriptor pipeline
      A0 takes A1 as present and reads stale data.                descriptor are both written. The pipeline model   model
                                                                  uses two banks.
S2    A cell is refused after the handshake accepted    serious   The cell waits in admission and is never          ``lossless``
      it, because its owner is at its limit or no pair            discarded. A two-entry skid behind a registered
      is free, and its outcome is not stated.                     ``wr_ready`` holds the cells already taken, and
                                                                  ``wr_ready`` falls.
S3    A cell with an empty destination bitmap is        serious   It is consumed at admission with no charge,       ``lossless``
      charged and never credited.                                 index, link or write, and counted in
                                                                  ``STAT_EMPTY``.
S4    After a PFC reset, or with ``clk_pfc`` stopped,   serious   A valid flag, cleared by ``rst_pfc_n`` and set    ``reset_pfc``
      the core trusts pause levels before fresh ones              one cycle after the first capture after release,
      are sampled.                                                is synchronized into the core. Levels are taken
                                                                  as high until it is set and while the core copy
                                                                  of the reset is asserted.
S5    ``wr_ready`` and ``reg_ack`` are driven from a    serious   Resets are sampled through three synchronous      ``reset_core``,
      first synchronizer stage, which can be                      stages. The port outputs are forced low from      ``reset_reg``
      metastable, or from an asynchronous clear.                  stage 2 until stage 3 releases, and the logic is
                                                                  reset from stage 3.
S6    A paused output with no traffic never moves its   serious   A paused reader steps past cells not addressed    ``pause``
      head, so every later cell of its priority is                to it with descriptor-only reads, so its pause
      held and the class stops for every owner.                   blocks only its own copies.
D1    The plan drives the macros from the arbiter in    serious   The grant is registered, and the grant registers  cycle model,
      the grant cycle. The path from the heads                    drive the macro pins, so the macros read at the   ``workload``,
      through the merge and the round-robin choice to             edge after the grant and the resolve follows. A   ``latency``
      the bank address did not fit one 941 ps cycle in            list is in flight for three cycles. Cost: one
      pre-placement timing, at about -20 ps with LVT              list steps at most once in three cycles, so
      cells and -330 ps with RVT, before wires.                   single-priority traffic is held to 333 cells per
                                                                  1,000 cycles, and the first copy takes 7 cycles,
                                                                  one more than with an unregistered grant.
D2    The room check as first written counts the        serious   Admission waits only while the staging register   cycle model,
      staging entry against the two write registers of            is occupied and its cell cannot move on. A        ``workload``
      the new cell's bank, and ignores the entry that             staged cell waits there while its bank's write
      the bank writes in that cycle. A third cell for             registers are full after that cycle's write.
      such a bank is refused and the input loses the              The cycle model then gives 988.5 cells and
      cycle. The cycle model gave 907 cells per 1,000             2,912.7 copies per 1,000 cycles, and the bench
      cycles against 950 (901 with the RTL's timing).             992 and 2,921.
D3    At the trial placement at L = 2 the read side     serious   Every read stage starts from registers. The       cycle model,
      set the worst setup slack, -216 ps with 2,474               request is registered ahead of the arbiter. The   ``workload``,
      failing endpoints. The heads and visible tails              step of each reader is registered and read        ``latency``,
      through the request choice, merge and round                 through in the next cycle. The cell-store bank    ``pause``,
      robin to the grant registers read -194 ps, the              reads one edge after the descriptor bank, so      ``conflicts``,
      descriptor read data through the bus                        the bus allocation is registered ahead of the     ``reset_pfc``,
      allocation to the credit -202 ps and to the                 data multiplexers. A new half that meets a count  descriptor pipeline
      heads -134 ps, and 79 of the worst 400                      write-back waits in ``desc_wreg``, which          model, global
      endpoints were bus data registers behind the                replaces the rule of R2. The credit compare       placement timing
      allocation.                                                 moves one cycle later, and the PFC force
                                                                  reaches the resolve apart from the 64 levels.
                                                                  Cost: a list steps at most once in four cycles,
                                                                  so one priority is held to 250 cells per 1,000
                                                                  cycles, the first copy takes 9 cycles and the
                                                                  pause stop at most 6.
D4    Every occupancy counter carried two adders in     serious   One adder per counter takes the charge less the   ``limits``, ``lossless``,
      series and two limit flags, ``at_limit`` and                credits. At the edge that takes a cell, the       ``workload``,
      ``at_limit_near``, and admission compared the               limit flag of its counter is set from ``LIMIT``   placed timing
      head cell with the charge in flight. The credit             less one, so it counts that charge at once. The
      path into the flags was 145 ps short at trial               second flag and the compare in admission are
      placement, and the accounting took about three              gone. The limit flags stay in group
      times its estimated cells.                                  ``accounting``.
D5    Global routing of the placed design overflowed    serious   All eight macros move south by 24 um, under a     floorplan check,
      by 11,805, three quarters of it around the west             band of rows along the north edge. A bank's       global route
      cell-store pair (run 12). The pin channels have             write data, address and clock pins lie in the     (runs/r07)
      no rows, so the bank write registers stood 35 to            upper half of its pin edge and its read data
      50 um from their pins, and their 1,024 write                pins in the lower half, so the write registers
      data wires and the write bus crossed the macros             and the write bus take the band and enter each
      on M6, the only horizontal layer over them.                 channel from above, and read data leaves it
                                                                  below. Cost: the south band is 16 um lower.
D6    After the clock tree, the credit path into        serious   The flag compares the registered occupancy,       ``limits``,
      ``at_limit`` missed setup by 114 ps (run 18):               with the late charge counted in, and leaves out   ``lossless``,
      four wire buffers carry each credit register                the credits of its edge, so the credit            ``workload``, cycle
      across the accounting, and the adder, the                   registers drive the adders alone. One             model, placed timing
      limit compare and the flag logic follow in                  subtractor per counter, against the limit less
      series.                                                     two, gives the three compares that the pending
                                                                  charge and a charge made now select from. Cost:
                                                                  the flag errs high for one cycle after a credit
                                                                  (never low), and 1,542 more cells at synthesis.
D7    Placement of run 25 missed setup by 111 ps from   serious   Each reader registers its own copy of the force   ``reset_pfc``,
      the core copy of the PFC reset into reader 1's              from the last stages of both synchronizers, and   ``reset_pfc_paused``,
      request register. About 160 ps of wire buffers              both ``mcb_sync`` instances stay whole. The       ``pause``,
      carry the force to the 64 lists of the eight                resolve keeps the force straight from those       ``reset_core``,
      readers, and eight levels of the request choice             stages, so a PFC reset still stops copies from    ``workload``, crossings
      follow. Faults V4 and V5 rule out a copy loaded             core edge 4. The PFC reset sets the pause port    check, placed timing of
      from a first stage and a force that lags a                  register to all ones, so a reset only raises      the next run
      cleared level.                                              levels (V5). Cost: the readers see the force one
                                                                  cycle later, and 8 flip-flops.
D8    Placement of run 25 missed setup by 93 ps from    serious   The accounting keeps registered copies of         ``lossless``,
      ``XOFF`` of class 0 in the register block into              ``XOFF`` and ``XON`` for each class, so the       ``limits``,
      ``xoff_change`` of owner 18. The register drives            compares start from a register beside the         ``registers``,
      the XOFF compares of all 64 owners through a                counters. Cost: a write to ``XOFF`` or ``XON``    ``workload``, placed
      wide buffer tree, whose longest wire stage takes            acts one core cycle later, which the register     timing of the next run
      186 ps, before the compare and the XOFF logic.              port's crossing hides from the ports, and 44
                                                                  flip-flops at L = 2.
D9    Placement of run 25 missed setup by 87 ps from    serious   The accounting registers the selected occupancy   ``registers``,
      an occupancy counter into the register port's               counter beside the counters, and the register     ``reset_reg``,
      response register. The counter is clocked 120 ps            block registers its own selection, both in the    ``reset_core``,
      late in group ``accounting``, and the 128-way               access cycle. The response register takes the     ``limits``, placed
      occupancy select, the read multiplexer of the               final choice one cycle later, and the done level  timing of the next run
      register block and the wire to the register port            waits for it, so every source is still read as
      follow in one cycle.                                        it stood in the access cycle. Cost: one core
                                                                  cycle per register access, and 45 flip-flops.
D10   Fault V1. A list that missed a bus retries every  serious   The start bank takes one more step every fourth   ``workload``,
      four cycles, and the bus-order start bank                   cycle, five steps in four cycles, from a two-bit  ``conflicts``,
      repeated every four cycles, so a retried cell               phase counter in the crossbar. A retried cell     ``latency``, ``pause``,
      could meet the same order at every try and lose             whose bank grants it each time is first in the    cycle model,
      every resolve to a stream of cells ahead of it,             order, and takes its buses, within four tries.    ``bus_starvation``
      about 600 resolves in the review's model.                   Cost: no cycle, and 2 flip-flops. The bench and   (``make review-runs``)
                                                                  the cycle model gave the same figures as before
                                                                  (994 cells and 2,902 copies per 1,000 cycles,
                                                                  first copy 9, pause stop 5). The ``conflicts``
                                                                  run holds a retried cell behind a stream in the
                                                                  bank before its own, which it passes only when
                                                                  the start reaches its bank within four tries.
D11   Run 32, the first detailed route of the edge      serious   The readback registers load only on               ``registers``,
      floorplan. The crossings check found that the               ``access_valid``, which follows from the          ``reset_reg``,
      readback registers of D9 (``register_word_q``,              synchronized request, so the address has been     ``reset_core``,
      ``occupancy_read``, ``occupancy_value``) load               held for at least three core periods when they    ``limits``,
      in every core cycle from the ``clk_reg``                    load. Paths from ``clk_reg`` into them are        ``reset_core_reg_access``
      address, with no enable from the synchronized               bounded to two core periods, as into the          (``make review-runs``),
      request. On the extracted database the path                 response register. Every source is still read as  crossings check and
      from address bit 3 through a buffer of fanout               it stood in the access cycle. Cost: no cycle,     routed timing of the
      48 and the occupancy select into                            and an enable on 44 flip-flops. The               next run
      ``occupancy_value`` missed its 941.18 ps bound              ``registers`` run now reads ``STAT_EMPTY``
      by 48 ps at SS (8 endpoints).                               exactly 5,000 core cycles after writing it, with
                                                                  both requests at the same phase of ``clk_core``,
                                                                  so a read taken one cycle early fails. It also
                                                                  reads ``HELD_0`` and ``OCC_45_0`` in turn while
                                                                  a cell of that owner and class is charged in
                                                                  every cycle. Each read must count the same
                                                                  charges against the core edge that samples its
                                                                  request, so an ``occupancy_value`` loaded one
                                                                  cycle early reads one less.
D12   Sign-off of run 32. The rtl check's optimizing    minor     The pointer carries the attribute                 synthesis of run 34's
      read of the RTL had not ended after 110 minutes.            ``fsm_encoding = "none"``, so it stays a plain    inputs (same netlist,
      State machine extraction took the round-robin               register. No function changes: the project's      byte for byte); bench,
      pointer ``last_owner`` of the pause request                 synthesis already extracts no state machine       coverage; rtl check of
      unit for a state machine with the 64 grant bits             (``-nofsm``) and gives the same netlist byte for  run 34's placed
      as its inputs, and did not finish.                          byte. Cost: none.                                 netlist (passes, 465 s,
                                                                                                                    where it had not ended)
D13   Fault V3. After output 0 is paused on every       serious   A grant of a half-0 cell whose half-1 cell was    ``pause_recovery``
      priority for 20,000 cycles under full uniform               visible at the start of the read cycle steps      (``make review-runs``:
      multicast, reader 0 stands about 500 cells                  every reader that steps past the half-1 cell      989 cells and 2,935
      behind and steps at most one cell per request,              when none of its readers, paused or not, has its  copies per 1,000 cycles,
      the rate of the input, so it never catches up.              bit in the half-1 bitmap, and the release check   was 915 and 2,742),
      The bench gave 915 cells and 2,742 copies per               then releases both halves when no head stands on  every bench run, the
      1,000 cycles after the pause.                               the half-1 cell (Moccasin-MCB Specification,      trace check, cycle
                                                                  sections 4.3.1 and 4.5). Cost: no cycle, 76,560   model, pipeline model
                                                                  synthesized cells against 74,540 (+2.7%), and a
                                                                  second release per bank into the held counts.
                                                                  Uniform multicast is unchanged (994 cells, 2,902
                                                                  copies), because readers that merge almost
                                                                  always include one destined for the half-1 cell.
D14   Output 0 paused on priority 0 and output 1 on     serious   ``LIMIT`` resets to 96, so 48 cells of headroom   ``headroom_rate``
      priority 1. Owner 0 at 47 cells of class 0, then            cover what one 100 Gb/s port sends while its
      class 1 reaches its held limit and 64 beats go              change waits behind 63 other beats (at most 26
      out with owner 0 first. Owner 0 sends at                    cells), 2 in the write port and a burst of 20
      0.37 cells per cycle, its XOFF change waits                 cells, the pacing that the Moccasin-MCB
      behind 63 beats, and its occupancy reaches                  Interface Specification, section 4, now asks of
      ``LIMIT`` of 64 first. Its next cell waits in               the ingress (Moccasin-MCB Specification, section
      admission and the write bus takes no cell for               5.2). Cost: an owner can hold 32 more cells of a
      1,451 cycles while other owners' class 0 is in              class before its cell waits; the held limits
      XON for unpaused outputs.                                   still bound the store.
D15   Output 0 paused on every priority. Lists 0, 2,    serious   ``HELD_LIMIT`` resets to (1,024 - 40) / L less    ``held_store``
      4 and 6 take class 0 to its held limit of 496,              72, rounded down to a multiple of 8 (416 at L =
      lists 1, 3, 5 and 7 take class 1. The store                 2). Each list keeps up to five cells outside the
      runs out of pairs with ``HELD_1`` at 491, every             held counts, and a held count passes its limit
      owner in XON for class 1, and the next class-1              by up to 72 cells while its beats go out
      cell waits with ``wr_ready`` low. A list keeps              (section 5.2). Cost: 80 fewer cells per class
      five cells outside the held counts, not four,               for one paused output.
      and a held count passes its limit by the cells
      taken while its 64 beats go out.
D16   A read of ``STAT_COPIES`` whose done level a      serious   A flag beside the done level records that the     ``register_response_reset``
      core reset clears one core cycle after it rises,            request has had one, is kept through a core
      with a ``clk_reg`` edge inside that cycle. The              reset, and clears when the request falls. While
      register side goes on and loads ``reg_rdata``,              it is set the response register keeps its data,
      while a short reset lets the core perform the               so an access performed again after the reset
      read again and reload the response register                 does not reload it (section 6.4). Cost: one
      before that load. The acknowledge at register               flip-flop. A read answered just before the reset
      edge 3 carried the value after the reset, and               and acknowledged later returns the value it read
      with unrelated clocks the 32 bits can be taken              then.
      in transition.
====  ================================================  ========  ================================================  ========================

Under uniform multicast the cost of D1 and D3 falls within the margin. Eight
lists each step at most once in four cycles, so the readers can take up to
two cells per cycle against the one cell offered, and an output idles only
when fewer than four of its lists have cells waiting. The first copy takes 4
cycles to visibility and 5 to the read bus register, 9 against the limit of
11. Only a single priority at full rate is held below the input rate, to one
cell in four cycles, and the specification states that figure as measured.
The bench measured 994 cells and 2,902 copies per 1,000 cycles after D3.

The review also recomputed the outline, the south-edge pin pitch, the read
data path, both loops before offsets, the hold padding into the late groups,
the pause response and the port budgets, and found that they close. The
outline has since been recomputed to carry the bank write registers of R1,
as given in the Moccasin-MCB Specification, section 8.1.


===============================================
2 Review of Rows D3 to D6 and Closure Change C1
===============================================

Rows D3 to D6 were worked through concrete cases from the requirements and
the Moccasin-MCB Specification alone, in ordinary operation, at the limits,
across each reset and across pause changes. Some cases were sized with a
read-side model written for the review and not kept, which leaves out
writes, counts, release and accounting, so its rates are estimates. The
same review covered C1, a closure change proposed for the path from the
core copy of the PFC reset into the readers' request registers (-110 ps
after the tree in run 20), which gave each reader its own copy of the last
synchronizer stage.

Five serious faults were shown. They are listed below. None is fixed in the
frozen RTL, and C1 was not made. Rows D7 and later give the fixes made since.

====  ================================================  ========  ================================================  ========================
ID    Failing case                                      Severity  Fix, or reason for none                           Covered by
====  ================================================  ========  ================================================  ========================
V1    D3. A list retries every four cycles and the      serious   Fixed by D10. The bus-order start bank takes an   ``bus_starvation``
      bus-order start bank repeats every four cycles,             odd count of steps over any four cycles (one      (fails with 150
      so a retried cell always meets the same order.              more every fourth cycle), which gave at most 3    resolves missed on the
      Cell X (priority 0, bank 1, outputs 4 to 7)                 misses in the review model at unchanged           frozen RTL, passes
      loses every resolve to a priority-1 stream for              throughput.                                       with at most 1 after
                                                                                                                    D10)
      outputs 0 to 3 that avoids bank 1, about 600
      resolves in the review model (3 with the
      three-cycle loop of D1).
V2    D3. A list steps at most once in four cycles,     serious   Open after five modelled fixes (Moccasin-MCB      ``workload_one_priority``
      so uniform multicast on one, two or three                   Models, section 2.5). Steps in flight reach 987   (fails: 250 and 499
      priorities gives 250, 500 or 750 cells per                  cells on two priorities but 500 on one,           cells per 1,000
      1,000 cycles against the goal of 950. The                   precedence with pair steps at most 313, and the   cycles on one and two
      requirements do not fix a priority mix.                     pair step of D13 leaves one priority at 250.      priorities, after D13
                                                                  With the half-0 next field naming the pair after  as before)
                                                                  next and two reserved pairs per list, a half-0
                                                                  cell waits a cycle for the second pair after
                                                                  every half-1 cell of its list, which holds one
                                                                  priority to 667 cells and uniform multicast to
                                                                  928. A third reserved pair gives 1,000 cells on
                                                                  one priority and 982 under uniform multicast,
                                                                  but 871 after the pause of V3. Four sub-lists
                                                                  per priority, taken in turn, meet every limit
                                                                  (1,000 cells and 3,000 copies on one priority,
                                                                  986 cells after the pause), but hold 48 more
                                                                  pairs and need about 3,700 flip-flops, three
                                                                  times the room that the fixed outline leaves.
                                                                  None was built.
V3    D3 with S6 and D1. After output 0 is paused on    serious   Fixed by D13. The review proposed precedence for  ``pause_recovery``
      every priority for 20,000 cycles under full                 the reader whose head is the release pointer,     (failed with 915 cells
      uniform multicast, reader 0 stands about 450                and one descriptor read stepping both halves of   and 2,742 copies per
      cells behind, loses one bank cycle in four to               a pair for a reader not destined for the second.  1,000 cycles, passes
                                                                  The cycle model showed that the per-reader step   with 989 and 2,935
                                                                  parts the readers of every grant (817 cells       after D13)
                                                                  under uniform multicast), so D13 steps the whole
                                                                  grant or none. Precedence was not needed.
      the other seven, and never catches up. The
      specification's cycle model gives 898.0 cells
      and 2,694 copies per 1,000 cycles for as long
      as full load lasts.
V4    C1. The copies would load from the first stage    serious   C1 was not made. Fixed by D7, which keeps         crossings check
      of the valid-flag synchronizer, about 250 um                ``mcb_sync`` whole, loads one register per
      from the readers, and so take the settling time             reader from the last stages, covers all eight
      of a stage that can go metastable. A late                   readers, and comes with the fix of V5.
      copy can pair one list with another list's
      cell in a request, and the reader then follows
      the wrong list. C1 also named four readers,
      where there are eight.
V5    C1 with D3. A PFC reset clears the port           serious   Fixed by D7. The ``pfc_pause`` port register is   ``reset_pfc_paused``
      register to "not paused", and the level and the             reset to all ones (paused), so that a PFC reset   (passes before and
      valid flag cross in separate synchronizers. If              can only raise levels, as the Moccasin-MCB        after D7, with the
      the valid flag's first stage resolves late, a               Specification, section 6.3, now states.           reset phase swept
                                                                                                                    only), ``reset_pfc``
      reader sees the cleared level one cycle before
      the force and sends one copy to an output that
      is paused at its pin. With a register on the
      force path, the case needs no metastability.
====  ================================================  ========  ================================================  ========================

The fixes proposed for V2 and V3 were later modelled in the cycle model
before any RTL was written (Moccasin-MCB Models, section 2.5). Two steps of
a list in flight meet the rate limits from two priorities up. Of the fixes
modelled, only four sub-lists per priority reach 950 cells per 1,000 cycles
on one priority and meet the other limits, as row V2 gives. For V3 the pair
step as proposed here splits the readers of every grant and lowers uniform
multicast to 817 cells, while a pair step taken only when no reader of the
grant is destined for the second half meets the limits after the pause
(982.4 cells, 2,926.2 copies) and leaves uniform multicast unchanged. Row
D13 builds that pair step in the RTL.

The four bench runs were written from these failing cases and run on the
frozen RTL. ``reset_pfc_paused`` is a run of the sign-off bench check. The
three that fail are run by ``make review-runs`` instead, because a failing
run in ``design.json`` stops the coverage and mutants checks of sign-off
from running, and they are listed as open items in ``signoff/pending``. The
bench cannot make a synchronizer stage resolve late, so ``reset_pfc_paused``
sweeps only the phase of the reset against both clocks. In the frozen RTL
the ``pfc_pause`` port register has no reset and keeps sampling the pins
through a PFC reset, so a paused level is never lowered and the case of V5
cannot arise there, whereas the Moccasin-MCB Specification, section 6.3,
says that the register is cleared. On a copy of the RTL changed by hand,
not kept, with the register cleared at the reset and one more register on
the force path, the run fails in 5 of its 32 resets, each about two cycles
before the resolve. ``bus_starvation`` holds every copy to four resolves of
its reader. The specification states no such bound, so it is the run's own.

Thirteen minor findings were also listed. The ones that call for a change
in the specification are these: the limit rule is still given in its D4
form in section 3.1 and in its D6 form in section 5.1; section 2.2 says one
descriptor read gives two steps, where section 4.3 steps only the granted
cell; the legal range of ``LIMIT`` is not stated (the ``limits`` run should
cover 0, 1 and 2); the blocked flag must be said to clear in every cycle in
which its level is low; the cases covered by the first-copy bound of 11 are
not stated (the second cell of a two-cell burst on one priority takes 12);
the priority order and the effect of ``clk_pfc`` stopping without a reset
are not stated; the achieved FF offsets of the groups (+58.4 and +62.8 ps)
need an intent per corner or a statement that intent is given at SS; and
D5's row gives the south band as 16 um lower where the macros moved 24 um.

The review found no fault in D4, D5 or D6. It worked the limit flag at and
near ``LIMIT``, a charge with four credits on one counter, ``LIMIT`` lowered
below the occupancy, the reset of each domain alone, the macro positions and
pins against the macros' LEF files, and the south-band track count. It did
not recompute timing, IR drop or routing, nor rerun a global route.

==================================
3 Review of Closure Rows D7 to D10
==================================

Rows D7 to D10 were worked through in the same way, from the requirements,
the Moccasin-MCB Specification and the Moccasin-MCB Interface Specification
alone, before they were merged. D7, D8 and D10 held in every case worked.
The force lag of D7 can only delay a copy, because the resolve still takes
the force from the synchronizers and a PFC reset now only raises levels.
The threshold lag of D8 cannot let a cell past its limit or lose a change of
XOFF state. D10 does what its row claims for a cell retried every four
cycles. One serious fault was shown, older than D9. Its bench run later
showed that the RTL does not have it (below).

====  ================================================  ========  ================================================  ========================
ID    Failing case                                      Severity  Fix, or reason for none                           Covered by
====  ================================================  ========  ================================================  ========================
V6    Register port across a core reset. A read of      serious   Not shown in the RTL, whose response register     ``reset_core_reg_access``
      ``ID`` raises ``reg_ack``, and ``rst_core_n``               and acknowledge the core reset does not reach.    (``make review-runs``,
      falls 1 ns later. At core edge 4 the response               Left as a weakness: the access is not gated by    passes on the RTL of D7
      register and the done level reset, so                       the core ``port_enable``, and a reset can cut     to D10, fails on a copy
      ``reg_rdata`` reads 0 under a high ``reg_ack``,             the first done level to one core cycle.           changed to the failing
      and ``reg_ack`` falls whether or not ``reg_req``                                                              case)
      has. A slower host gets two acknowledges for
      one request. An access made in core cycle 2
      gives a done level of one core cycle into the
      10 ns domain.
====  ================================================  ========  ================================================  ========================

The bench run ``reset_core_reg_access`` was written for V6 from the
Moccasin-MCB Interface Specification alone. It drops ``rst_core_n`` at every
core edge from 8 before the request to 4 after ``reg_ack`` falls, around
reads and writes, with a host that lowers ``reg_req`` at once and with one
that holds it three ``clk_reg`` cycles longer. On the RTL of rows D7 to D10
it passes in all 324 accesses, because the port is not built as the failing
case assumes. ``reg_rdata`` is a ``clk_reg`` register that is loaded once per
access and cleared only by the register reset, and ``reg_ack`` is held by
``reg_req`` rather than by the done level, so the core reset reaches neither.
A copy of the testbench with probes inside the port, not kept, showed what
the reset does there. For resets 5 to 31 core edges after the request, before
``reg_ack`` rises, the core performs the access again after the reset, which
the interface specification allows, and at 7, 8, 29 and 30 edges the first
done level lasts one core cycle. A done level that the register side misses
only leaves the request waiting for the second one. The access is still not
gated by the ``port_enable`` of the core reset.

On a copy of ``mcb_reg_port`` changed by hand and not kept, in which the core
reset clears the response register and the done level, ``reg_rdata`` is the
response register and ``reg_ack`` follows the synchronized done level, the
run fails in 147 of its 366 accesses. It sees two acknowledges for one
request, with ``reg_ack`` falling under ``reg_req``, for resets at edges 17 to
44, and ``reg_rdata`` at 0 under ``reg_ack`` at edges 28 to 86. ``reset_core``
passes on that copy.

Three minor findings were listed. The fairness claim of D10 holds only when
the retried cell's bank grants it at every try, and a structured load that
refuses it twice per try can keep it from being first for as long as the
load lasts, until the held limit ends it through XOFF. The specification
states the limit rule in three forms, names the reset synchronizer in two,
and still gives one core cycle for a register access in section 6 of the
interface specification. The reset values of the XOFF, XON and ``LIMIT``
copies, the wrap of ``LIMIT`` less two for a ``LIMIT`` of 0 or 1, and the
behaviour with ``clk_pfc`` stopped without a reset are not stated. The
review did not check timing, constraints, scan or throughput by simulation.

===================
4 Review of row D11
===================

Row D11 was worked through from the requirements, the Moccasin-MCB
Specification (sections 3.1, 5.1, 6.2 to 6.4 and 7) and the Moccasin-MCB
Interface Specification (sections 6 to 9) alone. The RTL, the bench and the
constraints were not read, and nothing was simulated. The cases were a read
and a write of every kind of register (``ID``, ``CONFIG``, ``PRIO_CLASS``,
``STATUS``, the thresholds and limits, ``HELD_c``, the statistics and
``OCC_o_c``), back-to-back accesses, a read of an occupancy counter at the
edge of a charge and of a credit, an access during and across each of the
core, register and PFC resets and in the first cycle after each, and
accesses with ``clk_reg`` stopped or much slower than the core.

D11 held in every case but one. The readback registers load at the edge
that closes the access cycle, from each source as it stood in that cycle,
and the response register takes them at the next edge, as under D9. A read
therefore still returns the value before any update of its cycle, including
a charge or credit that lands on the counter it reads, and a write still
returns 0. Each access gets its own ``access_valid``, because the request
stays low at the register side for at least one ``clk_reg`` period between
accesses, which the core sees, and the occupancy-read flag is loaded with
the other two, so no access returns a word left from an earlier one. An
access cut by a core or register reset is performed after it, and its
readback registers load again then. A stopped or slower ``clk_reg`` only
holds the address longer, and a PFC reset does not reach the port. One
serious fault was shown, older than D11, in the case where the reason for
D11's bound fails. It is listed below.

====  ================================================  ========  ================================================  ==================================
ID    Failing case                                      Severity  Fix, or reason for none                           Covered by
====  ================================================  ========  ================================================  ==================================
V7    Register port across a core reset, after the      serious   Closed. The register side loads ``reg_we``,       ``reset_core_reg_changing_fields``
      acknowledge. The host writes ``LIMIT_0`` = 100,             ``reg_addr`` and ``reg_wdata`` into ``clk_reg``   (``make review-runs``, passes
      sees ``reg_ack`` and lowers ``reg_req``, and in             registers only at the edge that takes a new       on the RTL of D11, fails on a
      the same ``clk_reg`` cycle drives ``reg_wdata``             request, and the core reads only those. A         copy changed to the failing
      to 0, as it may once its request is low.                    request that the core still sees after its reset  case)
      ``rst_core_n`` rises so that the core logic                 then carries the host's own access, which may be
      leaves reset while the synchronized request is              performed twice, and the fields change at least
      still high. The core cannot tell this from an               one ``clk_reg`` period after the core has seen
      access in progress, which it must complete after            the request fall, as D11's bound assumes.
      its reset (Moccasin-MCB Specification, section              The RTL, read after the review, already
      6.3), so it writes 0. The reset allows 64 or                captures the fields so (request capture of
      100, and with 0 the first class-0 cell stops                ``mcb_reg_port``), and its bench run passes.
      admission for every class. The fields of that
      access changed after the core sampled the
      request, so the reason that D11 gives for its
      bound, a field held before every
      ``access_valid``, fails here.
====  ================================================  ========  ================================================  ==================================

The same case with a read has no effect at the ports. A read has no side
effect, and ``reg_rdata`` need only be stable while ``reg_ack`` is high,
which it no longer is. The readback registers may then load from an address
that changed after the core sampled the request, which D11's bound does not
cover, but nothing uses the word. The fault needs the core logic to leave
reset within the few core edges in which the host's fields have changed and
the core still sees the request high. The same case across a register reset
needs the core copy of ``rst_reg_n`` to release within about one edge of the
request's fall, and the documents do not give the edge counts closely enough
to rule it in or out. The fix of V7 covers it too.

The bench run ``reset_core_reg_changing_fields`` was written for V7 from the
Moccasin-MCB Interface Specification alone. It sweeps ``rst_core_n`` as
``reset_core_reg_access`` does, from 8 core edges before the request to 4
after ``reg_ack`` falls, with both hosts. In the ``clk_reg`` cycle in which
the host lowers ``reg_req`` it drives a write of 0 and keeps it. The new
fields address ``LIMIT_0`` after a write of 100 to ``LIMIT_0`` (the case
above) and after a read of ``LIMIT_0``, and ``XON_1`` after a write of
``XOFF_1``. Every configuration register is read back through the port
after each access. The register written must hold the written value or its
reset value, and every other one its reset value. The handshake rules of
``reset_core_reg_access`` apply as well. On the RTL of D11 the run passes in
all 486 accesses. The core takes the fields only from the request capture,
and the request level there falls at the ``clk_reg`` edge at which
``reg_ack`` rises, so the core has seen the request fall before the host
can change a field.

Two copies of ``mcb_reg_port`` were changed and not kept. In the
first, the core reads ``reg_we``, ``reg_addr`` and ``reg_wdata`` straight
from the pins. The run passes on it in all 486 accesses, because the request
level still falls at the acknowledge, and that copy therefore does not have
the fault at the ports. The second copy also holds the request level until
``reg_req`` falls, which is the failing case above. There the run fails in
152 of its 549 accesses. ``LIMIT_0`` reads 0 after the write of 100 for
resets at edges 34 to 74 of the request, and ``XON_1`` reads 0 after a write
of ``XOFF_1`` for resets at edges 35 to 74. ``reset_core_reg_access`` fails
on the second copy as well, in 60 of its 366 accesses.

Three minor findings were listed. The specification states neither whether
``reg_addr`` is registered on ``clk_reg`` nor how many core edges lie
between the synchronized request and the access cycle, so the three core
periods of section 6.4 cannot be checked from it. If ``access_valid`` came
straight from the second synchronizer stage, an address registered at the
same ``clk_reg`` edge as the request would be held for little more than two
core periods, with no margin against the bound. The clock group of the
readback registers is not stated either. Section 7 gives the sinks of group
``accounting`` as ``occupancy*`` in ``u_accounting``, which also matches
``occupancy_value``. In that group its enable, launched at nominal arrival,
must be padded for hold against the group's offset, and a short enable path
would skip the load and return the occupancy of the previous access, which
only the hold check would show. Last, the inverted enable on
``occupancy_value`` that D11 leaves uncaught is a surviving mutant and needs
a better test. A run can read an occupancy counter while cells of its owner
and class, sent at one per cycle to a paused output, raise it in every
cycle, and place the read at a known ``clk_core`` phase as the
``registers`` run does for ``STAT_EMPTY``, so that a value one cycle old
reads one less. The review did not recompute timing, nor read the
constraints or the crossings report.

The ``registers`` run now makes that read, with each read of ``OCC_45_0``
judged against reads of ``HELD_0`` instead of at a known phase (row D11).

===================
5 Review of row D13
===================

Row D13 was worked through from the requirements and the Moccasin-MCB
Specification alone, with the Moccasin-MCB Interface Specification for the
ports. The RTL, the bench, the models and this review were not read. The
review took 16 cases by hand through the five read stages: a plain pair step
and release, two readers on the two halves of a pair granted in either
order, a count write-back on the other half at the read edge, one half-0
cell granted twice in consecutive cycles, merged grants with a reader left
without a bus or paused, pause changes between request and resolve,
descriptor-only grants, a list with one visible cell, a half-1 cell made
visible in the read cycle, two release checks of one list in one cycle, a
pair reused right after its release, a full store at the held limits, held
counts and credit, the three resets, and the bound of the Interface
Specification, section 3.1. It backed the cases with a cycle model of its
own, outside the project, which checked reads of released or unwritten
halves, double releases and frees, count underflow, copies per output in
list order, and a drained store with every cell released and every pair
returned. That model found no error in 1,000 random runs with the pair step
and 150 without, and caught each of five broken rules (a pair release with a
head on the half-1 cell, a mark that ignores visibility, a pair step that
ignores the half-1 bitmap, no pair release, and a release check that ignores
the step registers) in 47 to 60 of 60 runs.

No serious fault was shown. The lesser findings and what became of them are
listed below.

====  ==============================================================  ==============================================
ID    Finding                                                         Outcome
====  ==============================================================  ==============================================
L1    The protocol models of the specification, section 12, did not   The pipeline model was extended with the pair
      cover the pair step and the pair release.                       step and the pair release (Moccasin-MCB
                                                                      Models, section 4)
L2    Section 10.1 still bounded one priority at 250 cells and gave   Section 10.1 restated with the figures of the
      the figures from before the change.                             RTL of D13
L3    "The readers of one grant never part" is false when a           Section 4.3.1 now says that every reader of
      destined reader gets no bus or is paused.                       the grant that steps lands on the same cell
L4    Descriptor-only grants are left out of the bus order, yet       Section 4.3.1 states that every grant is
      they take pair steps and pass the release check.                marked, descriptor-only ones too
L5    The second release per grant was not sized.                     Section 4.5 gives the pair flag and the second
                                                                      class, and a held count that can fall by up to
                                                                      eight in a cycle
L6    Wording of the visibility edge and of the step per read.        Sections 4 and 4.3.1 reworded
L7    The new resolve and release-check logic was not set against     Section 9 names the check registers in the
      the budgets of section 9.                                       descriptor read budget
====  ==============================================================  ==============================================


===========================
6 Review of rows D14 to D16
===========================

Rows D14 to D16 were worked through from the requirements, the Moccasin-MCB
Specification and the Interface Specification first, and then against the
RTL, with bench runs of cases written for the review and not kept. The
review checked the edges of section 5.2 one by one, a change in the cycle of
the owner's own beat, flapping held counts, two classes of one owner, the
restating beats, the five cells that a list keeps outside the held counts
over its list states, both classes past their limits at once, a PFC reset,
and for D16 the response register, a request that could hang, undone writes
and the register reset. These held. The findings and what became of them
are listed below.

====  ==============================================================  ==============================================
ID    Finding                                                         Outcome
====  ==============================================================  ==============================================
L8    With ``LIMIT`` at 80, owner 0 of the D14 case that starts with  ``LIMIT`` resets to 96, and the Interface
      a backlog of 12 cells, sent back to back and then at its port   Specification, section 4, bounds one owner on
      rate, reached ``LIMIT`` and the bus stopped for 1,440 cycles.   the write bus to 0.368 n + 20 cells in any n
      A port rate bounds the line, not the bus.                       cycles. ``headroom_rate`` runs such a burst.
L9    "Obeys a beat" was not defined, and the counts of section 5.2   Interface section 4 defines it: from the cell
      hold only for an ingress that reacts within one cycle.          accepted at edge b + 2 after the beat's edge b
L10   The size table of section 11 gave the former held limits.       Restated with 416, 256, 168, 120 and 88
L11   A read whose done level a core reset cut before any register    Interface section 8 states that such a read
      edge sampled it is acknowledged long after the reset with the   can return the value from before the reset at
      value from before it, which interface section 8 did not say.    any acknowledge edge
====  ==============================================================  ==============================================
