===================================================================
R15 Closure: hold cells and skew swaps on the routed base, run Q6
===================================================================

1 Starting point
================

The clean run Q4 (commit 1c3a053, runs/r14) met the clock-pin slew at TT
(50.6 ps, sign-off ``clocks`` passed) with leaf groups of at most 30 um cut
at the widest gap, each behind a BUFx8. It missed two things:

* sign-off ``slack``: one hold endpoint at FF, -3.9 ps, the shift path
  ``u_ingress.s1_data_q[355]`` to ``u_slot_ctl.owner_index_q[50][4]/SI``
  (launch 256.9 ps, capture 354.8 ps, two HB4 cells already on it);
* the own clock-tree check: core_clk skew 113.6 ps at SS (481.1 to
  594.7 ps) and 77.5 ps at FF.

Each was read on Q4's databases, kept in its build folder, in OpenROAD
sessions of their own with ``constraints/wcb_func.sdc`` and
``constraints/wcb_scan.sdc``.

2 The hold miss
===============

The hold slack of every register data pin under 60 ps was read at FF on the
global route (``8_groute.odb`` with ``8_groute_fast.spef``) and on the
final database (``final.odb`` with ``final.spef``). Of the endpoints under
20 ps once routed, the loss from global route to route was, by unit:

=============  =========  ===============  ===============
Unit           Endpoints  Mean loss (ps)   Worst loss (ps)
=============  =========  ===============  ===============
u_slot_ctl     694        2.3              18.8
u_ingress      694        1.1              24.8
u_csr          144        2.1              10.6
u_lookup       104        1.2              7.9
u_hazard       2,507      0.2              5.2
u_drain        157        0.3              3.1
=============  =========  ===============  ===============

On the worst endpoints the capture clock arrived 7 to 15 ps later on the
route than on the global route's estimate. The global-route repair holds
15 ps of hold margin; a margin of 25 ps there touched 6,024 endpoints in
trial T10 (runs/r14), and 20 ps would touch 4,081 (counted on Q4's global
route). Only three endpoints were under 3 ps once routed (-3.9, +1.0 and
+2.2 ps), so the fix belongs to the ECO stage on the routed database.

The ECO stage's buffer round (``ECO_FIX=1``) had stayed off because its own
route of the changed nets (``flow/eco_route.tcl``) left M3 spacing markers
(runs/r09). The round now makes its cells in the database (insert_buffer
before any legalization in a session crashes the legalizer, runs/r14),
legalizes them with every other cell locked, routes the changed nets on the
incremental global route, and routes them in detail with the late changes'
stage ``flow/eco_droute.tcl``, which ended clean on both changes
(runs/r13). ``flow/eco_route.tcl`` is removed. The hold target of the picks
is 3 ps.

Trial T11 ran the round alone on Q4's routed database at 8 threads: 3 hold
cells (HB1) on the three endpoints above, 6 nets to route. Its first route
attempt stopped on DRT-1231 at a pin that no edit touched
(``u_hazard.g_age_col[32].g_age_row[16].first_q/SE``); the recipe released
that net and started again. T11 was stopped during that second attempt,
since trial T12 (section 4) covers the same round after the skew swaps.

3 The skew
==========

3.1 Where it comes from
-----------------------

The register clock pins of Q4 were read at SS on the final parasitics.
Median 502.6 ps; 5,353 pins under 500 ps, 183 over 561 ps and 67 over
570 ps. Every pin over 561 ps is a slot flop behind a slot gate
(``u_slot_ctl.gate_*``) and a leaf-group buffer. For each of the 746 group
buffers, the delay from its parent buffer's output to its input (wire) and
through the buffer (cell) was read:

* median wire 5.1 ps and cell 34.4 ps; 19 group buffers with over 20 ps of
  wire, the worst 40.2 ps (``clkleaf8228`` on ``clknet_2_0_0__40347_``,
  which drives 7 group buffers up to 43 um from its driver);
* the slow input slew makes the worst group buffers slow too, up to
  50.2 ps.

