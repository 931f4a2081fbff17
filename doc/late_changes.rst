==============================
Skylark-WCB Late Changes
==============================

1 Design
========

Two changes follow netlist freeze, early close and the no-free-way status.
Each is kept as a patch of the RTL, the testbench, the reference model and
the bench run list, and is never applied to the frozen sources in place. The
revisions form one chain: base, then early close (eco1) on base, then the
status flag (eco2) on eco1. ``eco/eco.mk`` copies the tracked files of the
work tree into ``build/eco/REV`` and applies the patches of the chain in
order. The files are listed below.

=====================  ========================================================
File                   Content
=====================  ========================================================
``eco/eco1.patch``     Early close, against the base
``eco/eco2.patch``     No-free-way status, against the base with eco1 applied
``eco/eco.mk``         Targets ``eco-tree-REV``, ``eco-bench-REV``,
                       ``eco-trees``, ``eco-bench``, ``eco-check``, and the
                       layout targets ``eco-flow-REV`` and ``eco-scan-REV``
                       (section 5)
=====================  ========================================================

``make eco-bench-REV`` runs ``signoff run signoff/wcb.toml --only
lock,design,bench`` from the root of the copy, with its reports in
``build/eco/bench-REV``. ``make eco-check`` applies both patches with
``--dry-run`` to the work tree as it stands.

2 Early close
=============

2.1 Behaviour
-------------

While no slot is free, an open slot counts as ready to the pick. The ready
rule becomes (closed, or open while ``slot_none_free``) and no dependency
left, so every dependency and every fence still holds. The pick takes the
oldest ready slot as before, so the open slots leave in allocation order. An
early-picked slot goes from OPEN straight to DRAINING. S2 treats a draining
slot as a miss with no dependency, so a later beat to the line takes a new
slot, waiting for a free one if needed.

``slot_none_free`` is registered at the edge that allocates the last free
slot. For a beat that takes the last free slot at its accepting edge 0, the
timing is as follows.

=====  =======================================================================
Edge   Event
=====  =======================================================================
3      The beat is allocated in S2, and ``slot_none_free`` is set
4      The ready vector holds every open slot without a dependency
4      The oldest of them is picked (cycle after edge 4)
7      AW and W of that slot are valid
=====  =======================================================================

A beat to the picked line whose S2 cycle is at or before the pick cycle
(accepted up to edge 2) is in the slot's AXI write. Picks go on one per cycle
until the first free slot is registered, which is 4 picks after a burst that
fills every slot with the AXI port ready. A fence or flush that arrives while
no slot is free closes every open slot as in the base, and the open slots
then drain as closed ones.

2.2 Ports and registers
-----------------------

No port or register changes. Only the order and time at which open slots
reach AXI change, and only while no slot is free.

2.3 RTL
-------

The RTL changes are listed below. The hazard unit, and with it the one-cycle
pick loop, is not touched. The added term enters ``closed_next`` in
``wcb_slot_ctl``, ahead of the final AND that forms the ready vector.

=================  ===========================================================
Module             Change
=================  ===========================================================
wcb_slot_ctl       ``closed_next`` also holds every open slot while
                   ``none_free_q`` is set. OPEN goes to DRAINING on a grant.
                   The state-step and grant assertions allow the new step,
                   and a grant of an open slot only after a cycle with no
                   free slot.
=================  ===========================================================

2.4 Tests
---------

The testbench and model changes are listed below.

=============================  ===============================================
Item                           Content
=============================  ===============================================
``test=early +seed=11``        New run. Four bursts that take every slot with
                               TIMEOUT 255: 1 to 6 of the oldest lines leave
                               early in allocation order, the first exactly
                               7 cycles after the filling beat, and all
                               others exactly at TIMEOUT + 6. Merges against
                               the early pick at offsets 0 to 3, each checked
                               for the number of beats in the picked slot
                               and in the new slot behind it. Strict writes
                               and flushes right behind the filling beat,
                               followed by writes to picked and to open
                               lines. A closed slot and the open slot behind
                               it held by AW while every slot fills: the open
                               slot drains second. Random traffic over 160
                               lines with TIMEOUT 120 to 255 must close slots
                               early.
Slot count (all runs)          AW is held while the slots fill, because early
                               close would drain them before STATUS is read.
