=================================
Skylark-WCB Protocol Models
=================================

1 Models
========

The ordering protocol of the write combining buffer and the lookup pipeline
that reads and writes its slot state are checked by two Murphi models, before
and alongside the RTL. The models are explicit-state and are checked
exhaustively by rumur at the smallest sizes at which requests meet on one
line, one tag entry and one slot. Each model states its own sizes as
constants at the top of its source, and fields that are idle (a free slot's
line, an empty stage, a dead tag word) are undefined, so that a read of one by
the modelled logic is reported as an error.

The two models are listed below.

==================  ==========================================================
Source              Content
==================  ==========================================================
wcb_order.m         Ordering protocol, one message per step: transaction-layer
                    beats, AXI writes, B responses and tl_flush_done
wcb_pipe.m          S0 to S2 lookup pipeline and the pick, one core_clk cycle
                    per step, with the tag banks, live bits, slot states,
                    owners, dependency matrix, age order and drain stages
==================  ==========================================================

Both check four properties. Ownership holds when no line is open in two
slots, no beat is merged into a slot that is not open or belongs to another
line, and (in the pipeline model) every live tag entry points to a slot in use
whose owner is that entry. Data holds when every byte reaches memory in the
order of acceptance and memory equals the last accepted write to each byte
whenever the buffer is empty. Order holds when the ordering rules 1 to 3 of the
Skylark-WCB Interface Specification (section 5.1) are met on the AXI trace and
at tl_flush_done. Deadlock freedom holds when every accepted write reaches AXI
and every flush completes.

A message that a state does not expect is an error in both models. A B
response while no write is outstanding and a tl_flush_done while no flush is
outstanding are the two such messages at the ports.

2 Ordering model
================

2.1 Contents
------------

The ordering model takes one action per step. The transaction layer sends a
relaxed write, a strict write or a flush. The buffer merges a beat into the
open slot of its line or allocates a slot, a fence closes every open slot
(also while it waits for a free slot), a combining timeout closes any open
slot at any time, the pick grants the oldest ready slot, the drain issues the
oldest granted slot as one AXI write, and the NoC returns a B response. A slot
is ready when it is closed, has no dependency and, for a flush, no write is
outstanding. The outstanding count rises at each write's grant and falls at
each B response.

Slots, lines and bytes are scalarsets, so the checker treats them as
interchangeable. The model lets a new slot be any free slot and lets the
dependency of a relaxed write on a closed slot of its line go to any such
slot, which covers every choice the lookup can make.

The sizes are listed below.

===============  =====  ======================================================
Constant         Value  Meaning
===============  =====  ======================================================
SLOTS            3      Line slots
LINES            2      Distinct line addresses
BYTES            2      Bytes per line, so a beat is partial or full
BEATS            5      Beats sent in one run
FENCES           2      Strict writes and flushes among them
===============  =====  ======================================================

2.2 Checks
----------

The AXI write of a slot carries every beat merged into it. When it is issued,
a strict beat in it must find every earlier write issued, and every beat in it
must find every earlier strict write issued and every earlier flush
completed. When a flush completes, every earlier write must have its B
response and every earlier flush must be complete. Each byte written to memory
must come from a later accepted beat than the value it replaces, which also
forbids a byte from being written twice. When the buffer is empty, memory must
equal the last accepted write to each byte.

The state graph of the model has no cycle, because every action consumes a
beat or moves a slot or a response forward. The end of a run returns the model
to reset, so any other state without a successor is a deadlock, and every path
reaches an empty buffer with every flush completed.

2.3 What it leaves out
----------------------

The ordering model leaves out timing, the pipeline and the tag banks, which
the pipeline model covers. The NoC is in order, so memory is written when the
AXI write is issued and only the B response stays in flight. Credits, the
header, multi-beat TLPs (each beat of a TLP is sent as its own beat, which is
how the buffer treats them), dropped addresses, the AXI_ID change, B error
responses, resets and the register port are not modelled. CTRL.COMBINE is not
modelled either, but its effect, a slot closed right after its allocation, is
one of the timeout's choices. Runs longer than five beats or with more than
two fences are not checked.

