=================================================
R11 Changed pins of early close decided by proof
=================================================

1 Starting point
================

The eco1 stage of record R10 decides changed pins by 4,096 random patterns
per cone and adds 1,225 cells (EC8, EC9), against the limit of 150 added
cells per change. This record replaces the value test by a SAT proof and
measures the stage's result against it. The trials ran on a copy of run L1's
routed ``final.odb`` and ``final.v``, with eco1's ``synth.v`` of R10
(2026-12-26 02:19, 48,239 cells), in a scratch folder. No trial routed. Peak
memory is from ``/usr/bin/time -v`` where it is given.

2 Method
========

``flow/eco_cones.py`` reads the database's netlist (``write_verilog``) and
the new synthesis, and builds one and-inverter graph for both with shared
leaves. Cell functions come from the Liberty files of the flow (SS views of
both threshold flavours, the sequential library and the two register
files). The leaves are register and macro outputs and input ports, matched by
name as in R10. ``scan_en`` and ``scan_mode`` are held at 0, as in the
[[inserted]] table of sign-off. The compare points are listed below.

===============================  ============================================
Point                            Function compared
===============================  ============================================
Register and macro input pins    Next state and macro inputs, clocks aside
Clock gate ``ENA`` and ``SE``    Gate paired through the flops it clocks
Output ports                     All but ``scan_out``
Named nets (changed pins only)   Whole cone down to registers, no cut points
===============================  ============================================

A point is equal when both literals hash to the same node. Otherwise a
simulated pattern that tells them apart proves a difference, and ABC's
``&sat -a -z`` (200,000 conflicts a point) decides the rest on a miter of
all open points. A point that ABC leaves undecided counts as changed and
fails a proof. No cut points are used, so the false differences of R10
(``owner_valid_q``, ``st_slots_used``, macro inputs) do not arise.

``prove`` judges a netlist and exits 1 on any point not proved equal.
``flow/eco_apply.tcl`` now writes the changed database as
``9_eco_netlist.v`` after legalization and stops unless that proof passes,
with its log in ``reports/eco_proof.txt``.

3 Changed pins of eco1
======================

The proof of L1's netlist against eco1's synthesis (10.6 s, 307 MB) found
the points below. Without the scan hold it also reported 188 clock gate
``SE`` pins, which layout ties to ``scan_en`` and synthesis ties low.

=============================================  =====  ==================
Point                                          Count  Decided by
=============================================  =====  ==================
``closed_next[s]`` (named net)                 56     simulated pattern
``u_slot_ctl.state_q[s][0]``, ``[s][1]`` D     112    SAT
``u_hazard.ready_q[s]`` D                      56     simulated pattern
Other points (18,632)                          0      hashing or UNSAT
=============================================  =====  ==================

Every slot's two state pins differ, slot 49's among them. ABC left no point
undecided (``Undef calls 0``).

4 Trials
========

H1 ran the stage as committed in R10 with the proof step added, and H0 the
proof alone on the base. The P trials ran the patch search of
``eco_cones.py patch`` (section 5) outside the stage.

=====  ================  ===============================================  ===========  =======
Trial  Start             Result                                           Elapsed      Peak
=====  ================  ===============================================  ===========  =======
P0     2026-12-26 08:36  56 term swaps, 3 added cells, 112 pins left      3 min 23 s   n/a
P1     2026-12-26 08:40  stopped by hand in the first search round        30 min       n/a
P2     2026-12-26 09:11  time-out, 3 rounds, care-set defect              25 min       n/a
P3     2026-12-26 09:37  time-out, round 2 left 93 pins                   25 min       n/a
P4     2026-12-26 10:02  time-out in round 1, each edit proved            20 min       n/a
H1     2026-12-26 10:23  stage of R10: 46 register inputs not proved      2 min 29 s   1.9 GB
H0     2026-12-26 10:26  L1 against the base synthesis: all proved        10.6 s       301 MB
=====  ================  ===============================================  ===========  =======

