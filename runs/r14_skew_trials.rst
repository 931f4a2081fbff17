==========================================================
R14 Skew of the routed tree, trials T1 to T9, clean run Q4
==========================================================

1 Starting point
================

The clean run Q3 (commit 8e17c39) signed off OPEN with two clock items
left: clock-pin slew at TT of 74.4 ps on 7 of 12,499 pins (sign-off
``clocks``) and core_clk skew at SS of 121.0 ps against 80 ps (own
clock-tree check, insertion 487.3 to 608.3 ps). The register clock pins of
Q3 were read at SS three times, on the tree stage's placement estimates
(``7_cts.odb``), on the global route's estimates (``8_groute.odb`` with
``8_groute_slow.spef``) and on the extracted parasitics of sign-off
(``final.odb`` with ``final.spef``), each in one OpenROAD session with
``constraints/wcb_func.sdc``.

2 Where the skew comes from
===========================

The flops behind a leaf-group buffer (the split slot-gate leaves of
``flow/clock_leaves.tcl``) are the late ones. The table below gives the
arrivals of Q3 by group.

==============================  ===========  ===========  ===========  ===========
Flops, arrival at SS (ps)       Count        Minimum      Median       Maximum
==============================  ===========  ===========  ===========  ===========
Behind a group buffer, tree     2,465        486.1        522.2        552.9
Other flops, tree               9,898        482.9        501.9        551.9
Behind a group buffer, routed   2,465        490.5        556.7        608.3
Other flops, routed             9,898        487.3        510.6        574.1
==============================  ===========  ===========  ===========  ===========

Of the 505 flops over 567.3 ps once routed (the earliest plus 80 ps), 496
sit behind a group buffer. Three causes add up:

* The group buffer is a level that the other leaves do not have. The
  balance on placement estimates left these flops 20 ps later in the median
  and within its 40 ps window.
* The routed tree of the slot gates is slower than its estimates. From the
  global route to sign-off, the flops behind a group buffer gained 20.7 ps in
  the median (up to 33.7 ps) and the others 4.5 ps. The gain builds up over
  the 14 stages from the root to a group buffer, 0.5 to 3.5 ps a stage, all
  inside u_slot_ctl; the group buffer's own delay and its net gained about
  1 ps.
* Setup repair after the tree swapped five tree cells to SLVT
  (clkbuf_0_core_clk, clkbuf_1_1__f_core_clk, delaybuf_102_core_clk,
  delaybuf_103_core_clk and the hazard array's gate u_hazard.u_icg). The
  last three sit only above the hazard array, whose rows then arrived about
  20 ps ahead: the balance had ended at 508.6 to 545.6 ps, and the stage
  handed on 482.9 to 552.9 ps. The earliest flops of sign-off are these rows
  (u_hazard.g_dep_row[0], 487.3 ps).

3 Clock-pin slew of the groups
==============================

On Q3's extracted parasitics, 14 group nets read over 70 ps at SS: BUFx4
groups of two to four flops and BUFx8 groups of five, spread over 25 to 41
um. Several group buffers stand at x = 57.7 um or 103.8 um, beside a line
macro column, up to 9 um from their group's centre, because the centre of a
group that straddles the column lies on the macro. The halving in
``leaf_groups`` cuts at the median, so groups straddle a column whenever
their flops lie on both sides.

Cutting at the widest gap along the longer side (4 um or more, else at the
median) gives, on Q3's tree, 747 groups of at most 30 um against 931 groups
for halving at the same span (684 groups of up to 40 um in Q3). Every group
buffer is now a BUFx8.

4 Trials
========

Every trial started from Q3's repair database (``6_repair.odb``) at 4
threads, or from the tree database of an earlier trial where the table says
so. None is a clean run. Setup and hold are the flow's own figures (SS and
FF), and the clock-pin slew the worst at TT over both modes on the global
route.

=====  ================================================  =====================  =====================  ==================================
Trial  Change                                            Tree stage             Global route           Outcome
=====  ================================================  =====================  =====================  ==================================
T1     tree cells held during data repair, gates kept    506.9 to 547.9 ps,     542.1 to 602.8 ps,     route stopped: 47,136 markers at
       at their threshold; all group buffers BUFx8;      setup -2.1, hold +9.1  411 pads, setup        80% of the first pass (Q3 11,134)
       second balance on the global route (window 30)                           -20.5, 72.4 ps on 1