3 Pipeline model
================

3.1 Cycle
---------

The pipeline model takes one core_clk cycle per step. In each cycle the
environment chooses whether a beat enters S0 (none, a flush, or a relaxed or
strict write of one byte or the whole line to any line), whether the AXI
slave accepts the AW and W held in P3, and whether the NoC returns a B
response. Every decision of the cycle is taken from the registered state, and
all registers are written at the edge. The modelled work of each stage is
listed below.

=====  =======================================================================
Stage  Modelled work
=====  =======================================================================
S0     Tag read of the beat's hashed entry in each bank at the edge that
       moves the beat to S1, which returns the word before that edge's write
S1     Compare of each bank's word with the beat's line, with the allocation
       that S2 makes in this cycle and the last-allocation register taking
       the place of the word for their entry, qualified by the live bits
       (the S2 allocation counts as live), and choice of the lowest bank
       whose hashed entry is not live and is not the entry S2 allocates
S2     Hits qualified by the registered slot state (open merges, closed gives
       the dependency, draining or free is a miss), merge, allocation of the
       lowest free slot and the chosen way, close of every open slot by a
       fence, or a stall
P0     Grant of the oldest slot in the registered ready vector when the drain
       can take it, column clear winning over a dependency set in the same
       edge, slot draining from the next cycle
P1     Granted slot, macros read at the edge that moves it to P2 (a flush is
       freed here and its tl_flush_done is registered at the grant edge)
P2     Read data and line, slot freed and its live bit cleared in the first
       cycle after the read edge
P3     AW and W, one entry, handed to the AXI slave
=====  =======================================================================

A beat in S2 stalls when it must allocate and no slot is free, or when it is
a relaxed miss and its way choice found no free way. During a stall S0, S1 and
S2 hold, the tag read is not repeated, the last-allocation register holds,
the S1 compare is formed again every cycle from the held word, and the stalled
beat repeats its way choice from the live bits. A fence that stalls still
closes every open slot. The ready vector is registered from the state after
the edge. A flush is ready only when the outstanding count after the edge,
ignoring this cycle's grant, is zero and no write is granted in this cycle.
The combining timer of a slot closes it TIMEOUT cycles after its allocation
and is not restarted by merges.

3.2 Sizes
---------

The sizes are listed below. The two banks hash lines 0 and 1 to entry 0 of
bank 0 and lines 0 and 2 to entry 0 of bank 1, so every pair of lines meets in
one bank.

===============  =====  ======================================================
Constant         Value  Meaning
===============  =====  ======================================================
SLOTS            3, 2   Line slots (make model runs both)
BANKS            2      Tag banks
ENTRIES          2      Entries per bank
LINES            3      Distinct line addresses
BYTES            2      Bytes per line
BEATS            4      Beats sent in one run
FENCES           1      Strict writes and flushes among them
TIMEOUT          2      Combining timeout in cycles
EARLY_CLOSE      0, 1   1 adds the early-close change (ECO 1)
===============  =====  ======================================================

The run with two slots exists because some windows need a stall with a beat
right behind an allocation, which takes five beats with three slots and four
with two. Five beats with three slots were not run, because each added beat
multiplies the states by about 30 (208,000 states with three beats, 7.0
million with four).

3.3 Checks
----------

The pipeline model checks the properties of section 1 and the port checks of
section 2.2 on its AXI trace. In addition, an allocation must find its tag
entry not live, a grant must find its slot closed (or open under early close)
and without dependency, a merge must not reach a slot whose macros have been
read, and every dependency must point to an older slot not yet picked. The
model returns to reset at the end of a run, so a state whose only successor is
itself is a deadlock. A livelock through a cycle of two or more states is not
detected.

3.4 What it leaves out
----------------------

The pipeline model leaves out the skid buffer and tl_ready (a beat enters S0
whenever the pipeline moves), credits, the header, multi-beat TLPs, dropped
addresses, CTRL.COMBINE, the AXI_ID change, B error responses, resets and the
register port. AW and W are one handshake and the P3 slice holds one entry
instead of two. axi_bready is always high, and the count of writes awaiting B
falls in the edge of the B handshake. The specification registers the handshake
first, which only delays a flush by one cycle. The byte-valid bitmap is the set
of defined data bytes of a slot, and the first write of a slot replaces the
whole bitmap. The hash is the small table above, and the sizes are far below 56
slots, four banks of 32 entries and a timeout of 32.