H0 proved L1's netlist equal to the base synthesis at all 18,856 points
(3,571 named nets, 14,587 pins, 698 ports), so the method raises no false
difference on an unchanged design. H1 repeats EC9's counts (237 changed pins
by value, 1,225 cells added, 894 removed, 0 of 65,516 placed cells moved),
and its proof fails:

::

    ECO proof of .../H1/9_eco_netlist.v against .../eco1/synth.v:
        net equal 3571, pin different 46, pin equal 14541, port equal 698
    ECO 46 points not proved equal (named nets not judged)

The 46 points are the D pins of ``state_q`` (15 of bit 0 and 8 of bit 1) and
of ``owner_valid_q`` (23 slots). The value test of R10 missed the state
change of those slots, and its cone copies altered ``owner_valid_q``, whose
RTL eco1 does not change. The R10 result of eco1 is therefore wrong in 23
slots, not one to two.

5 Patch search
==============

The search keeps the database's logic and edits it per changed point, in
this order of cost:

* a cell freed by an earlier edit takes new inputs (AND of the pin's net and
  one literal, no cell added);
* the AND or OR term that drives the pin takes one more literal (AND3 to
  OA211, one cell added, the old term freed);
* one new cell between the pin and its net (AND2, OR2, AO21 or OA21 with one
  or two literals).

Literals are existing nets around the point and their complements, and the
database's nets with the function of nets around the point in the new
netlist. Per pin, the patterns where the pin must be 1 or 0 for the point to
take its new function filter the candidates. The patterns are random with
per-word bias, led by one SAT counterexample per changed point. Each round
ends with a proof of every point, and the counterexamples of points still
different join the patterns of the next round.

P0 found, for every slot, the swap of the ``is_open & close`` term of
``closed_next`` for an OA211 with ``slot_none_free``
(``(close | slot_none_free) & is_open``, 56 cells). With it every
``closed_next`` and every ``ready_q`` D pin was proved equal, which confirms
that the change enters at that term. The 112 state pins were still different
because P0's patterns held no grant of an open slot. P2 to P4 added the
counterexamples. In P2 the care sets were compared word by word instead of
bit by bit, which left the search without candidates (fixed for P3). P3's
rounds ended with 87, 61 and 95 added cells. Its second round left 93 state
pins different, but its first and third rounds accepted edits that were
wrong outside the patterns and broke up to 5,603 other points. P4
proves each accepted edit before it is kept and was too slow to finish a
round in 20 minutes.

The state change needs, per slot, bit 0 raised and bit 1 kept high while an
open slot is granted. A form by hand for slot 0's structure takes 2 cells
per slot (112 for the change): the OA211 above, an AO21 of ``is_open`` and
the grant into the OR3 term of bit 0, and the freed AND3 taken again as
``close_term & ~grant_slot`` on the AO21 input of bit 1. It relies on
``grant_slot[s]`` implying ``grant_valid``, which the proof confirms for
every slot of L1. The synthesized next-state logic takes six different root
cells for bit 1 across the 56 slots, so the form was not applied or proved
beyond slot 0's structure.

6 Figures
=========

The counts of R10's stage and of this record are listed below.

===============================  ===============  ===============  ==========================
Figure                           EC9 (R10)        H1               P0 (netlist only)
===============================  ===============  ===============  ==========================
Changed pins found               237 by value     224 by proof     224 by proof
Cells added                      1,225            1,225            59
Cells removed                    894              894              0
Start cells moved                0 of 65,516      0 of 65,516      not placed
Proof against eco1's synthesis   not run          fails, 46 pins   fails, 112 state pins
===============================  ===============  ===============  ==========================

7 Rectification by proved single edits
======================================

``eco_cones.py rectify`` runs the proof of section 2 on the database's
netlist, takes one SAT counterexample per changed point into the patterns,
and then edits the netlist point by point, named nets first. For each
changed point it tries the input pins of the logic up to three levels from
the point, nearest first, with the edits below.

* The AND or OR term on the pin is swapped in place for the AND-OR or OR-AND
  cell that takes one more literal (AND3 to OA211). The cell keeps its name,
  so no cell is added.