T2     T1, with the second balance inside the tree       setup -2.4, hold -9.1  first round up to      stopped
       stage on a global route of its own                (1,929 s)              777.2 ps
T3     T1 with groups of 30 um cut at gaps               504.9 to 547.0 ps,     537.2 to 574.4 ps      setup misses at u_drain.u_icg/ENA
                                                         setup -2.1, hold       (600 pads), setup      and u_hazard.u_icg/ENA
                                                         +11.0                  -26.6, 52.4 ps, none
                                                                                over 60
T4     T3, leaf buffer removed and its groups hung on    crashed in             n/a                    signal 11 in repair_design after
       its parent net                                    repair_design                                 the buffers were destroyed
T5     T3, leaf buffer moved to its first group, other   491.4 to 524.9 ps,     495.9 to 617.3 ps      stopped: the parent nets with up
       groups on the parent net                          setup +23.5            before the balance     to 15 loads are slow once routed
T6     T3's tree; pads may reach the latest flop         T3                     541.0 to 580.3 ps      setup -26.2 ps; 17,782 um of
                                                                                (181 pads), setup      legalization, incremental route
                                                                                -26.2                  over 15 minutes, stopped
T7     T6, plus a pad above each gate whose enable       T3                     0 of 8 gates padded    stopped
       misses setup
T8     T7 from the repair database                       setup -2.1, 1 of 11    n/a                    stopped after the tree stage
                                                         gates padded
T9     T3's tree, tree cells held in the global route's  T3                     setup -40.1, 52.4 ps   routed at 3 threads; final stage:
       repair, no second balance                                                                       setup -40.0, hold -1.4; skew at SS
                                                                                                       97.1 ps (514.6 to 611.7 ps)
=====  ================================================  =====================  =====================  ==================================

The balance on the global route does what it is meant to do: T3's flops
spread over 37.2 ps at SS there (median 550.3 ps, 99.5th percentile 564.5
ps), against 77.7 ps before it. It does so by raising about 10,000 flops by
30 ps. The unit gates (u_hazard.u_icg, u_drain.u_icg) stay where they are,
high in the tree at 150 to 190 ps, so the setup check of each gate's enable
loses what its launching flops gain. The enable of u_drain.u_icg comes from
the port axi_bvalid, whose budget counts from the mean register arrival::

    546.0  546.0   clock network delay (propagated)
    500.0 1046.0 v input external delay
     18.3 1067.4 v input6269/Y (BUFx6f_ASAP7_75t_SL)
     60.5 1127.8 v u_drain.gate_2316/Y (OR4x2_ASAP7_75t_SL)
    191.1 1191.1   clock network delay (propagated)      (capture at u_drain.u_icg/CLK)
    -20.5   slack (VIOLATED)                              (T1)

A pad above the gate would move the gate with its flops, but in T7 no gate
could take one without passing the latest flop, and in T8 only one slot gate
of the hazard array could. Setup repair cannot find 26 ps on a path of one
input buffer and one OR4. In T1 and T9 this path's slack was about 333 ps
less the gap between the gate's clock arrival (190 ps at SS) and the mean
register arrival that the port budget counts from: -20.5 ps at a mean of
546.0 ps (T1) and -40.1 ps at 560.9 ps (T9, section 5), so the path has no
slack left once that mean passes about 523 ps. Any balance that lifts the registers and not the unit
gates costs this path the same amount, so closing the skew by padding needs
either the gate lower in the tree or the port's share of the enable taken
from a register.

The tree cells held during data repair (T1 and later) keep the hazard rows
on the balance, at a cost at the tree stage of setup -2.1 ps against +10.0
ps in Q3, which the swaps had bought.

Two flow faults showed up on the way:

* ``flow/groute.tcl`` legalizes before it opens the incremental global
  route, so the nets of cells moved by that legalization keep their first
  route. In Q3 the legalization moved 3,107 um in all; in T1, with the pads
  of the second balance placed at their drivers, 23,230 um, and T1's
  detailed route met four times Q3's markers in its first pass. Opened ahead
  of the legalization (T6), the incremental route of those nets ran over 15
  minutes at 4 threads and was stopped.
