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

Both check four properties. Ownership holds when no line is open in two slots,
no beat is merged into a slot that is not open or belongs to another line, and
(in the pipeline model) every live tag entry points to a slot in use whose
owner is that entry and no line is live in two entries. Data holds when every
byte reaches memory in the order of acceptance and memory equals the last
accepted write to each byte whenever the buffer is empty. Order holds when the
ordering rules 1 to 3 of the Skylark-WCB Interface Specification (section 5.1)
are met on the AXI trace and at tl_flush_done. Deadlock freedom holds when
every accepted write reaches AXI and every flush completes.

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

The pipeline model takes one core_clk cycle per step and follows the RTL
(wcb_ingress, wcb_lookup, wcb_slot_ctl, wcb_hazard and wcb_drain). In each
cycle the environment chooses whether a beat enters S0 (none, a flush, or a
relaxed or strict write of one byte or the whole line to any line), whether the
AXI slave accepts the AW and W at the head of the slice, and whether the NoC
returns a B response. Every decision of the cycle is taken from the registered
state, and all registers are written at the edge. The modelled work of each
stage is listed below.

=====  =======================================================================
Stage  Modelled work
=====  =======================================================================
S0     Tag read of the beat's hashed entry in each bank at the edge that
       moves the beat to S1, which returns the word before that edge's write
S1     Compare of each bank's word with the beat's line, qualified by the
       live bits, with the tag write of the previous edge replacing the word
       for its bank and entry. A separate compare with the write in S2
       (merging or allocating) wins over the banks and gives that beat's
       slot and way. The way is the bank of the hit, or else the lowest bank
       whose hashed entry is not live and is not the entry of S2's way
