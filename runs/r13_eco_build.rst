=====================================================
R13 Late changes built on the routed base of run Q3
=====================================================

1 Starting point
================

Record R11 left eco1 as a proved edit list of 114 added cells and 54
swapped cells on run L1, outside the stage and not routed, while
``make eco-flow-eco1`` still ran the cone copy of R10 and stopped on its
failed proof. This record wires the edit search into the stage, routes both
changes on the routed base of the clean run Q3 (commit 8e17c39, read from
its own build folder and not written), and signs them off.

Every trial ran at 4 threads on this machine. Elapsed time and peak
resident memory are from ``/usr/bin/time -v``, and a watch on each route
would have stopped it above 14 GB. The eco1 netlist is ``make flow-synth`` of
the patched copy (48,239 cells, 14:01), and the eco2 netlist the same for
eco2 (48,434 cells, 14:04). All times are on 2026-12-26.

2 Stage
=======

``make eco-flow-REV`` now runs the steps below in the revision folder
``build/eco/REV-flow``.

=========================  ==========================================================
Step                       Content
=========================  ==========================================================
Synthesis                  ``make flow-synth`` in the patched copy
``flow/eco_edits.tcl``     Edit search (``eco_cones.py rectify``) on the start's own
                           netlist, the edits, first places, buffers on widely read
                           literals, clock leaves and chains of new flops, delay
                           cells on changed register inputs short of hold, detailed
                           placement of new and swapped cells only, the proof, and
                           the incremental global route of the touched nets
``flow/eco_droute.tcl``    Detailed route on those guides, with a retry that frees the
                           nets of pins named by DRT-1231
``flow/eco.tcl``           The flow's own threshold swaps, up to three rounds on
                           extracted parasitics
``flow/final.tcl``         Fill, extraction, hand-off views, then the stream out
=========================  ==========================================================

The search of R11 section 7 is unchanged in its forms. Four additions came
from the trials below.

* The literals of an edit kept for one bit of a register are offered first
  to the other bits of that register. The grant of an open slot lies deeper
  than the neighbourhood of bit 1 of ``state_q``, but bit 0 finds it.
