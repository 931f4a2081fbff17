==============================================
R10 Scripted stages of the two late changes
==============================================

1 Starting point
================

Each late change is applied as a scripted stage to the routed database of the
revision before it: early close (eco1) on the base, the no-free-way status
(eco2) on eco1. ``make eco-flow-eco1`` synthesizes the patched copy into
``build/eco/eco1-flow``, runs ``flow/eco_apply.tcl`` on the base's
``final.odb``, then ``flow/final.tcl`` and the stream out of
``flow/flow.mk`` with ``FLOW_OUT`` set to the revision folder.
``make eco-flow-eco2`` does the same from eco1's folder, and
``make eco-scan-REV`` runs the scan-shift check on a revision's netlist and
chain report. The sign-off configurations ``signoff/wcb_eco1.toml`` and
``signoff/wcb_eco2.toml`` share ``signoff/wcb_common.toml`` with
``signoff/wcb.toml`` and carry their own [frozen] table and goals
(``cells_added`` at most 150, ``cells_moved`` at most 2% of the start's
placed cells).

The trials below ran on a copy of run L1's ``final.odb`` in a scratch folder,
with the netlists of ``make flow-synth`` on patched copies (2026-12-26 02:19,
48,239 cells for eco1 and 48,434 for eco2, 55 s each). Peak memory is read
from ``/usr/bin/time -v`` or a watch on the process's resident size, with a
stop above 15.8 GB.

2 Method
========

The stage reads the database and the new netlist into the same tables and
numbers every net by its cone. Buffers and delay cells pass their input on,
inverter pairs cancel, sizes and threshold flavours are ignored, and like
pins are taken in any order (the repair swaps A1 to A3 of an OA31, and B and
C of an OA211). Registers match by name without the suffix that Yosys gives
their type, macros and ports by name.

Synthesis of a changed module restructures its unchanged logic too, and that
reaches every cone the module feeds. Nets with the same RTL name in both
netlists (5,872 on L1) are therefore cut points, and each one's own cone is
compared. Where the structure differs, values over 4,096 random patterns of
the cone's leaves decide. The checks of the method on L1 are listed below.

======================================  ==================================
Netlist against L1's database           Pins found changed
======================================  ==================================
Base synthesis, structure only          0 of 12,512 registers and macros
Base synthesis, with cut points         0, and 0 of 5,872 named nets
Eco1 synthesis, structure only          5,683 registers and macros
Eco1 synthesis, values without cuts     0 (the change is too rare to show)
Eco1 synthesis, with cut points         236 (EC6), 237 (EC8)
======================================  ==================================

Without cut points the early-close term reaches the 56 ready flops only
through the dependency matrix, whose random values are almost always 0, so
the values alone missed the change. With cut points the 56 named nets
``closed_next[0..55]`` are the changed nets, together with the next-state
pins below (EC8).

================================================  =====
Changed pin                                       Count
================================================  =====
``closed_next[s]`` (named net, new driver)        56
``u_slot_ctl.state_q[s][b]`` D                    109
``u_slot_ctl.owner_valid_q[s]`` D                 56
``u_slot_ctl.st_slots_used[b]``, ``st_idle`` D    8
Tag bank macros, ``wdata_in`` (state field)       8
================================================  =====

The value test misses real changes. Every slot's next state changes (OPEN
goes to DRAINING on a grant), so 112 state pins should be found. EC6 found
108 and EC8 109. The cone of ``state_q[49][0]`` reaches 272 leaves (that of
slot 48 reaches 161), the grant of an open slot 49 never occurs in the
patterns, and its values agree although its function differs. Biased
segments in the patterns (EC8) did not find it. The stage therefore leaves
the state logic of one to two slots at its old function, and its result is
wrong there.