4 Running
=========

The models are run by ``make model`` (the file model/murphi/model.mk), outside
CI. Each run generates the verifier with rumur (4 threads, deadlock detection
stuttering), compiles it with ``cc -std=c11 -O2 -mcx16``, runs it with a limit
of 300 s and fails when rumur is missing, when the compile fails, when the
verifier reports an error or does not report "No error found", or when the
limit is reached. Sources, verifiers and logs are written to build/model/.
The targets are listed below.

=====================  =======================================================
Target                 Run
=====================  =======================================================
model                  model-order, model-pipe and model-pipe-2slot
model-order            wcb_order.m at the sizes of section 2
model-pipe             wcb_pipe.m with three slots
model-pipe-2slot       wcb_pipe.m with two slots
model-early-close      wcb_pipe.m with two slots and EARLY_CLOSE 1
=====================  =======================================================

Each model has a constant FAULT, 0 in the committed source, that puts in one
known design error at a time. The make variables ORDER_FAULT, PIPE_FAULT and
PIPE_EARLY_CLOSE set the constants of a run, for example
``make model-pipe-2slot PIPE_FAULT=5``. Every nonzero value fails, fault 9 of
the pipeline model only with PIPE_EARLY_CLOSE=1, as listed in section 6. This
shows that each check can fail.

5 Last run
==========

The last run was ``make model`` followed by ``make model-early-close``, started
2026-12-25 01:43 UTC on this project's build machine with 4 threads. Its
results are listed below.

=====================  ==========  ============  =======  ========
Run                    States      Rules fired   Time     Result
=====================  ==========  ============  =======  ========
model-order            5,881,047   18,131,555    42 s     pass
model-pipe             7,021,132   19,028,023    152 s    pass
model-pipe-2slot       5,763,832   15,961,335    115 s    pass
model-early-close      4,851,654   13,643,868    98 s     pass
=====================  ==========  ============  =======  ========

The verifiers use up to about 560 MB. ``make model`` took 5 minutes 23 seconds
with compilation. The times vary by about 15% with the load of the machine.

6 Findings
==========

6.1 Counterexamples
-------------------

Each fault value was run once and gave the counterexample below, the pipeline
model with two slots. Fault On is ORDER_FAULT=n and fault Pn is PIPE_FAULT=n.
The last column names the finding of the Skylark-WCB Design Review whose fix
the fault removes, "spec" for a rule already in the Skylark-WCB Block
Specification, or "model" for a rule that the models added (section 6.2). Every
counterexample is also a testbench case.

=====  ======================  ========================================  =====
Fault  Error put in            Counterexample                            Rule
=====  ======================  ========================================  =====
O1     Outstanding count from  Strict write, then a flush. The flush is  DR-2
       the AW handshake        granted while the write waits for AW,
                               and tl_flush_done precedes its B.
O2     Pending fences left     Strict write, flush, relaxed write to     spec
       out of a relaxed        another line. The relaxed write is
       write's row             issued before the flush completes.
P1     Dependency set wins     Strict full line 0, next beat a relaxed   DR-1
       over the column clear   full line 0, whose row keeps a bit on
                               the slot granted in that edge. With the
                               dependency invariant removed, two later
                               writes to line 0 reuse that slot index
                               behind the line's closed slot, and the
                               buffer deadlocks.
P2     Way choice without the  Full lines 1 and 0, which share entry 0   DR-14
       S2 bypass               of bank 0, on consecutive beats take the
                               same entry.
P3     Hit compare without     Partial writes to line 0 on consecutive   spec
       the S2 bypass           beats. The second misses the slot being
                               allocated and opens a second slot.
P4     Last-allocation         Strict line 0, full line 2, full line 0   model
       register reloaded       (stalls, no free slot), full line 2. The
       during a stall          last beat's word predates the second
                               beat's write, and the register that
                               covered it was lost in the stall, so the
                               compare reads a dead tag word.