S2     Merge of a relaxed write into its hit slot when that slot is open.
       Otherwise allocation of the lowest free slot, for a write with the
       way from S1 (taking the line's entry over after a hit), a dependency
       on a closed hit, and close of every open slot by a fence. A stall when
       no slot is free, or for a write, when it holds no way
P0     Grant of the oldest slot in the registered ready vector when the drain
       can take it, column clear winning over a dependency set in the same
       edge, slot draining from the next cycle
P1     Granted slot, macros read at the edge that moves it to P2. A flush
       is not read, and its tl_flush_done is registered at that edge
Free   Slot of the beat that left P1, write or flush, freed at the next edge,
       with its live bit cleared when it still owns its entry
P2     Read data and line
P3     AW and W slice of two entries, filled and emptied in turn
=====  =======================================================================

A stall holds S2. S1 moves up when it is empty and holds otherwise, and S0
does the same behind S1. A held S1 beat reads its tag entries again at every
edge, and the last-write register holds the tag write of the previous edge
only, so a held beat's word is never older than the write that the register
covers. A write stalled without a way looks at the live bits of its hashed
entries in every cycle and uses the lowest free bank from the next cycle on.
A fence that stalls still closes every open slot. A write whose line has a
live entry (or matches the write in S2) takes that entry over, so a line is
live in one entry at most, and the old slot frees without clearing the live
bit. Live bits are set by the allocation and cleared by the free, and a set
wins in the same edge.

The ready vector is registered from the state after the edge. A flush is
ready only when the outstanding count after the edge, ignoring this cycle's
grant, is zero and no write is granted in this cycle. The count rises at each
write's grant. A B response is registered first, and the count falls at the
following edge. The combining timer of a slot closes it TIMEOUT cycles after
its allocation and is not restarted by merges.

3.2 Sizes
---------

The sizes are listed below. Bank 0 hashes every line to entry 0, and bank 1
hashes lines 0 and 2 to entry 0 and line 1 to entry 1, so every pair of lines
meets in bank 0. Because a line is live in one entry at most, a stall for a
way needs other lines in every entry of the line. With this table, lines 1
and 2 can hold both entries of line 0.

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
multiplies the states by about 38 (272,949 states with three beats in run
MC1-beats3 and 10,387,875 with four in run MC1, section 5).

3.3 Checks
----------

The pipeline model checks the properties of section 1 and the port checks of
section 2.2 on its AXI trace. In addition, an allocation must find its tag
entry not live or live with its own line, S1 must find at most one hit, a live
entry must hold a line that hashes to it, a grant must find its slot closed
(or open under early close) and without dependency, a merge must not reach a
slot whose macros have been read, and every dependency must point to an older
slot not yet picked. A B response must find a write outstanding after the B
that is still registered. The model returns to reset at the end of a run, so
a state whose only successor is itself is a deadlock. A livelock through a
cycle of two or more states is not detected.

3.4 What it leaves out
----------------------

The pipeline model leaves out the skid buffer and tl_ready (a beat enters S0
whenever S0 is empty or moves), credits, the header, multi-beat TLPs, dropped
addresses, CTRL.COMBINE, the AXI_ID change, the limit of 255 writes awaiting
B, B error responses, resets and the register port. AW and W are one
handshake, so the done bits of the slice are not modelled. The byte-valid
bitmap is the set of defined data bytes of a slot, and the first write of a
slot replaces the whole bitmap. The timer is a count per slot in place of the
8-bit deadline against a shared counter. The hash is the small table above,
and the sizes are far below 56 slots, four banks of 32 entries and a timeout
of 32.

3.5 Changes to follow the RTL
-----------------------------

The previous revision of the pipeline model (last run 2026-12-25 01:43 UTC)
checked a lookup that the RTL does not build. Its differences from the RTL,
all now removed, are listed below.

====================  ===========================  ===========================
Detail                Previous model               RTL and model now
====================  ===========================  ===========================
Strict write          Slot without tag entry or    Tag entry and way as for a
                      way, stall only for a slot   relaxed write, stall also
                                                   for a way
Last-write register   Allocation of the beat one   Tag write of the previous
                      stage ahead, held through a  edge, empty after an edge
                      stall, no tag read while S1  without one, tag read again
                      holds                        while S1 holds
Flush completion      tl_flush_done registered at  tl_flush_done registered at
                      the grant edge, slot freed   the edge that ends P1, slot
                      at the edge that ends P1     freed at the next edge
Entry of a live line  New entry in another bank,   Taken over, a line live in
                      a line live in several       one entry, the old slot no
                      entries                      longer its owner
S1 compare with S2    Only an allocation of S2,    Any write in S2, merging or
                      in the bank compare          allocating, as a compare of
                                                   its own
Way retry             Every stall cycle, from the  Only for a write without a
                      live bits after the edge     way, from the registered
                                                   live bits
Stall                 S0 to S2 held as a whole     S2 held, S1 and S0 fill
                                                   gaps
B response            Count falls at the           B registered, count falls
                      handshake edge               one edge later
AXI slice             One entry                    Two entries
====================  ===========================  ===========================

The hash table of the model changed as well. The previous table sent line 2
to entry 1 of bank 0, which no other line uses, so with the takeover no line
could find both its entries held by others, and fault P6 passed with it. Bank 0
now maps every line to entry 0.

4 Running
=========

The models are run by ``make model`` (the file model/murphi/model.mk), outside
CI. Each run generates the verifier with rumur (4 threads, deadlock detection
stuttering), compiles it with ``cc -std=c11 -O2 -mcx16``, runs it with a limit
of 900 s and fails when rumur is missing, when the compile fails, when the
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

The last run (MC1) was ``make model`` followed by ``make model-early-close``,
started 2026-12-26 00:27:59 UTC on this project's build machine with 4
threads, at a load average of about 16 to 20 from other work. Its results are
listed below.

=====================  ==========  ============  =======  ========
Run                    States      Rules fired   Time     Result
=====================  ==========  ============  =======  ========
model-order             5,881,047    18,131,555     42 s  pass
model-pipe             10,387,875    27,848,169    259 s  pass
model-pipe-2slot        8,336,136    22,993,471    189 s  pass
model-early-close       7,169,081    19,959,409    165 s  pass
=====================  ==========  ============  =======  ========

``make model`` took 8 minutes 26 seconds with compilation, and
``make model-early-close`` 2 minutes 51 seconds. The times vary by about 15%
with the load of the machine, and memory use was not recorded. No
counterexample was found, so the RTL needs no change from these runs.

Two more runs were made with the sources of run MC1 right after it (2026-12-26
00:44 to 00:48 UTC, same machine and threads), for the figures of sections
3.2 and 6.3. They are listed below.

============  ========================  ==========  ===========  =====  ======
Run           Change from model-pipe    States      Rules fired  Time   Result
============  ========================  ==========  ===========  =====  ======
MC1-beats3    BEATS 3                      272,949      596,297  6 s    pass
MC1-no-after  No dependency on a        10,387,875   27,848,169  244 s  pass
              closed slot of the line
============  ========================  ==========  ===========  =====  ======

6 Findings
==========

6.1 Counterexamples
-------------------

Each fault value was run once with the sources of run MC1 (2026-12-26, 00:39 to
00:49 UTC) and gave the counterexample below, the pipeline model with two
slots. Fault On is ORDER_FAULT=n and fault Pn is PIPE_FAULT=n. The last column
names the finding of the Skylark-WCB Design Review whose fix the fault
removes, "spec" for a rule already in the Skylark-WCB Block Specification, or
"model" for a rule that the models added (section 6.2).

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
       over the column clear   full line 0. It is allocated in the edge
                               that grants the strict slot, and its row
                               keeps a bit on that slot.
P2     Way choice without      Strict full line 0, next beat a relaxed   DR-14
       S2's way                full line 1. Both take entry 0 of bank
                               0, which the two lines share.
P3     Hit compare without     Strict full line 0, next beat a relaxed   spec
       the beat in S2          full line 0. It misses the entry being
                               written and takes a second one, so the
                               line is live twice.
P4     Held S1 beat not read   Strict full line 0, relaxed full line 0,  model
       again                   partial line 2 and full line 0 on
                               consecutive beats. Line 2 stalls for a
                               slot. The held word of the last beat
                               still names slot 0, which line 2 then
                               opens, and line 0 is merged into it.
P5     Last-write bypass adds  Strict full line 0 drained, partial line  model
       a compare instead of    2 in its entry and slot, full line 0 two
       replacing the word      beats behind. The old word (line 0, slot
                               0) matches, and line 0 is merged into
                               line 2's slot.
P6     Write stalled without   Strict full line 0, partial line 2 (in    model
       a way never looks       bank 1), partial line 1 after the strict
       again                   slot drained (in bank 0), full line 0.
                               Both entries of line 0 are live, and
                               after the slots drain it never moves.
P7     Outstanding count from  Write, then a flush two cycles later.     DR-2
       the AW handshake        The flush is granted while the write
                               waits in the slice for AW.
P8     Flush ready from the    Write, flush on the next beat. The        DR-2
       count before the edge   write's grant and the flush's allocation
                               share an edge, and tl_flush_done
                               precedes the B.
P9     Macros read at the      With early close, a merge decided in the  DR-5
       grant edge              cycle of the grant is lost.
P10    Old slot keeps its      Strict full line 0, then three relaxed    spec
       owner at a takeover     full lines 1. The third takes the entry
                               of line 1 over from the draining second,
                               whose free then clears the live bit of
                               the third.
=====  ======================  ========================================  =====

Every counterexample is also a testbench case. The cases are listed below by
run and check.

=====  ==============  =======================================================
Fault  Run             Checks
=====  ==============  =======================================================
O1     test=models     model_o1_flush_behind_strict (AW or W held), also
                       test=fence dr2_flush_waits_for_b for relaxed writes
O2     test=models     model_o2_relaxed_after_flush
P1     test=models     model_p1_column_clear, also test=fence
                       dr1_back_to_back_fences
P2     test=models     model_p2_way_of_s2, also test=conflict
                       dr14_equal_hash_misses for relaxed misses
P3     test=models     model_p3_hit_on_allocation
P4     test=models     model_p4_held_lookup, a beat held in S1 for about 200
                       cycles behind a stall for a slot
P5     test=models     model_p5_stale_tag_word, lines sharing their entry of
                       bank 0
P6     test=models     model_p6_way_retry, five lines that share all four
                       entries, the fifth a relaxed or a strict write
P7     test=fence      dr2_flush_waits_for_b, dr2_flush_done_after_b
P8     test=models     model_p8_flush_after_b, B returned 0, 1, 2 and 5 cycles
                       after the write
P9     none            Belongs to the test change of ECO 1, because the base
                       RTL has no early close
P10    test=models     model_p10_takeover
=====  ==============  =======================================================

test=models (seed 11) is an extra bench of the sign-off configuration, so the
coverage and mutant checks run it, and the bench check, which runs the list of
the design file, does not. Its own checks count the AXI writes of each line
and look at the order of tl_flush_done, and the reference model checks data
and order as in every run. It passed on the RTL in a sign-off coverage run
started 2026-12-26 00:51 UTC.

6.2 Rules for the RTL
---------------------

The RTL follows the rules below, and both models pass with them. Rules 1 to 4
refine section 2.1 of the Skylark-WCB Block Specification, and rules 5 and 6
restate its sections 4.1 and 4.2.

1. The last-write register of the S1 bypass holds the tag write of the
   previous edge and is empty after an edge without one. A held S1 beat reads
   its tag entries again at every edge, so its word misses at most the write
   that the register holds.
2. The last-write bypass replaces the word read from the macro for the bank
   and entry it matches, and a hit is qualified by the live bit. The compare
   with the write in S2 is made for a merge as well as an allocation, wins
   over the banks, and keeps S2's way from being chosen as free.
3. A write stalled without a way looks at its live bits again in every
   cycle. No other beat allocates while it stalls, so a way found free stays
   free, and a way held through a stall for a slot stays valid.
4. Every write, relaxed or strict, takes a tag entry. A write whose line has
   a live entry takes the entry over, and the old slot loses its owner, so
   its free clears no live bit. A flush takes a slot but no tag entry and no
   way, and a slot's owner is set only by a tag write, so a flush never
   inherits the owner of the slot's last occupant.
5. A flush is ready from the outstanding count after the edge, ignoring this
   cycle's grant, and only when no write is granted in the same cycle.
6. The grant's column clear wins over a dependency set in the same edge, and
   the count of outstanding writes rises at the grant.

6.3 Observations
----------------

The dependency of a new slot on a closed slot of its line never changes an
outcome in the pipeline model. With it removed, the model with three slots
still passes and explores exactly the 10,387,875 states of run MC1 (run
MC1-no-after), because the fence rows and the oldest-first pick already keep
the slots of one line in order. It is kept, as the interface of the hazard
unit has it.

In the base design the macros could be read at the grant edge (fault P9 passes
with EARLY_CLOSE 0, exploring the 8,336,136 states of model-pipe-2slot),
because a granted slot is closed in its grant cycle and S2 makes no merge into
it. The planned read one edge later matters only for the early-close change,
in which a granted slot may still be open.

7 Decisions in the models
=========================

The models fix the details below, which the Block Specification leaves open.
In the pipeline model each of them is taken from the RTL.

* A stall holds S2 only, and S1 and S0 move up into empty stages behind it.
  The replay of the lookup is the held S1 beat's new tag read at every edge
  and the stalled write's repeated look at its live bits, since no tag entry
  is written while S2 stalls.
* S2 takes the dependency from the one hit of its line. The ordering model
  shows that any closed slot of the line serves.
* A hit on a free slot counts as a miss, like a hit on a draining slot, and
  the new slot still takes the line's entry over.
* A flush passes through P1 without a macro read. tl_flush_done is registered
  at the edge that ends P1, and the slot is freed at the next edge, as a
  write's slot is.
* The drain frees a slot in the cycle after its read edge.
* The drain takes a grant when P1 is empty or moves. P1 moves when P2 is
  empty or the AW and W slice has room, and P2 moves when the slice has room,
  all from registered state.
* The ordering model writes memory when an AXI write is issued, as the NoC
  keeps one ID in order.
* The data check keeps, for each byte, only the last accepted write that has
  not yet reached memory. When it lands the byte is in order, and a new write
  to the byte sets the floor below its own number, so a late older write still
  fails.