A changed pin is patched onto its old function (new = old OR h, AND h, OR
NOT h, AND NOT h or XOR h, with h a net of the new cone) where that is
cheaper, and otherwise takes a copy of the new cone down to nets that the
database already has. Cells left without a load are swept. New flops take
the leaf net of the nearest flop under the same clock gate, that flop's scan
enable, and its place in the chain, and the chain report is rewritten. New
cells start at the mean of their placed neighbours and are legalized with
every other cell locked. Only the changed nets lose their wires, and the
route is ``flow/eco_route.tcl``.

3 Trials
========

EC1 to EC4 applied eco1 to L1. The later trials counted and legalized a
change without a route (``ECO_STOP=place``) and wrote the result through
``flow/final.tcl`` for the checks of section 6: EC6 and EC8 eco1 on L1, EC5
and EC7 eco2 on the eco1 result before them. EC9 ran the stage as committed
on eco1 and gave EC8's counts. EC7 and EC8 differ from it only in sweeping
the old drivers of named nets at once rather than after every cone was
built, which could have reused a swept net. Elapsed time and peak are those
of the stage alone.

=====  ================  =================================================  ============  =======
Trial  Start             Result                                             Elapsed       Peak
=====  ================  =================================================  ============  =======
EC1    2026-12-26 03:09  signal 11 in ``global_route -end_incremental``     8 min 21 s    1.9 GB
EC2    2026-12-26 03:19  no placed twin of AO22x2_ASAP7_75t_SL (MX)         about 5 min   2.0 GB
EC3    2026-12-26 03:25  route pass 0 at 20%, 16.0 GB, 4 threads            about 12 min  20.8 GB
EC4    2026-12-26 03:31  route pass 0 at 20%, 15.7 GB, 2 threads            about 9 min   16.6 GB
EC6    2026-12-26 03:48  eco1 counted and legalized, final stage            2 min 10 s    1.9 GB
EC5    2026-12-26 04:04  eco2 on EC6 counted and legalized, final stage     2 min 17 s    1.9 GB
EC8    2026-12-26 04:17  eco1 as EC6, leaf values by name and biased        2 min 26 s    1.9 GB
EC7    2026-12-26 04:21  eco2 on EC8, as EC5                                2 min 30 s    1.9 GB
EC9    2026-12-26 04:27  eco1 as EC8, sweep after every cone                2 min 19 s    1.9 GB
=====  ================  =================================================  ============  =======

EC1 destroyed swept nets while the incremental global route held them as
dirty. The stage now destroys them after ``-end_incremental``. In EC2 the
ECO route found no placed cell of the new cell's master and orientation to
take access points from. The stage now exchanges such a master for a size or
flavour of the same function that is placed in both row orientations.
Earlier starts of EC5 stopped on a new cell whose neighbours were all new or
on nets of over 30 pins (it now takes the larger nets in the end), and on a
chain report whose names had lost their escapes (names are now compared
without them).

EC3 and EC4 routed 4,827 nets (2,514 changed, 2,313 released next to changed
pins) with 58,015 held. Both passed 15.6 GB within the first fifth of pass
0, where the router still visits the whole die:

::

    EC3     Completing 20% with 0 violations.
            elapsed time = 00:01:45, memory = 15986.09 (MB).
    EC4     Completing 20% with 0 violations.
            elapsed time = 00:03:35, memory = 15660.71 (MB).

The stop of EC3 ended the timing wrapper but not the router, which ran on to
70% of pass 0 (2,306 markers, 19.7 GB at 7 min 10 s) before it was ended by
its process id. No detailed route of eco1 has ended, so no router markers per
pass exist beyond pass 0.

4 Figures of eco1 on L1
=======================

The counts of EC8 are listed below. EC6 gave 236 changed pins, 1,250 cells
added and 922 removed, and EC3 and EC4 routed EC6's change.

=============================================  =======
Figure                                         EC8
=============================================  =======
Changed pins, patched onto the old function    24
Changed pins, new cone copied                  213
Cells added                                    1,225
Cells removed (swept)                          894
Start cells moved, of 65,516 placed            0
Nets with changed pins                         2,494
New flops                                      0
=============================================  =======