P5     Bypass adds a compare   Full line 1 drained, partial line 0 in    model
       instead of replacing    the same entry and slot, full line 1 two
       the tag word            stages behind it. The old word (line 1,
                               slot 0) matches, and line 1 is merged
                               into line 0's slot.
P6     Stalled beat keeps its  Strict write, then three full lines to    model
       way choice              line 1. The third finds both entries of
                               line 1 live and stalls, the entries
                               free, and it never moves.
P7     Outstanding count from  Write, then a flush two cycles later.     DR-2
       the AW handshake        The flush is granted while the write is
                               in P2.
P8     Flush ready from the    Write, flush on the next beat. The        DR-2
       count before the edge   write's grant and the flush's allocation
                               share an edge, and tl_flush_done
                               precedes the B.
P9     Macros read at the      With early close, a merge decided in the  DR-5
       grant edge              cycle of the grant is lost.
=====  ======================  ========================================  =====

The first version of the pipeline model freed a strict write's slot by
clearing the live bit of its owner, which a fence does not have. This gives
rule 4 of section 6.2.

6.2 Rules for the RTL
---------------------

The design passes both models when the RTL follows the rules below. Rules 1
to 4 refine section 2.1 of the Skylark-WCB Block Specification, and rules 5
and 6 restate its sections 4.1 and 4.2.

1. The last-allocation register of the S1 bypass holds the allocation made
   by the beat one stage ahead, not the allocation of the last edge. It is
   loaded only when the pipeline moves and holds during a stall, and the tag
   read enable of S0 is asserted only when S0 moves, so that S1 keeps its word.
2. Both bypasses replace the word read from the macro for the bank and entry
   they match. The last-allocation hit is qualified by the live bit, the
   word is used only when its entry is live, and the S2 allocation counts as
   live.
3. A beat stalled in S2 repeats its way choice from the live bits every
   cycle. Its hits stay valid, because no other beat allocates while it
   stalls, and S1 forms its compare again every cycle.
4. A fence (strict write or flush) takes a slot but no tag entry and no way,
   and the drain of a fence slot clears no live bit. A slot's owner fields
   are written at every allocation, so that a fence never inherits the owner
   of the slot's last occupant.
5. A flush is ready from the outstanding count after the edge, ignoring this
   cycle's grant, and only when no write is granted in the same cycle.
6. The grant's column clear wins over a dependency set in the same edge, and
   the count of outstanding writes rises at the grant.

6.3 Observations
----------------

The dependency of a new slot on a closed slot of its line never changes an
outcome. With it removed both models still pass, and the pipeline model with
three slots explores exactly the same 7,021,132 states, because the fence rows
and the oldest-first pick already keep the slots of one line in order. It is
kept, as the interface of the hazard unit has it.

In the base design the macros could be read at the grant edge (fault P9
passes with EARLY_CLOSE 0), because a granted slot is closed in its grant
cycle and S2 makes no merge into it. The planned read one edge later matters
only for the early-close change, in which a granted slot may still be open.

7 Decisions in the models
=========================

The models fix the details below, which the Block Specification leaves
open.

* A stall holds S0 to S2 as a whole. The replay of the lookup is the stalled
  beat's repeated way choice, since no tag entry is written while S2 stalls.
* S2 takes the dependency from the closed hit in the lowest bank. The
  ordering model shows that any closed slot of the line serves.
* A hit on a free slot counts as a miss, like a hit on a draining slot.
* A flush passes through P1 only. It is freed there, and tl_flush_done is
  registered at its grant edge.
* The drain frees a slot in the cycle after its read edge.
* The drain takes a grant when P1 is empty or moves. P1 moves when P2 is
  empty or moves, and P2 moves when P3 is empty, all from registered state.
* The ordering model writes memory when an AXI write is issued, as the NoC
  keeps one ID in order.
* The data check keeps, for each byte, only the last accepted write that has
  not yet reached memory. When it lands the byte is in order, and a new write
  to the byte sets the floor below its own number, so a late older write still
  fails.