* One new cell goes between the pin and its net. It reads the net and one
  to three literals (AND2, OR2, AO21, OA21, AO31 or OA31).

Literals are the database nets with the function of a net near the point in
either netlist, and their complements. Of several copies of a net, the one
with the strongest driver is taken. A candidate's values come from its
master's Liberty function and must meet the patterns where the pin has to be
1 or 0. A candidate that meets them is proved by SAT on every point that it
reaches. The point must become equal, equal points must stay equal, and any
other changed point must keep its old function or take its new one. The
counterexample of a rejected candidate joins the patterns, and the search of
that point starts again. A point left without a proved edit after 40
rejections fails the run, and the edited netlist is proved as a whole at the
end.

``flow/eco_edits.tcl`` writes the start's netlist after the fillers are
removed, runs the search, and applies the list to the database. A swapped
cell is made again under its name, place, orientation and region group, and
new cells start at the mean of their placed neighbours. Legalization moves
only new and swapped cells, every other cell being locked, and the script
stops if any other cell moved. It then writes ``9_eco_netlist.v``, proves it
with ``eco_cones.py prove`` as ``flow/eco_apply.tcl`` does (scan held off,
registers only) and writes ``9_eco_placed.odb``. It does not route.

7.1 Trials
----------

All trials ran on the scratch copy of L1's ``final.odb`` and eco1's
``synth.v`` of section 1, at 3 threads and under an 8 GB limit. The S
trials ran the search alone, the A trials ``flow/eco_edits.tcl``, and N1
gave the script a list with one reconnection left out.

=====  ================  ==========================================================  ===========  =======
Trial  Start             Result                                                      Elapsed      Peak
=====  ================  ==========================================================  ===========  =======
S1     2026-12-26 10:33  55 swaps, 35 cells, 78 state pins without an edit           3 min 41 s   370 MB
S2     2026-12-26 10:37  counterexamples learned: 55 swaps, 112 cells, 1 pin left    4 min 13 s   361 MB
S3     2026-12-26 10:42  other changed points kept: 54 swaps, 112 cells, 3 left      6 min 23 s   366 MB
S4     2026-12-26 10:49  three-literal cells: 54 swaps, 114 cells, all proved        5 min 52 s   372 MB
A1     2026-12-26 10:57  S4's list applied: proof passes                             42 s         635 MB
A2     2026-12-26 10:58  search and layout in one run, S4's list again, passes       5 min 49 s   636 MB
N1     2026-12-26 11:04  A2's list less one reconnection: proof fails as it should   39 s         635 MB
A3     2026-12-26 11:07  cells nearest the point, strongest copies: proof passes     11 min 9 s   636 MB
A4     2026-12-26 11:19  A3 again, same list and counts                              12 min 32 s  635 MB
A5     2026-12-26 11:32  A4's list applied by the script as committed: passes        46 s         636 MB
=====  ================  ==========================================================  ===========  =======

S1 kept the patterns of the start. They rarely hold a grant of an open slot,
so thousands of wrong candidates met them, 4,222 of 4,314 proofs rejected
their candidate, and 78 state pins were left without an edit. S2 took the
counterexample of every rejection into the patterns (311 rejected of 480).
Its swap for ``closed_next[54]`` also changed bit 1 of slot 54, whose
``is_open & close`` term feeds that bit through an AO21 as well. The swap
was accepted because the bit was still a changed point, and the bit then
needed two edits. S3 rejected that swap, since the bit kept neither its old
function nor its new one. ``closed_next[54]`` then needed
``is_open & slot_none_free`` on its root's pin, three literals, which no form
offered. S4 added AO31 and OA31 and proved every point. A2 found the same
list as S4, and A4 the same list and counts as A3, as the patterns are
drawn from the leaf names.

N1 left out the reconnection of ``eco1_patch_60`` in A2's list. Its proof
failed on exactly that point:

::

    ECO proof of .../N1/9_eco_netlist.v against .../eco1/synth.v:
        net equal 3571, pin different 1, pin equal 14586, port equal 698
    different pin:u_slot_ctl.state_q[35][1]$_SDFFE_PN0P_/D