Legalization moved only new cells (largest displacement 6.7 um in EC6). The
stage adds 1,225 cells against the limit of 150, and synthesis of the
patched RTL adds 112. The copies are whole cones of the next-state logic of
56 slots between named nets, because synthesis restructured
``wcb_slot_ctl`` and the single-net patches fit 24 of the 237 pins.

Timing with extracted parasitics (OpenRCX with the platform's rules, both
corners in one session as ``flow/final.tcl``) is listed below. Eco1 has no
routed result, so its figures are not measured.

==========  ==========  ============
Figure      L1          Eco1 (EC8)
==========  ==========  ============
Setup (SS)  +17.49 ps   not measured
Hold (FF)   +8.37 ps    not measured
Pick loop   +77.48 ps   not measured
==========  ==========  ============

5 Figures of eco2 on eco1
=========================

EC7 found 477 changed pins and 5 new flops. Each new flop joined the leaf
net of the nearest flop under its clock gate and entered that flop's chain
just ahead of it, as listed below.

=======================================  ======================================================  =====  ======
New flop                                 Leaf net (nearest flop)                                 Chain  Away
=======================================  ======================================================  =====  ======
``u_csr.no_way_seen_q``                  ``clknet_3_3__leaf_core_clk_regs``                      10     1.9 um
                                         (``u_csr.u_status_ack_sync.sync_stage1_q``)
``u_csr.status_bundle_core_q[74]``       ``clknet_3_3__leaf__01017_``                            10     1.3 um
                                         (``status_bundle_core_q[72]``)
``u_csr.status_q[74]``                   ``clknet_3_6_0_cfg_clk_regs``                           15     1.6 um
                                         (``u_csr.status_req_sync``)
``u_lookup.gate_2648``                   ``clknet_1_1__leaf_u_lookup.gclk_regs``                 4      0.8 um
                                         (``u_lookup.s2_way_bank[0]``)
``u_lookup.gate_2649``                   ``clknet_1_0__leaf_u_lookup.gclk_regs``                 4      0.8 um
                                         (``u_lookup.s2_way_bank[1]``)
=======================================  ======================================================  =====  ======

The status bundle and the status register each gain a field, so their bit
names shift by one above it. The register names that match therefore carry
new functions (``status_q[73]`` now holds NONE_FREE, not IDLE), and only
the top bit of each is new. The two lookup flops have no RTL name in either
synthesis, and eco2's netlist numbers them ``gate_2648`` and ``gate_2649``
where eco1's had ``gate_2612`` and ``gate_2616``. Pairing them by the value
of their data input found no pair, so the stage takes them as two new flops
and keeps the two old ones, which are listed in its change report.

=============================================  =======
Figure                                         EC7
=============================================  =======
Changed pins, patched onto the old function    13
Changed pins, new cone copied                  464
Cells added                                    1,901
Cells removed (swept)                          665
Start cells moved, of 65,847 placed            0
Nets with changed pins                         3,775
New flops                                      5
=============================================  =======

The changed pins of EC7 are listed below by register. Most lie in logic
whose RTL eco2 does not change (synthesis of eco2 also adds 135 cells to
``wcb_slot_ctl``, whose RTL is unchanged). Part of them follow the two
renumbered lookup flops, whose old and new names are different leaves (for
``u_lookup.live_q``, the only leaves that differ). The rest differ in value
as well as in structure between eco2's netlist and the patched eco1
database, and their cause is not yet found. Eco2's counts are therefore not
a measure of the change.

==============================================  =====
Changed pin                                     Count
==============================================  =====
``u_slot_ctl.owner_index_q`` D                  280
``u_slot_ctl.state_q`` D                        55
``closed_next[s]`` (named net)                  26
``u_lookup.live_q`` D                           22
``u_csr.lines_q``, ``dropped_q``,               37
``bresp_errors_q`` D
Other registers and macro pins                  57
==============================================  =====