Lone lines (``test=combine``)  A burst that fills every slot may close 1 to
                               6 of its oldest lines early; a burst whose
                               slots are reused may close none. Every line
                               still drains in allocation order.
Reference model                New rule ``rule_open_slot_early``: an open
                               slot reaches AXI before TIMEOUT + 6 only after
                               a full line, a later fence, a COMBINE change
                               or while the slots may all have been in use.
                               Beats and flushes not yet issued bound the
                               slots in use, so an early pick is allowed only
                               after an acceptance that brought that bound to
                               the slot count. ``rule_merge_into_open_slot``
                               is waived under the same bound.
=============================  ===============================================

The new model rule passes on the base RTL with the base bench (all ten runs,
no early close counted), and fails on the eco1 RTL when its waiver is
removed (``rule_open_slot_early`` in ``test=early``). The base bench fails on
the eco1 RTL at its slot count (``status_none_free``: STATUS 0x3400, 52 slots
in use and a free one), as expected.

3 No-free-way status
====================

3.1 Behaviour
-------------

STATUS bit 2 is set when a write beat in S2 misses and finds no free way in
any of the four tag banks, which is the registered condition behind its
stall. A flush takes no tag entry and never sets it. A dropped write never
reaches the lookup and never sets it, nor does a stall for a free slot alone.

The core holds the event in one flop until the next status bundle carries
it, so a stall shorter than one transfer is still reported. The cfg side ORs
each captured bit into the register bit, which therefore stays set until a
cfg reset. A core reset leaves it as it is. The crossing rides the status
handshake: the bit is one more field of ``u_csr.status_bundle_core_q``,
loaded on its start and captured on its synchronized request. The bit is
visible within 12 cfg_clk cycles of the stall. A stall that a core reset cuts
off before its transfer starts is not reported. A stall in the last status
transfer before a cfg reset may still set the flag after the release.

3.2 Registers
-------------

The STATUS register of the status revision is listed below.

====  ======  ==========  ====================================================
Bit   Access  Reset       Meaning
====  ======  ==========  ====================================================
0     RO      0           IDLE, no slot in use
1     RO      0           NONE_FREE, no free slot
2     RO      0 (cfg)     NO_FREE_WAY, a write found all four tag ways taken
                          since the last cfg reset
15:8  RO      0           SLOTS_USED
====  ======  ==========  ====================================================

3.3 Tag hash
------------

The bench builds its conflicts from the bank hash. The index of a line in
bank b (0 to 3) is the XOR of its eight 5-bit chunks (bits 5k + 4 to 5k,
zero above bit 37), each rotated left by (b x k) mod 5. Chunks k and k + 5
rotate alike in every bank, so two lines that differ in bits j and j + 25
(j from 0 to 12) share all four entries.

3.4 RTL
-------

The RTL changes are listed below. They add three flops.

=============  ===============================================================
Module         Change
=============  ===============================================================
wcb_lookup     Output ``s2_no_way``: a valid write in S2 whose registered
               way check found no free way
wcb_csr        Core flop ``no_way_seen_q``, a field ``no_way`` in the status
               bundle, a sticky capture into ``status_q.no_way``, and STATUS
               bit 2 in the read multiplexer
wcb            Connects ``s2_no_way`` to the register unit
=============  ===============================================================

3.5 Tests
---------

The testbench and model changes are listed below.

========================  ====================================================
Item                      Content
========================  ====================================================
``test=noway +seed=12``   New run. Clear after power-on. Every slot in use
                          by full lines to two lines under held AW: NONE_FREE
                          set, bit 2 clear. Four lines of one entry set open
                          with TIMEOUT 255, then dropped writes to a fifth
                          line of the set: clear. The fifth line itself: the
                          ingress stalls and bit 2 is set, and stays set
                          after the stall, more traffic and a core reset. A
                          cfg reset clears it, and it stays clear. A flush to
                          a line with all four ways taken: clear. A strict
                          write to such a line: set. A cfg reset inside a
                          core reset clears it.
Every STATUS read         Bit 2 is judged by the model in every run (slot
                          count, end of ``test=conflict``, ``test=random``
                          and the end of each run), no longer read as 0.
Reference model           Each accepted write is marked when all four of its
                          entries may be held by other lines with beats not
                          yet issued. The flag is then unknown, known set
                          once it has been read as 1 or caused on purpose,
                          and known clear after a cfg reset that came more
                          than 400 cycles after the last marked write left.
                          A known-clear flag must read 0, a known-set flag
                          1.