The results of A2 and A3 are listed below against L1. The proof judged
18,856 points, the named nets among them, and passed on both.

===================================  ===============  ===============  ===============
Figure                               L1 (start)       A2               A3
===================================  ===============  ===============  ===============
Cells added                          none             114              114
Cells swapped in place (resized)     none             54               54
Cells removed, fillers aside         none             0                0
Swapped cells moved by legalization  none             29 (4.0 um)      30 (6.5 um)
Other placed cells moved, of 65,516  none             0                0
Nets to route                        none             532              537
Points proved equal, of 18,856       all (H0)         all              all
===================================  ===============  ===============  ===============

Every swap is an AND3x1 term of ``closed_next`` made OA211x2 (54 slots).
Two slots take a new cell for that term instead. In slot 30 the term is
part of an AO21 whose AND2 input has three loads, and it takes an AO21 of
``state_q[30][0]`` and ``slot_none_free``. Slot 54 takes an AO31 of
``~state_q[54][1]``, ``state_q[54][0]`` and ``slot_none_free``. The 112
state pins take one cell each, and the six root cells of bit 1 (OA211 in 24
slots, OA21 in 15, AOI211 in 6, AND3 in 5, AOI221 in 4, NOR3 in 2) need no
rule of their own. A3 added 86 AO21, 16
AO31 and 12 OA21, all LVT. No ``ready_q`` pin needed an edit, since each
follows its ``closed_next``.

7.2 Timing estimate
-------------------

A2's grant literals were the weak first drivers of the grant nets, deep in
the next-state logic. The extra load slowed the grant nets, and with it
the pick loop. A3 takes the strongest copy of a literal and puts the new
cell as near the register as it fits. The slow corner was estimated from
placement (``estimate_parasitics -placement``, propagated clocks,
``constraints/wcb_func.sdc``) on all three databases, as listed below. The
estimate does not match the extracted figures of R10, and its worst setup
slack lies on a path that the change does not touch.

=================================  ===========  ===========  ===========
Slack, placement estimate          L1           A2           A3
=================================  ===========  ===========  ===========
Worst setup, whole design          -358.6 ps    -358.6 ps    -358.6 ps
Pick loop                          +118.7 ps    +73.8 ps     +118.7 ps
``state_q`` D pins, setup          +48.7 ps     -82.5 ps     +34.0 ps
``ready_q`` D pins, setup          +29.7 ps     -16.6 ps     +10.7 ps
``state_q`` and ``ready_q``, hold  +45.0 ps     +45.0 ps     +45.0 ps
=================================  ===========  ===========  ===========

8 Open points
=============

* ``make eco-flow-eco1`` still runs the stage of R10, which adds 1,225
  cells and stops on its failed proof. The edit list of section 7 meets the
  limit of 150 added cells and passes the proof on the placed database, but
  it is not wired into ``flow/eco_apply.tcl`` or ``eco/eco.mk``, because it
  has no route step yet. Its 537 nets were not routed and no extraction was
  run, so its timing is only the estimate of section 7.2.
* A swap keeps the cell's name, so sign-off counts it as resized, not added,
  although the cell's function changes. Whether the frozen check accepts 54
  such cells was not run.
* The search is greedy, one edit per point and in name order. A point that
  needs two edits fails the run. Literals are chosen by the drive of their
  copies, not by slack, and the new cells are LVT. A3 and A4 took 11 and
  13 minutes, nearly all of it in the search.
* ``flow/eco_edits.tcl`` removes the fillers and leaves them to
  ``flow/final.tcl``. No flop or chain is changed, and the scan-shift check
  was not run on its result.
* The proof and the search share one reader of netlists and Liberty
  functions. Yosys ``equiv`` and sign-off's equiv check were not run on any
  result.
* The patch search of section 5 has not converged and is superseded by the
  rectification for eco1.
* Registers without an RTL name (eco2's ``gate_NNNN`` flops) and new flops
  stop ``eco_cones.py``. Eco2 was not run.
* ``flow/eco_netlist.tcl`` still decides the pins that the stage patches by
  value. The proof decides only whether the stage's result stands.