* A pin may also read another net that already has its new function, with
  no cell added (eco2's status fields that moved by one bit).
* The proof runs ABC's ``&fraig -x`` ahead of ``&sat``. Without it the tag
  compare of eco2 stayed undecided at 200,000 conflicts (8 points), and with
  it the same miter was proved in 0.2 s.
* A register pin that no single edit serves reads a copy of its new cone,
  down to nets whose function the database already has.

New flops are made by the search from the netlist, as the scan twin of their
master, with their data cones copied. The layout hangs each one on the leaf
net of the nearest flop that shares its clock net in the netlist, gives it
that flop's scan enable, and puts it in that flop's chain just ahead of it.
The chain report is written again. Flops without an RTL name
(``u_lookup.gate_NNNN``) take the name of the unpaired database flop whose
data input is proved equal to theirs.

The route is the recipe of the sign-off notes, not ``flow/eco_route.tcl``:
ET11 of R09 held 62,000 nets and reached 13.9 GB for 170 routed nets, and
on that trend the 545 nets of eco1 would have passed 14 GB. The recipe ran
its first pass over the whole die at about 10 GB and ended clean in four or
five passes.

3 Trials of eco1
================

Every eco1 trial started from Q3's ``final.odb`` and chain report.

=====  =====  ===========================================================  ===========  =======
Trial  Start  Result                                                       Elapsed      Peak
=====  =====  ===========================================================  ===========  =======
E1     14:02  search of R11 as committed: 56 bit-1 state pins left         19 min 23 s  0.98 GB
              without an edit, proof fails
S1     14:24  search on slots 0 and 8 alone with the other bit's           33 s         n/a
              literals offered: all 8 points edited
E2     14:24  search as S1 on every slot: 114 cells added, 54 swapped,     15 min 23 s  1.13 GB
              proof passes
R1     14:45  route of E2: 1,698, 159, 91 and 0 violations                 18 min 58 s  10.4 GB
F1     15:04  final stage of R1: setup -13.2 ps, hold +4.3 ps              2 min 21 s   2.7 GB
A1     15:09  sign-off of F1: SIGNOFF FAIL (section 5)                     28 min 19 s  9.1 GB
W1     15:11  threshold swaps on a copy of R1: 150 swaps, setup +3.6 ps    3 min 16 s   2.6 GB
E3     15:16  E2's list again, with slot_none_free's new loads behind      42 s         1.13 GB
              buffers: 124 cells added, proof passes
R2     15:17  route of E3: 1,564, 128, 96, 1 and 0 violations              19 min 54 s  10.4 GB
W2     15:37  threshold swaps: 128 and 2, setup -12.2, +2.6, +14.2 ps      about 6 min  2.6 GB
F2     15:44  final stage of W2: setup +14.2 ps, hold +4.4 ps              2 min 40 s   3.0 GB
=====  =====  ===========================================================  ===========  =======

E1 ran the committed search on Q3, whose repaired netlist differs from
L1's. Every slot's bit 1 needs ``rst_n & is_open & grant`` on its next
state, and no literal within three levels of the pin carried the grant. The
literals that bit 0 of the same slot had used did, and S1 and E2 found one
cell per pin with them (AO21 on bit 0, AO21, AO31 or OA21 on bit 1).

A1, the sign-off of F1, read a setup miss on the hazard unit's clock gate
enable and a slew and load limit broken on one net::

    fail setup/func/SS: -0.01316 ns (at least 0), u_slot_ctl.state_q[28][0]$_SDFFE_PN0P_/QN
         to u_hazard.u_icg/ENA; 29 of 26696 endpoints miss, by 0.1158 ns in all
    fail slew/func/SS: 58 pins over; worst u_slot_ctl.gate_7663/A2 0.9291 ns (at most 0.32)
    fail capacitance/func/SS: 1 pins over; worst u_slot_ctl.gate_113/Y 69.33 fF (at most 46.08)

The 54 swapped OA211 terms and two AO cells all read ``slot_none_free``,
whose INVx1 driver had 2 loads in Q3 and 58 in E2. E3 puts the 56 new loads
behind 9 BUFx4f, one for each group of up to 8 loads in a 20 um square, and
those behind one BUFx12f next to the driver. The setup miss stayed
(-12.2 ps in W2's first round), since it comes from the extra load and the
rerouted wire of state flops such as ``state_q[28][0]`` (QN load 7.5 fF in
Q3, 15.8 fF in R1). The threshold swaps of ``flow/eco.tcl`` closed it
without a wire moved: 128 cells to SLVT in round 1, 2 in round 2 (29 AO21,
27 BUFx6f, 12 BUFx2 and 9 OR5 among them).

4 Figures of eco1
=================

The figures of F2 against Q3 are listed below.

=====================================  ===============  ===================
Figure                                 Q3 (start)       Eco1 (F2)
=====================================  ===============  ===================
Cells added                            none             124 (114 of the
                                                        edits, 10 buffers)
Cells swapped in place                 none             54 (46 moved by
                                                        legalization)
Threshold swaps                        none             130
Other placed cells moved, of 66,305    none             0
Nets routed again (touched)            none             545
Router violations after the route      0                0
Setup WNS at SS, extracted             +14.0 ps         +14.2 ps
Hold WNS at FF, extracted              +4.3 ps          +4.4 ps
Pick loop                              +84.9 ps         +85.1 ps
Proof against the eco1 synthesis       224 points       18,856 points equal
                                       differ
=====================================  ===============  ===================

The route kept the other wires with few exceptions. The DEF of F2 was
compared with Q3's net by net: 484 of 63,379 nets changed their wiring, 420
of them touched, and 64 that the change did not touch (no clock net among
them). 124 nets are new.

The scan-shift check passed on R1's netlist with the unchanged chain report
(16 chains, 12,495 scan flops, 1 min 54 s).

5 Sign-off of eco1
==================

A1 ran ``signoff run signoff/wcb_eco1.toml -j 4 --out build/eco/so-eco1
-D start=/var/cache/wcb-Q3-build/flow`` on F1, and gave::

    SIGNOFF FAIL wcb_eco1 (not signed off): 26 passed; failed: slack, clocks, electrical,
    record; not applicable: antenna, rebuilt, levels, faults

Equivalence, frozen, DRC, LVS, routing, gate simulation, mutants, the bench
and the rtl check passed there. The frozen check passed 8 of 8 items against
Q3. Clocks failed on the TT clock-pin slew of Q3 (74.7 ps on 7 pins), which
is Q3's pending row, but the row is keyed ``wcb:clocks`` and does not cover
the configuration ``wcb_eco1``. Record failed because ``runs/signoff.csv``
has no row for ``wcb_eco1``.

B1 ran the same command on F2 (15:47 to 16:30, 42 min 39 s, 9.1 GB) and
gave::

    FAIL  clocks       14 of 16 items passed, 2548 s
            fail slew/func/TT: 74.421 ps (at most 60), u_slot_ctl.g_owner[30].line_r[4]$_DFF_P_/CLK; 7 of 12499 pins over
            error run: runs/signoff.csv has no row for wcb_eco1: run once with --record, and commit it
    SIGNOFF FAIL wcb_eco1 (not signed off): 28 passed; failed: clocks, record; not applicable:
    antenna, rebuilt, levels, faults

Both failures are outside the change. Every other check passed, with the
figures below.

================================  ==========================================
Figure (B1)                       Value
================================  ==========================================
Setup slack (SS, FF)              +14.2 ps, +186.6 ps
Hold slack (FF, SS)               +4.4 ps, +16.1 ps
Clock skew, clock-pin slew        112.4 ps, 74.4 ps at TT
Frozen figures                    cells_added 124, cells_removed 0,
                                  cells_resized 184, cells_moved 46,
                                  nets_rerouted 608
Goals                             7 of 7 (cells_added at most 150,
                                  cells_moved at most 1,326)
DRC, LVS, routing                 pass (0 DRC violations, 0 router
                                  violations)
equiv, rtl, gatesim, mutants      pass
================================  ==========================================

The own scan-shift check (``make -f scripts/checks.mk check-scan-shift`` on
F2's ``final.v`` and chain report) passed all 16 chains and 12,495 scan
flops once the chain report was restored (section 7).

6 Eco2 on eco1
==============

Every eco2 trial started from F2's ``final.odb`` and chain report.

=====  =====  ===========================================================  ===========  =======
Trial  Start  Result                                                       Elapsed      Peak
=====  =====  ===========================================================  ===========  =======
E4     15:47  search: 2 unnamed flops paired, 3 new flops, 6 changed       26 s         0.99 GB
              pins, 26 cells, proof passes; layout stops on port net
              ``csr_addr[3]``
E5     15:49  E4's list, port nets found unescaped: 26 cells added, 0      46 s         1.12 GB
              moved, 60 nets, proof passes
R3     15:50  route of E5: 223, 43, 31 and 0 violations                    19 min 38 s  10.4 GB
F3     16:12  swaps and final stage: setup +14.1 ps, hold -3.6 ps          about 5 min  3.0 GB
E6     16:24  E4's list with the hold step: 3 delay cells, 29 cells        1 min 59 s   2.6 GB
              added, 63 nets, proof passes
R4     16:26  route of E6: 245, 40, 36 and 0 violations                    19 min 47 s  10.9 GB
F4     16:46  swaps (none picked) and final stage: setup +14.1 ps, hold    about 5 min  3.0 GB
              +4.4 ps
B2     16:51  sign-off of F4: SIGNOFF FAIL (clocks, electrical, record)    44 min 28 s  7.7 GB
E7     17:37  search again with port nets read through their buffers:      1 min 42 s   2.6 GB
              28 cells added, 62 nets, proof passes
R5     17:39  route of E7: 294, 35, 29 and 0 violations                    17 min 53 s  10.4 GB
F5     17:57  swaps (none picked) and final stage: setup +14.0 ps, hold    about 4 min  3.0 GB
              +4.4 ps
B3     18:04  sign-off of F5: SIGNOFF FAIL (clocks, record)                39 min       n/a
=====  =====  ===========================================================  ===========  =======

Synthesis numbers the two lookup flops without an RTL name ``gate_2648``
and ``gate_2649``, where eco1's netlist had ``gate_2616`` and ``gate_2612``.
Their data inputs were proved equal to those of the database flops, so the
stage keeps the old flops and adds none there. A first pairing renamed a
flop onto an AND2 of the netlist that already carried the name
``u_lookup.gate_2616``, which made ``last_valid_q`` and ``s2_match_slot[5]``
look changed. The occupant now moves aside first.

The three new flops and their places are listed below. Each one enters its
chain just ahead of the flop named in parentheses.

=====================================  ======================================  =====  ======
New flop                               Leaf net (nearest flop)                 Chain  Away
=====================================  ======================================  =====  ======
``u_csr.no_way_seen_q``                ``clknet_3_3__leaf_core_clk_regs``      7      6.8 um
                                       (``reload_q``)
``u_csr.status_bundle_core_q[74]``     ``clkleaf_net8826``                     7      2.7 um
                                       (``status_bundle_core_q[70]``)
``u_csr.status_q[74]``                 ``clknet_3_3_0_cfg_clk_regs``           15     0.8 um
                                       (``status_q[66]``)
=====================================  ======================================  =====  ======

The status fields above the new one move up by one bit, so the edits are
mostly rewires: ``status_bundle_core_q[73]`` reads ``slot_none_free`` in
place of ``st_idle``, and the read multiplexer of bits 0 and 1 reads the new
top bit and the bit below it. Bit 2 of ``csr_rdata`` had no single edit and
reads a copied cone of 15 cells. ``status_q[72]`` takes an AND2 for its
sticky hold. The new flops' data cones took 7 copied cells.

F3 missed hold at FF on two changed register inputs::

    csr_addr[1] (in) -> eco2_copy_21/Y (OA33x2) -> eco2_copy_22/Y (NAND2x1)
        -> u_csr.csr_rdata[2]/D                                    -3.6 ps
    u_csr.no_way_seen_q/QN -> eco2_copy_1/Y (INVx1)
        -> u_csr.status_bundle_core_q[72]/D                        -1.4 ps

The copied cone is far shorter than the logic it stands for, and the bundle
flop's gated clock arrives 43 ps after the event flop's. The threshold swaps
found nothing to swap (the cells were LVT already). The stage now times the
data pins of registers on touched nets at FF on placement parasitics and
puts a delay cell (HB1xp67) in front of each one under 10 ps, in up to three
rounds. E6 took two cells in round 1 and one more in round 2, and F4 met
hold.

The figures of F5 against F2 are listed below.

=====================================  ===============  ===================
Figure                                 Eco1 (F2)        Eco2 (F5)
=====================================  ===============  ===================
Cells added                            none             28 (3 flops, 23
                                                        logic, 2 delay)
Other placed cells moved, of 66,429    none             0
Nets routed again (touched)            none             62
Router violations after the route      0                0
Setup WNS at SS, extracted             +14.2 ps         +14.0 ps
Hold WNS at FF, extracted              +4.4 ps          +4.4 ps
Pick loop                              +85.1 ps         +85.1 ps
Proof against the eco2 synthesis       n/a              18,859 points equal
=====================================  ===============  ===================

F4 had 29 cells (3 delay cells), 63 touched nets and a setup WNS of
+14.1 ps, and its copied cone read the address ports without their buffers
(B2 below).

The DEF of F5 against F2: 49 of 63,503 nets changed their wiring, 34
touched and 15 not, one of those the clock net
``clknet_3_1_0_cfg_clk_regs``. 28 nets are new.

The scan-shift check passed on F5's netlist and chain report (and before on
F4's): 16 chains, 12,498 scan flops, chain 7 with 825 and chain 15 with 148
flops.

To see the proof fail, one pin of E6's netlist (``u_csr.gate_237/B2``) was
put back on its eco1 net. ``eco_cones.py prove`` then exited 1 on exactly
that point::

    ECO proof of /tmp/ecow/neg/neg.v against build/eco/eco2-flow/synth.v: net equal 3571,
        pin different 1, pin equal 14589, port equal 698
    different pin:u_csr.csr_rdata[0]$_SDFF_PN0_/D

B2, ``signoff run signoff/wcb_eco2.toml -j 4 --out build/eco/so-eco2`` on
F4 (whose [vars] name eco1's folder as the start), passed 27 checks, frozen
9 of 9 with the three new flops excepted, equiv, slack, DRC and LVS among
them, and failed on one item of its own besides clocks and record::

    FAIL  electrical   12 of 13 items passed, 675 s
            fail port_buffers: 5 ports meet logic with no buffer or pad between: csr_addr[1],
            csr_addr[2], csr_addr[3], csr_addr[4], csr_addr[5]

The copied cone of ``csr_rdata[2]`` took the port nets themselves for the
address bits, since the copier kept the first net of each function in name
order. It now takes a port's own net only where no buffered copy exists.
E7 ran the search again with that rule: the copy reads the input buffers'
nets, the longer path needed 2 delay cells in place of 3, and 28 cells were
added.

B3 ran the same command on F5 (18:04 to 18:43, 39 min) and gave::

    FAIL  clocks       14 of 16 items passed, 2378 s
            fail slew/func/TT: 74.421 ps (at most 60), u_slot_ctl.g_owner[30].line_r[4]$_DFF_P_/CLK; 7 of 12502 pins over
            error run: runs/signoff.csv has no row for wcb_eco2: run once with --record, and commit it
    SIGNOFF FAIL wcb_eco2 (not signed off): 28 passed; failed: clocks, record; not applicable:
    antenna, rebuilt, levels, faults

The two failures are those of eco1 (section 5). Every other check passed,
with the figures below.

================================  ==========================================
Figure (B3)                       Value
================================  ==========================================
Setup slack (SS, FF)              +14.1 ps, +186.8 ps
Hold slack (FF, SS)               +4.4 ps, +16.1 ps
Clock skew, clock-pin slew        112.4 ps, 74.4 ps at TT
Frozen figures                    cells_added 28, cells_removed 0,
                                  cells_resized 0, cells_moved 0,
                                  nets_rerouted 77; 9 of 9 items, the
                                  three new flops excepted
Goals                             7 of 7 (cells_added at most 150,
                                  cells_moved at most 1,328)
DRC, LVS, routing, electrical     pass (0 DRC violations, 0 router
                                  violations, port buffers kept)
equiv, rtl, gatesim, mutants      pass (bench 16 of 16 runs)
================================  ==========================================

7 Overwritten eco1 files
========================

The stream out of F3 ran ``make flow-gds FLOW_OUT=build/eco/eco2-flow``.
``eco/eco.mk`` gave eco2's GDS a prerequisite on eco1's GDS, which was older
than the stage scripts by then, so that make rebuilt eco1 with eco2's folder
as ``FLOW_OUT``: at 16:15 it copied the eco1 tree again, applied eco1's edit
search to eco2's ``final.odb``, and wrote eco1's edit list, reports, chain
report (with eco2's three flops) and logs. It was stopped in its detailed
route at 16:35. Eco1's ``9_eco.odb`` and ``final.*`` files were not written.
Eco2's prerequisite is now eco1's database, and the chain of the two targets
is kept by ``eco-flow-eco2: eco-flow-eco1``.

E6 had read that chain report, so eco2's report listed each new flop twice.
Eco1's chain report was put back from Q3's (eco1 adds no flop), eco2's kept
each flop once, and the scan-shift checks above ran after that. On eco1's
netlist with the overwritten report the check failed, as it should, on
chains 7 and 15 (823 and 147 flops traced against 825 and 148 in the
report). The reports and logs of E3 (its edit
list is E2's) were lost, and the overwritten files are kept under
``build/eco/eco1-flow/trials/bogus_1615``. B1 ran while the eco1 tree was
copied again, with the same content.

A stage script edited while a session runs breaks that session: OpenROAD
read ``flow/eco_edits.tcl`` as it went, and a validation run of
``make eco-flow-eco1`` (16:10) stopped 21 minutes in with ``invalid command
name "cation"`` at line 153.

8 Open points
=============

* Clocks fails on both revisions on the TT clock-pin slew of Q3's tree
  (74.4 ps on 7 pins). The pending row ``wcb:clocks`` does not cover the
  configurations ``wcb_eco1`` and ``wcb_eco2``, which need rows of their
  own, and ``runs/signoff.csv`` needs a row for each from a run with
  ``--record``. Neither file is changed here.
* The route is the recipe of the sign-off notes, whose first pass visits
  the whole die: 64 untouched nets of eco1 and 16 of eco2 changed their
  wiring, one clock net among them. The held route of
  ``flow/eco_route.tcl`` was not tried on these changes, since R09 measured
  13.9 GB for 170 nets.
* Sign-off's DRC ran the deck on 47 of the die's 234 windows, drawn by its
  seed, not on the windows of the changed cells in particular. Its rtl
  check on eco1 rests on 20,000 random cycles for one point
  (``u_csr.status_bundle_core_q[71]``).
* The 54 swaps of eco1 change the function of the cell they keep, and
  sign-off counts them with the 130 threshold swaps as resized cells (184).
* Eco1's folder holds E3's result, made by hand with E2's edit list before
  the stage had its hold step. The make run of section 9 gave the same
  layout for both revisions, but its eco2 route was held stopped for 10
  minutes, and the stage's own folders were not rebuilt by make.
* The search is greedy. Bit 2 of ``csr_rdata`` takes a copied cone of 15
  cells where a form with an inverted literal would take two. The hold step
  uses placement parasitics and HB1xp67 alone.
* The stage was not run on a rebuilt base. It finds every object by name or
  query, but the edit search runs again on the new netlist, and its edits
  follow that netlist's structure.
* ``flow/eco_apply.tcl`` and ``flow/eco_netlist.tcl`` (the cone copy of R10)
  are no longer called by the stage.

9 Stage run by make
===================

``make eco-flow-eco2 ECO_ROOT=/var/cache/h-eco-make
FLOW_OUT=/var/cache/wcb-Q3-build/flow ECO_THREADS=4`` ran both stages as
committed, from the copies and synthesis on, into a scratch root (16:54 to
18:19, 1 h 25 min, 10.4 GB at most). Its eco2 route was held stopped from 17:47 to 17:57 while R5
ran, so that only one route ran at a time.

======================  ==============================  ==============================
Step                    Eco1                            Eco2
======================  ==============================  ==============================
Edit search and layout  21 min 32 s, 124 cells, 545     1 min 40 s, 28 cells, 62 nets,
                        nets, no hold cell              2 delay cells
Edit list               the same as E2's                the same as E7's
Route                   1,564, 128, 96, 1 and 0         294, 35, 29 and 0 violations,
                        violations, 20 min 14 s         28 min 6 s with the stop
Threshold swaps         128 and 2                       none
Final stage             setup +14.2 ps, hold +4.4 ps    setup +14.0 ps, hold +4.4 ps
======================  ==============================  ==============================

Eco1's ``final.def`` is the same as F2's, and eco2's the same as F5's,
line for line.

An earlier run of ``make eco-flow-eco1`` into the same root (16:10) stopped 21 minutes
in, in the layout step, on a script edited while it ran (section 7).

10 Recorded sign-off of both revisions
======================================

With pending rows for the clock-pin slew of each configuration
(``wcb_eco1:clocks``, ``wcb_eco2:clocks``, commit aea488b), each revision
was signed off once more with ``--record``, in a checkout of that commit
whose build folder is this one, at 4 threads each, side by side (G1 and
G2, 18:45 to 19:24)::

    signoff run signoff/wcb_eco1.toml -j 4 --record --out ... -D start=/var/cache/wcb-Q3-build/flow
    SIGNOFF OPEN wcb_eco1 (not signed off): 27 passed; open: clocks; not applicable:
    lock, antenna, rebuilt, levels, faults, record

    signoff run signoff/wcb_eco2.toml -j 4 --record --out ...
    SIGNOFF OPEN wcb_eco2 (not signed off): 27 passed; open: clocks; not applicable:
    lock, antenna, rebuilt, levels, faults, record

The 23 figures of each were written to ``runs/signoff.csv`` (setup +14.2
and +14.1 ps at SS, hold +4.4 ps at FF, cell area 9,906.7 and 9,910.0 um2).
Clocks stays open on Q3's tree in both. The lock check is not applicable
in that checkout, as in the clean runs.