========================  ====================================================

The run fails on the eco1 RTL (``noway_flag_set``), on a cfg side that is not
sticky, and on an event that counts flushes (``noway_not_set_by_flush``).

4 Results
=========

The bench runs of ``make -f Makefile -f eco/eco.mk eco-check eco-bench`` of
2026-12-26 02:15 are listed below. Every run passed with no error, and each
revision's bench check passed (base 14 of 14 items, eco1 15 of 15, eco2 16
of 16). The extra bench ``test=models +seed=11`` is not part of the bench
check, and passed on eco1 and eco2 in a separate Verilator build of each copy.

==========================================  =====  =====  =====  =============
Run                                         base   eco1   eco2   Figures
==========================================  =====  =====  =====  =============
test=workload                               pass   pass   pass   1.0000 beats
                                                                 and 1.0000
                                                                 lines per
                                                                 cycle, each
                                                                 revision
test=latency +seed=2                        pass   pass   pass   close to AXI
                                                                 6 cycles,
                                                                 each
test=combine +seed=3                        pass   pass   pass
test=fence +seed=4                          pass   pass   pass   strict stream
                                                                 1.000 lines
                                                                 per cycle
test=conflict +seed=5                       pass   pass   pass
test=registers +seed=6                      pass   pass   pass   unaligned
                                                                 stream 1.000
                                                                 beats per
                                                                 cycle
test=resets +seed=7 +cfg_period_ns=9.93     pass   pass   pass
test=random +seed=8                         pass   pass   pass
test=soak +seed=9 +cfg_period_ns=10.06      pass   pass   pass
test=resets +seed=10                        pass   pass   pass
test=early +seed=11                         none   pass   pass   early close
                                                                 7 cycles
test=noway +seed=12                         none   none   pass
==========================================  =====  =====  =====  =============

The throughput goals (at least 0.99 beats and lines per cycle) and the
latency limit (10 cycles) hold on both revisions.

The synthesized cell counts are from ``make flow-synth`` with the flow's
script on copies of each revision, 2026-12-26 01:44 to 02:11, listed below.

========  =======  ======  ==========================================
Revision  Cells    Flops   Change against the revision before
========  =======  ======  ==========================================
base      48,127   12,499
eco1      48,239   12,499  +112 (wcb_slot_ctl +112)
eco2      48,434   12,502  +195 (wcb_lookup +33, wcb_csr +27,
                           wcb_slot_ctl +135 with its RTL unchanged)
========  =======  ======  ==========================================

Synthesis repeats exactly on unchanged input (the base gave 48,127 twice),
but a module's count moves with edits elsewhere. Eco1 placed its term in the
hazard unit first (48,988, the hazard unit +669), and a variant that dropped
the slot-open term of an allocating slot gave 48,394. Eco2 with the event
formed at the top level gave 48,403.

5 Layout changes
================

5.1 Stage
---------

Each change is a scripted stage on the routed database of the revision
before it (the base, then eco1), run by ``make eco-flow-REV`` into
``build/eco/REV-flow``. The stage finds every object by name or query, so it
can run on a rebuild of that base. Its steps are listed below.

=========================  =====================================================
Step                       Content
=========================  =====================================================
Synthesis                  The flow's synthesis of the patched copy
Edit search                Proved single edits of the start's own netlist
                           (``flow/eco_cones.py rectify``): a term widened in
                           place, one new cell on a pin, or a pin moved to a
                           net that has its new function. A pin that no single
                           edit serves reads a copy of its new cone, and new
                           flops are made with their data cones.
Layout of the edits        ``flow/eco_edits.tcl``: new cells at the mean of
                           their neighbours, buffers for a literal with more
                           than 8 new loads, delay cells on changed register
                           inputs under 10 ps of hold, legalization of new and
                           swapped cells only, and the proof of the result
New flops                  On the leaf net of the nearest flop that shares
                           their clock net, with its scan enable, just ahead of
                           it in its chain. The chain report is written again.
Route                      Incremental global route of the touched nets and
                           detailed route (``flow/eco_droute.tcl``, whose
                           first passes visit the whole die;
                           ``ECO_ROUTE=whole``, the default). ``ECO_ROUTE=hold``
                           holds every other routed net as fixed special
                           wiring (``flow/eco_lroute.tcl``); it is not used
                           for the revisions (record R19, section 3)