* ``insert_buffer`` in a session that has not legalized yet crashes the
  legalizer (signal 8 in pointOffMacro, T1's first start); a
  ``detailed_placement`` first avoids it.

5 Clean run Q4
==============

The flow of commit 1c3a053 takes the groups of section 3 and nothing else
from the trials: no tree cell is held, no second balance runs, and the
global-route stage is Q3's. Q4 is ``make signoff FLOW_THREADS=8
SIGNOFF_ARGS=--record`` from an empty build folder, started 2026-12-26
16:36 at that commit. At 17:19, during its detailed route, its checkout was
brought to commit 33df1e4, which changes only the pending rows and this
record, so that its sign-off would not read the clock-pin slew row of Q3.

==============================  ==================================================
Stage                           Q4
==============================  ==================================================
Repair (16:44)                  WNS -26.2 ps, pick loop +106.6 ps (as Q3)
Tree (16:55)                    setup +5.1 ps, hold +9.3 ps, pick loop +127.7 ps,
                                insertion 483.6 to 535.0 ps
Global route (17:03)            setup -0.7 ps, hold +15.0 ps, pick loop +113.7 ps,
                                clock-pin slew at TT 51.7 ps (a register file),
                                50.3 ps on a flop, none over 60 ps
Detailed route (17:45)          0 violations
ECO and final stage (17:52)     no swap found; setup -3.1 ps, hold -3.9 ps,
                                pick loop +93.2 ps
Own checks                      clock-tree fails at SS, 113.6 ps (481.1 to
                                594.7 ps), 77.5 ps at FF; scan-shift, xcheck,
                                vt-mix (8.2%), idle-power (2.4%) and
                                reset-bypass pass
Sign-off (17:54 to 18:20)       SIGNOFF FAIL, 26 checks pass, slack fails on one
                                hold endpoint, clocks passes (16 of 16)
==============================  ==================================================

::

    PASS  clocks       16 of 16 items passed, 1667 s
    SIGNOFF FAIL wcb (not signed off): 26 passed; failed: slack; not applicable: lock,
    frozen, antenna, rebuilt, levels, faults, record

Sign-off's slack check found one endpoint short, in both modes::

    fail hold/func/FF: -0.00391 ns (at least 0), u_ingress.s1_data_q[355]$_DFF_P_/QN
         to u_slot_ctl.owner_index_q[50][4]$_DFF_P_/SI; 1 of 26689 endpoints miss

The path is a shift path from the ingress stage into a slot flop behind a
group buffer: launch at 256.9 ps and capture at 354.8 ps at FF, through two
LVT HB4 delay cells that the threshold-swap ECO cannot slow further. The
hold repair of the global-route stage had left it 15 ps of margin on that
route's estimates, and the routed clock of the slot flops arrived later.
Setup passed in sign-off at +14.0 ps, whose port budgets count from its own
reading of the mean arrival. The clock-pin slew passed at every corner and
mode, 50.6 ps at worst. The flow's ECO stage swaps thresholds only, so it had nothing to offer
for either miss of the flow's own figures. The figures that ``--record``
wrote to the run table of Q4's own checkout were not brought into this
repository, since its flow is not kept.

The leaf groups therefore trade the clock-pin slew for a hold miss of 3.9 ps
on one endpoint, and Q4 is not kept: the commit of this record takes the
groups back to Q3's, so that the flow reproduces Q3, the base on which the
late changes were built.

A trial T10 from Q4's tree database (commit 1c3a053 with the global-route
hold margin at 25 ps in place of 15 ps, 6 threads, 18:27) found 6,024
endpoints under the margin where Q4 had inserted 364 hold buffers, and its
hold repair had not ended after 20 minutes, so it was stopped. A wider
margin over the whole design is not the fix for one path.

6 Open after this record
========================

Q4's groups with a hold cell on that shift path (it lost at least 18.9 ps
of hold from the global route's estimate to sign-off), placed by the ECO
stage on extracted parasitics or by a margin on the slot flops' shift paths
alone, would leave the skew at SS as the only miss (113.6 ps in Q4); that
needs a clean run of its own. The skew needs the unit gates lower in the tree
or a registered share of their enables from the ports, so that a balance on
the global route can raise the registers without taking the gates' enable
time (section 4).
