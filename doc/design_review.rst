=========================
Skylark-WCB Design Review
=========================

1 Result
========

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. A second
review covered the refinements of ordering, resets and registers made before
the RTL. Every fault found was fixed in the plan, and no target was relaxed.
The Block Specification and the Interface Specification hold the fixed
design. The faults, each with its failing case and the test or run that
covers it, are listed below. Runs named ``test=...`` are testbench runs, and
measured figures are recorded in the run table. test=random and test=soak
exercise every row under random traffic and are not repeated in the table.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Two strict full-line writes back to back. The second sets its bit on
       slot 0 in the edge that clears column 0, the bit survives and the
       block deadlocks once slot 0 is reused. A ready vector taken before the
       grant also grants a slot twice.
     - high
     - Column clear wins over a set in one edge. Bits are set only for slots
       not yet granted. Ready is formed from the state after the grant.
     - test=combine (full line, then the same line), test=fence
       (back-to-back fences), the pipeline model
   * - DR-2
     - A flush right behind a write is granted while the write is still in
       P1 to P3, so tl_flush_done rises before the write is issued.
     - high
     - The count of writes awaiting B runs from the grant, and the flush's
       ready uses its next value.
     - test=fence (flush behind a write held on AW or W), the flush check
       of every run, the ordering and pipeline models
   * - DR-3
     - The tag banks' read ports are busy with lookup and the line macros
       are full, so the drain has no source for AW at one line per cycle.
     - high
     - Line address flops beside the drain (56 x 38 as built), written at
       allocation. Budgets raised to 14,330 flops and a core of about
       139 x 195 um.
     - test=workload, trial synthesis (Block Specification, section 9.1)
   * - DR-4
     - A strict write that waits for the previous B reaches AXI 9 + R cycles
       after acceptance, over the limit of 10 for a B delay R of 2 or more.
     - high
     - One AXI ID for all writes, kept in order by the NoC. A strict write is
       ordered by pick order, and only a flush waits for B.
     - test=latency, test=fence (strict stream rate)
   * - DR-5
     - Under early close with every slot busy, an open slot behind a fence
       counts as ready and drains ahead of the fence. A merge could land in
       the edge in which the early pick reads the slot.
     - high
     - Ready is (closed, or open while no slot is free) and no dependency. S2
       decides from registered state and treats a draining slot as a miss.
     - In part. test=conflict covers the base (a fence with every slot busy,
       a merge in the pick cycle). The early close change is built as the
       eco1 revision, whose bench adds test=early; its sign-off passed the
       bench, equiv and slack checks (runs/r13).
   * - DR-6
     - A core reset with an AW accepted and its W pending drops the W, every
       later W pairs with the wrong AW and the B count wraps. A cut TLP
       leaks its credits.
     - high
     - core_rst_n is applied with the NoC port and the controller interface.
       bready is low in reset and the B count saturates at zero.
     - test=resets (both runs), with the AXI and controller models reset
       together
   * - DR-7
     - tl_ready and the AXI valids stay high until the edge after reset is
       asserted, so a beat is taken and lost. A unit whose gate is off from
       a random start never sees its synchronous reset.
     - medium
     - Port handshakes are gated by the asynchronously asserted reset, and
       each reset forces its clock gates on. Minimum lengths are stated.
     - In part. test=resets (both runs) checks the ports at every reset.
       The four-state simulation and gate-level runs are not yet made.
   * - DR-8
     - After an even number of register writes a core reset leaves the core
       on defaults while the registers read programmed values.
     - medium
     - The core keeps a shadow of the whole configuration, reloaded after
       either reset and after each write. tl_ready waits for it, and csr_ack
       waits for the core.
     - test=resets (both runs, odd and even write counts)
   * - DR-9
     - A flush returned a posted header credit it never took, and six bits
       cannot carry the 256 data credits of a 4 KB write.
     - medium
     - No posted credit for a flush. tl_pd_credit is 9 bits.
     - test=fence (4 KB writes and flushes), the credit check of every run
   * - DR-10
     - The hazard region at 65% grows to 71 to 83% with scan and hold
       buffers, and legalization takes about 130 ps from the pick loop.
     - medium
     - Region of about 100 x 75 um at 50 to 55%. Loop budget recomputed at
       about 800 ps.
     - Placement runs of the run table (density of the hazard region,
       pick-loop slack). test=workload covers the drain rate only.
   * - DR-11
     - Only M6 crosses a macro column, and about 700 wires must cross the
       most crowded one.
     - low
     - Crossings counted against about 1,300 M6 tracks. No M6 straps over
       the columns. Orientations fixed in the floorplan script.
     - Global route runs of the run table (overflow over the macro
       columns)
   * - DR-12
     - A fence waiting for a free slot leaves the open slots open, so a
       flush waits a whole timeout.
     - low
     - A fence closes every open slot also while it waits.
     - test=fence (flush and strict write behind every slot open)
   * - DR-13
     - The no-free-way change has no core-side flop to hold the sticky bit
       through the status handshake.
     - low
     - The change adds the sticky flop with its launch and capture flops on
       the existing handshake enables.
     - In part. test=conflict checks that STATUS bit 2 reads 0 in the base.
       The change is built as the eco2 revision, whose bench adds
       test=noway; its sign-off passed the bench and equiv checks
       (runs/r13).
   * - DR-14
     - Two misses with equal hashes on consecutive beats both choose the way
       that S2 is allocating.
     - low
     - The bypass also covers the way that S2 allocates.
     - In part. test=conflict relies on mixed line patterns and chance,
       because the hashes are not visible at the ports. The pipeline model
       covers the case.
   * - DR-15
     - Unaligned streams complete lines over several beats, and such lines
       stay open until the timeout.
     - low
     - None. Tracking completeness needs the bitmap macro's read port, which
       the drain uses. The timeout default of 32 keeps slots from running
       out.
     - test=registers (unaligned 256 B stream, rate printed)
   * - R2-1
     - CTRL.AXI_ID changes while writes await B. A later write with the new
       ID passes an earlier strict write in the NoC.
     - high
     - The core stops granting until no granted write awaits B, then adopts
       the new ID.
     - test=registers (ID change while writes await B)
   * - R2-2
     - A core reset of four core cycles falls between two cfg_clk edges.
       The cfg_clk half of the crossings does not see it, and the two halves
       of a handshake are left in different states.
     - medium
     - Both resets last at least four cfg_clk periods (40 ns at 100 MHz). A
       requester raises req only while its synchronized ack is 0.
     - test=resets (both runs, one with cfg_clk at 9.93 ns), resets at the
       minimum length swept across a configuration transfer
   * - R2-3
     - A line written every 20 cycles with a timeout of 32 that restarts on
       each write never closes and never drains.
     - medium
     - The timer counts from allocation and is not restarted by merges.
     - test=combine (line rewritten every 20 cycles)