6 Sign-off checks
=================

EC8 wrote the unrouted eco1 database through ``flow/final.tcl``, which wrote
``final.odb``, ``final.def`` and ``final.v`` and then stopped on its own
extraction (``STA-1670``, a net without pins in the SPEF, since the stage's
counting mode routes nothing). On those files the following ran from the
project root at 4 threads (2026-12-26 04:20):

::

    signoff run signoff/wcb_eco1.toml -D flow=<EC8> -D tree=<eco1 copy> -D start=<L1> \
      --only lock,design,size,frozen,placement,macros,goals

==========  ========  ==============================================================
Check       Result    Items
==========  ========  ==============================================================
lock        pass      1 of 1
design      pass      14 of 14, 11 bench runs
size        pass      42,805 cells (buffers and ties aside), 48,226 synthesized
placement   pass      check_placement clean, taps within 12.42 um
macros      pass      11 of 11
frozen      pass      outline, pins, pin_order, clock_tree, V7, M8, V8, M9 unchanged
goals       fail      ``cells_added`` 1,225 (at most 150), ``cells_moved`` 0 (at most
                      1,310), ``die_area_um2`` 22,008 (at least 22,150), bench
                      figures not measured under ``--only``
==========  ========  ==============================================================

The die area is L1's own (125.98 x 174.69 um, from a floorplan older than the
outline goal), so that item fails on the base as well. The figures of the
frozen check were ``cells_added=1225 cells_removed=894 cells_resized=0
cells_moved=0``. The same run on EC6 (03:52) gave the same results with
1,250 cells added.

The scan-shift check (``make -f scripts/checks.mk check-scan-shift`` on a
trial's ``final.v`` and chain report) passed all 16 chains and 12,495 scan
flops on EC6 and EC8. Its first run on EC6 failed to compile the netlist (a
patch cell and its output net had the same name), and the stage now names
patch nets apart. On EC5's and EC7's netlists it traced 12,500 scan flops
and passed all 16 chains, the five new flops among them (chains 4, 10 and
15, with 826, 825 and 148 flops on EC7).

For the base, ``signoff run signoff/wcb.toml --only lock,design,size`` on
the configuration split into ``signoff/wcb_common.toml`` passed as before
(lock 2 of 2, design 14 of 14, size 2 of 2). Timing, routing, equivalence,
structure, crossings, bench, DRC and LVS were not run on any revision.

7 Open points
=============

* Eco1 adds 1,225 cells (EC8, EC9), above the limit of 150. A smaller patch
  needs a rectification that keeps the old next-state logic and adds only
  the new transition (OPEN to DRAINING on a grant) and the early-close term,
  for which synthesis spends 112 cells.
* The value test that decides between two cones of different structure is
  no proof, and it missed the state change of slot 49 (section 2), so the
  eco1 result is wrong there. A proof of each such pin (a SAT check of the
  two cones between the same cut points) must replace it, and the result
  must pass the equivalence check of sign-off, which was not run.
* No detailed route of the stage has ended within 16 GB: 4,827 nets exceed
  it in the first pass at 4 and at 2 threads. The route's released nets
  nearly double the changed ones.
* Eco2 was applied only to an unrouted eco1 database (EC5, EC7). It finds
  477 changed pins (EC7), most in logic that eco2 does not change, and the
  cause is open beyond the two renumbered lookup flops. Ten of its new cells
  (EC7) have masters (AO222x2, OA221x2) that are placed nowhere in both row
  orientations, so its ECO route would stop. Two of its five new flops are
  most likely the two kept ones under new numbers. Its [frozen] except list
  and its ``cells_moved`` bound follow EC7 and EC8 and must be renewed from
  a routed eco1.
* ``make eco-flow-eco1`` and ``eco-flow-eco2`` were not run end to end: the
  trials ran the stage, ``flow/final.tcl`` and the checks by hand on scratch
  copies, and no GDS of a revision was streamed.
