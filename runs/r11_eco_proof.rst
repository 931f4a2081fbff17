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

7 Open points
=============

* No eco1 result meets either goal. The stage still adds 1,225 cells, and
  since H1 it stops on its own failed proof, so ``make eco-flow-eco1`` ends
  in ``flow/eco_apply.tcl``.
* The patch search is not yet part of the stage and has not converged. It
  needs a proof per accepted edit at the cost of a cone, not of the whole
  miter, and the layout side that creates its cells, reconnects pins and
  sweeps freed cells.
* The proof and the changed-pin decision share one reader of netlists and
  Liberty functions. Yosys ``equiv`` and sign-off's equiv check were not run
  on any result.
* Registers without an RTL name (eco2's ``gate_NNNN`` flops) and new flops
  stop ``eco_cones.py``. Eco2 was not run.
* ``flow/eco_netlist.tcl`` still decides the pins that the stage patches by
  value. The proof decides only whether the stage's result stands.