The latest pin, ``u_slot_ctl.g_owner[9].line_r[4]`` at 594.7 ps, passes
the unit gate ``u_slot_ctl.u_icg`` at 159.9 ps (after the source latency),
five buffers to the slot gate (356.5 ps), then three levels below it, where
the group buffer alone takes 77.1 ps. The tree stage balanced these
branches on placement parasitics (483.6 to 535.0 ps in Q4's tree stage).

Removing only the excess wire and cell delay of the group buffers from the
arrivals would leave 106.2 ps: other late slot branches, such as slot 50's
(``u_slot_ctl.gate_7957``, 578 to 588 ps), are slow at the levels above.

3.2 Threshold swaps of clock-tree cells
---------------------------------------

An LVT clock-tree cell and its SLVT twin share footprint and pins, so a
swap makes a branch faster with no wire moved, and the late branches can be
pulled in without raising the early registers (which made the unit gates'
enables miss setup in trial T3, runs/r14). Experiments on Q4's final
database, each timed with Q4's ``final.spef`` after the swaps:

* Every LVT cell on the clock path of each pin over the earliest plus
  70 ps, up to the first cell that drives a pin within 12 ps of the
  earliest: 291 swaps, latest 550.6 ps, but the earliest fell from 481.1 to
  458.5 ps (92.1 ps), because the swaps in series add up.
* At most 3 swaps a path and round, none on a cell that drives a pin within
  30 ps of the earliest: 209 swaps, 481.1 to 569.0 ps (87.9 ps); a second
  round of at most 6 cells a path and a 25 ps floor added 18 swaps: 481.1 to
  550.6 ps, skew 69.5 ps.

The own clock-tree check on that database (with Q4's ``final.spef``) gave
69.5 ps at SS and 62.0 ps at FF in both modes (insertion 481.1, mean 507.4,
maximum 550.6 ps at SS; 286.2, 303.6 and 348.2 ps at FF), and passed.
Worst slacks on the same parasitics, func mode: setup -2.3 ps and hold
+1.0 ps against -3.1 and -3.9 ps before the swaps; scan mode unchanged
(setup +860.8, hold +15.7 ps).

``flow/eco_skew.tcl`` makes this the first step of the ECO stage: rounds of
at most 3 swaps a path, a floor of 25 ps and a target of 70 ps, picked on
the stage's own extraction in one session and applied in another, until a
round picks nothing (at most four). The buffer round and the threshold
swaps for setup and hold follow on the new clock.

4 Trial T12: the new ECO stage on Q4's route
=============================================

Trial T12 ran the ECO stage of commit 3d17f76 (``make build/flow/final.odb
-o build/flow/8_route.odb`` at 8 threads) on a copy of Q4's flow folder,
whose stages up to the route equal those of this commit's flow. From the
flow's run log (``RUNS.txt``):

==================  ======  ===========================================================
Step                Time    Result
==================  ======  ===========================================================
skew round 1        55 s    481.1 to 594.7 ps at SS (113.6 ps), 428 pins over 70 ps, 209 swaps
skew round 2        30 s    481.1 to 569.0 ps (87.9 ps), 48 pins over, 18 swaps
skew round 3        31 s    481.1 to 550.6 ps (69.5 ps), none over, no swap
buffer round        47 s    2 hold cells (HB1, ``u_ingress.s2_data[506]/D`` at +1.0 ps and
                            ``s2_data[165]/D`` at +2.2 ps, FF func), 4 nets to route
route of the round  568 s   0 router violations on the second attempt; the first stopped on
                            DRT-1231 at the same untouched SE pin as T11, whose net was released
threshold swaps     76 s    none picked
final               133 s   setup -2.3 ps, hold +4.0 ps, pick loop +93.2 ps (flow's figures)
==================  ======  ===========================================================

The Q4 hold miss into ``owner_index_q[50][4]/SI`` is gone once the swaps
make its slot's clock earlier: the buffer round found only the two
endpoints above. The flow's worst setup figure, -2.3 ps (Q4: -3.1 ps), is
the clock-gating check of ``u_drain.u_icg`` from the port ``axi_bvalid``,
whose input the flow's constraints launch at a clock network delay of
527.5 ps while the gate's clock arrives at 193.1 ps; sign-off gave Q4
+14.0 ps of setup over its own port model.

5 Clean run Q6
==============

``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` ran from an empty build
folder in a fresh clone at commit 3d17f76, unattended, from 19:57 to 22:11 on
2026-12-26. Its checkout was brought to 65a75c8 and then 5812a20 at 22:02,
after the base's sign-off had ended and while the own checks ran; those
commits change only the pending list, documents, records and the recorded
figures.

5.1 Flow
--------

From the flow's run log:

==========  =======  =========================================================================
Stage       Time     Result
==========  =======  =========================================================================
synthesis   65 s     48,127 cells, 12,499 flops, 193 clock gates
placement   243 s    50,797 instances, 16 chains
repair      80 s     WNS -26.2 ps, TNS -179.6 ps, pick loop +106.6 ps, utilization 52.8%
clock tree  714 s    setup +5.1 ps, hold +9.3 ps, pick loop +127.7 ps, insertion 483.6 to 535.0 ps
global rt.  347 s    setup -0.7 ps, hold +15.0 ps, pick loop +113.7 ps; clock-pin slew at most
                     51.7 ps at TT and FF in both modes (72.4 ps at SS on a line-macro clock pin)
route       about    0 router violations
            39 min
skew ECO    107 s    113.6 to 87.9 to 69.5 ps at SS, 209 and 18 swaps
buffer      14 min   2 hold cells, 4 nets routed to 0 violations on the second attempt (1 net
round                released for pin access)
swaps       82 s     none picked
final       145 s    setup -2.3 ps, hold +4.0 ps, pick loop +93.2 ps (flow's figures)
==========  =======  =========================================================================

The GDS was written at 21:26, 1 h 29 min after the start. Every database
from synthesis to the route has the same bytes as Q4's (commit 1c3a053,
another checkout, the same 8 threads), and the final database and netlist
have the same bytes as trial T12's.

5.2 Sign-off
------------

Sign-off Q6 (``signoff run signoff/wcb.toml -j 6 --record``, 21:27 to
22:02): **SIGNOFF PASS wcb: 27 passed**; lock, frozen, antenna, rebuilt,
levels, faults and record not applicable (record wrote 22 figures to
``runs/signoff.csv``). Figures from its report:

==========================  ==============================================================
Item                        Figure
==========================  ==============================================================
setup, func                 +13.9 ps SS (``u_csr.core_axi_id[2]`` to ``u_hazard.ready_q[46]/D``
                            and the output ``axi_wdata[401]``), +124.3 ps TT, +184.7 ps FF
hold, func and scan         +4.0 ps FF (``u_ingress.s1_be_q[57]`` to ``s2_be[57]/D``),
                            +13.6 ps TT, +24.0 ps SS
setup, scan                 +775.6 ps SS
clock-pin slew at TT        50.6 ps (``u_slot_ctl.g_owner[5].line_r[11]/CLK``), 0 of 12,499 over
port-register skew          28.7 ps at SS (core_clk, 2,569 port registers, mean 473.7 ps)
electrical slew             296.4 ps at SS (``u_slot_ctl.gate_755/A``), no pin over 320 ps
power                       143.5 mW at TT, 111.4 mW of it macros
IR drop                     1.60%
DRC, router, LVS            0 DRC violations, 0 router violations, LVS clean
==========================  ==============================================================

The own checks beside it (``make own-checks``) all passed: scan-shift (16
chains, 12,495 scan flops), xcheck, clock-tree (69.5 ps at SS and 62.0 ps at
FF in both modes; 98.5% of flops gated), vt-mix (8.6% SLVT), idle-power
(0.778 mW against 31.976 mW, 2.4%) and reset-bypass (proved).

The flow's own worst setup figure, -2.3 ps, is the clock-gating check of
``u_drain.u_icg`` from ``axi_bvalid`` under the flow's port model (section
4). Sign-off's own port model (port registers' mean arrival 473.7 ps at SS)
gives that path +138.1 ps at TT, and at SS it is not the worst path.

5.3 The late changes in the same run
------------------------------------

The run then built eco1 on Q6's base. Its edit search (``flow/eco_cones.py
rectify``, 1,310 s) found an edit for every changed point (56 nets, 168
pins) but ``u_slot_ctl.state_q[54][0]/D``, which had none within 40
rejected candidates; it copied that pin's new cone (100 cells) and stopped
at 213 added cells, over the limit of 150 (``ECO 213 cells added, above the
limit of 150``). The edit list that the search wrote on Q3's base holds a
new AO21 with ``grant_slot[54]`` on ``u_slot_ctl.gate_7145/C``, which Q6's
list lacks.
The base's sign-off and own checks had already ended, so ``make signoff``
ended with an error at 22:11. Commit e56fa0c makes the search try such a
point again, with four times the attempts and then one level deeper,
before it copies a cone; section 6 gives the revisions built with it.

6 The late changes on Q6's base
===============================

6.1 Eco1
--------

With commit e56fa0c the revisions were built in the Q6 checkout by ``make
signoff-revisions ECO_THREADS=8 SIGNOFF_ARGS=--record`` (from 22:14). Eco1's
search ran 1,153 s: ``u_slot_ctl.state_q[54][0]/D`` again found no edit
within 40 candidates, and the second search (depth 3, 160 attempts) found
the new AO21 with ``grant_slot[54]`` on ``u_slot_ctl.gate_7145/C``, the edit
of Q3's list. From eco1's run log:

===============  =======  ===================================================================
Step             Time     Result
===============  =======  ===================================================================
edits            1,229 s  124 cells added, 54 swapped in place (45 of them moved by the
                          legalizer), 0 of 66,266 other placed cells moved, 545 nets to route;
                          the whole edited netlist proved equal at 18,856 points
route            632 s    0 router violations, no net released
swaps            178 s    9 threshold swaps for setup in round 1, none in round 2
final            163 s    setup -2.5 ps, hold +4.4 ps, pick loop +92.9 ps (flow's figures)
===============  =======  ===================================================================

The pick loop keeps 92.9 ps of slack at SS with early close in it, against
the 40 ps that the specification sets aside for it.

6.2 Eco2 and the hold of a new flop
-----------------------------------

Eco2 added 29 cells (its 3 new flops hang on existing leaves and enter
existing chains; ``u_csr.status_bundle_core_q[74]`` on the leaf-group net
``clkleaf_net8889``), moved no other cell and routed its 63 nets to 0
violations in 630 s. The threshold round then read -0.1 ps of hold at FF on
the new flop's data input (from ``u_slot_ctl.st_idle`` through an existing
HB4 and an inverter; capture clock 324.3 ps at FF) and found no swap. The
edit stage's own hold step had seen 10 ps or more there on placement
parasitics. The run was stopped at 23:08, before either sign-off.

Commit 56c3154 gives the revision flow the base's buffer round after its
route, on the extracted parasitics, with the four hold sessions and no
clock session (the tree is frozen), cells named after the revision. Eco1
was kept as built: the four pick sessions on eco1's final database (FF and
TT, func and scan, at 2 threads) found no hold pick and no slew pick, so the
round makes no edit there. Eco1 was signed off with ``make
signoff-run-eco1 own-checks-eco1 SIGNOFF_ARGS=--record -o
build/eco/eco1-flow/final.gds`` from 23:08, and eco2 was rebuilt with
``make eco-flow-eco2 ECO_THREADS=8 -o build/eco/eco1-flow/final.gds -o
build/eco/eco1-flow/final.odb`` and then signed off the same way.

6.3 Sign-off of the revisions
-----------------------------

Eco2, rebuilt with the buffer round: 29 cells added, 63 nets routed to 0
violations (678 s), then 1 hold cell (HB1 on
``u_csr.status_bundle_core_q[74]/D``, -0.07 ps at FF func) and its 2 nets
routed to 0 violations (446 s), no threshold swap, final setup -2.5 ps, hold
+4.1 ps and pick loop +92.9 ps (flow's figures).

======================  ========================  ========================
Figure (sign-off)       wcb_eco1                  wcb_eco2
======================  ========================  ========================
Verdict                 PASS, 28 checks           PASS, 28 checks
Time                    23:08 to 23:44            23:40 to 00:16
Setup at SS             +13.2 ps                  +13.4 ps
Hold at FF, TT          +4.4 ps, +13.8 ps         +4.1 ps, +13.8 ps
Clock-pin slew at TT    50.5 ps                   50.5 ps
cells_added (max 150)   124                       30
cells_moved (max 1325)  45                        0
frozen                  8 of 8 items              9 of 9 items
equiv                   12,501 registers, 698     12,504 registers, 698
                        outputs proved            outputs proved
======================  ========================  ========================

Own checks on each revision (``make own-checks-REV``, from its patched copy
on its flow folder): eco1 passed (skew 69.6 ps at SS and 61.9 ps at FF,
8.6% SLVT, idle 0.779 mW against 31.991 mW, 2.4%, 12,495 scan flops in 16
chains); eco2 passed (skew 70.1 ps at SS and 61.9 ps at FF, 8.6% SLVT, idle 0.781 mW
against 31.994 mW, 2.4%, 12,498 scan flops in 16 chains).

7 Release runs and other checks
===============================

``signoff run signoff/NAME.toml --release`` ran from the project's own
checkout, whose build folder was linked to Q6's, so the lock was compared
and the record check compared each run's figures with ``runs/signoff.csv``:

=========  ==========  ==================  ========================================
Run        Config      Time                Result
=========  ==========  ==================  ========================================
W1         wcb         22:03 to 22:37      SIGNOFF PASS, 29 checks (lock, record)
W2         wcb_eco1    23:44 to 00:16      SIGNOFF PASS, 30 checks
W3         wcb_eco2    00:16 to 00:49      SIGNOFF PASS, 30 checks
=========  ==========  ==================  ========================================

Sign-off's DRC runs its deck on 47 of the die's 234 windows, drawn by a
seed. ``--only drc`` with seeds 2 and 3 on Q6's base passed as well (605 and
612 s, markers only in the rules that stock blocks break too); seed 4 was
stopped to free cores for the revisions.

CI (``bash .ci/run``) passed from a fresh clone of e56fa0c with an empty
HOME at 4 threads: 4 passed, 0 failed, 698 s.