Clock restore              After the last route, each clock net that the
                           route rewired gets the start's wiring back
                           (``flow/eco_restore.tcl``); the nets that the
                           router's checker names against it are routed
                           again with every other routed net held, and a
                           held net named by the checker or by the router
                           after its third pass is released and listed
                           with its marker (record R20, section 2)
Clock hold                 ``scripts/def_net_diff.py --clock-held`` stops the
                           recipe if a clock net that the change did not
                           connect is rewired without a listed release
Timing                     The flow's threshold swaps (``flow/eco.tcl``)
Final                      ``flow/final.tcl`` and the stream out
=========================  =====================================================

The proof compares every register, macro and clock gate input and every
output port of the changed netlist with the synthesis of the patched RTL,
with ``scan_en`` and ``scan_mode`` held at 0. A point that is not proved
equal stops the stage. Flops without an RTL name take the name of the
database flop whose data input is proved equal to theirs.

5.2 Results
-----------

The results on the routed base of the clean run Q8 are listed below (record
R16, section 4.3). Eco1 was built by Q8's ``make signoff`` at commit
``28f28f0`` and eco2 by ``make signoff-revisions`` at ``c554373`` in the same
checkout. Both equal, in netlist, parasitics and every instance and signal
net, the revisions built earlier on the clean run Q6's base (record R15,
section 6), whose cells and signal wiring Q8 reproduced.

=============================  ====================  ====================
Figure                         Eco1 on Q8            Eco2 on eco1
=============================  ====================  ====================
Cells added                    124                   29 + 1 hold cell
Cells swapped in place         54                    0
Threshold swaps                9                     none
Other placed cells moved       0 of 66,266           0 of 66,390
New flops                      none                  3
Router violations              0                     0
Proof                          passes (18,856 pts)   passes (18,859 pts)
Setup slack at SS (sign-off)   +13.2 ps              +13.4 ps
Hold slack at FF (sign-off)    +4.4 ps               +4.1 ps
Sign-off verdict               PASS, 28 checks       PASS, 28 checks
=============================  ====================  ====================

Eco1's early-close term reaches every slot through ``slot_none_free`` (54
widened terms and new cells), so its 56 new loads sit behind 9 buffers and
a root buffer. Its search found no edit for one slot's state register
within 40 rejected candidates and found it on the second search with four
times the attempts (``flow/eco_cones.py``). Eco2's 29 cells are its three
flops, 23 cells of logic (7 of them in copied cones) and 3 delay cells of
the edit stage's hold step; on the route its new flop ``u_csr.status_bundle_core_q[74]`` read
-0.1 ps of hold at FF, and the buffer round put one more delay cell ahead of
it. Sign-off counts the legalizer's moves of swapped cells as moved cells
(45 for eco1) and the in-place swaps with the threshold swaps as resized
cells (63 for eco1).

6 Open items
============

* The lock check is N/A in the copies, because no lock folder lies beside
  them; the sign-off of each revision from the project's checkout compares
  the lock.
* The pipeline model's early-close variant was not run for these patches.
* The edit search is greedy: on this base it needs its second search for
  one point, and it copies a cone where no single edit serves.
* The route's first pass covers the whole die and rewires nets that no edit
  touched: 73 signal nets in eco1 (all within 11.4 um of a changed cell)
  and 15 signal nets in eco2 (all within 1.4 um) (record R19, section 2;
  ``reports/eco_rewired.txt`` of each revision). The clock restore puts
  back every clock net that it rewires; on eco2 the root net of the cfg_clk
  register tree, ``clknet_0_cfg_clk_regs``, is released again and stays
  rewired, since the new flop ``u_csr.status_q[74]`` has its SE pin under
  the net's M2 wire; the release is listed with the router checker's
  Short (``reports/eco_clock_release.txt``; record R20, section 2). The
  router itself reports no marker against held wiring there, so the
  release comes from its checker and not from the router's report after
  its third pass. The route that holds the whole clock tree
  (``ECO_ROUTE=hold``) did not converge on eco1: its releases, most of
  them for corner spacing that the router does not judge against held
  wires, reached 336 nets and 18 clock nets in ten attempts (record R19,
  section 3).
