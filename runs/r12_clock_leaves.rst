=====================================================
R12 Clock leaves, global-route margins, clean run Q1
=====================================================

1 Starting point
================

Run M9 (commit 5067880, 8 threads) was in the fourth pass of its detailed
route when the session ended, and the route died with it. Its last log lines
and its global-route database (``8_groute.odb``, with the estimates in
``8_groute_slow.spef``) are the starting point here. On that global route the
clock-pin slew read 173.1 ps at TT on 395 pins (runs/r08, section 10).

2 Clock-pin slew by leaf size
=============================

Every leaf net of M9's global route was read at TT with its driver, its
loads, the half-perimeter of its pins (driver included) and the worst slew at
its register clock pins. The table below bins the 1,159 leaves by
half-perimeter.

=================  ======  ==========  =========  ==========
Half-perimeter     Leaves  Mean (ps)   Max (ps)   Over 60 ps
=================  ======  ==========  =========  ==========
0 to 20 um         832     13 to 17    29.9       0
20 to 30 um        71      18.4        23.5       0
30 to 40 um        25      23.8        44.7       0
40 to 50 um        27      36.0        115.9      2
50 to 60 um        49      41.6        171.6      7
60 to 70 um        96      58.4        161.4      33
70 to 100 um       59      66.0        173.1      30
=================  ======  ==========  =========  ==========

The wide leaves are the level-2 nets of the H-trees that the tree builder
grows behind each slot's clock gate. It clusters sinks only on nets with many
sinks; for a gate's 45 flops over about 48 x 56 um it logs::

    [INFO CTS-0029]  Register sinks will be clustered in groups of up to 12 and with maximum cluster diameter of 20.0 um.
    [INFO CTS-0032]  Stop criterion found. Max number of sinks is 15.

and no clustering follows, so one BUFx12 drives up to 15 flops over the
whole quarter of the gate's region. The number of loads matters less than the
spread: leaves of 12 flops inside 20 um (the clustered ones of ungated
registers) read 18.6 ps on average.

3 Fix in the tree stage
=======================

``flow/clock_leaves.tcl`` runs right after the tree is built. A leaf whose
half-perimeter exceeds 44 um keeps its buffer and its parent net. Its flops
are halved along the longer side until each group spans at most 40 um and
holds at most 16 flops, and each group gets a buffer (BUFx4, BUFx8 above four
flops) at its centre, driven by the leaf net. The added level makes these
branches later by one buffer delay, which the balance that follows pads out
on the other branches. Unlike the splits of M5 and M7 (runs/r08, section 5)
the parent net gains no loads.

The register files' clock pins (25 fF each) read up to 68 ps at SS on
placement estimates behind BUFx8 leaves. Sign-off counts register clock pins
(12,499), not the macros, so these leaves are left as built.

4 Data slew margin on the global route
======================================

The global route of L1's routed database was run again and its estimates
compared pin by pin with sign-off's extracted SS parasitics of the same
database. For input pins over 150 ps on the estimates the ratio of extracted
to estimated slew was 1.04 at the median, 1.29 at the 99th percentile and
1.53 at most (8,232 pins); for pins over 200 ps it was 1.34 at most (663
pins). Clock pins read slightly less once extracted (u_slot_ctl.line_q[50][29],
125.0 ps estimated, 119.3 ps extracted). The global-route repair therefore
keeps 25% of slew margin, so that a pin at the limit of the estimates stays
under 320 ps once extracted.

5 Trials N1
===========

N1 ran the tree and global-route stages on M9's repair database, which the
clean runs rebuild byte for byte (sections 7 and 8 of runs/r08).

=====  ================  ============================================================  ===============================================================
Trial  Start             Change                                                        Result
=====  ================  ============================================================  ===============================================================
N1a    2026-12-26 06:57  groups of 26 um and 12 flops, leaves over 36 um; 35% margin   tree: 234 leaves, 1,096 buffers; DPL-0036 on 4 long-wire buffers
N1b    2026-12-26 07:32  placer search widened to 60 um                                incremental route ended with overflow (GRT-0116)
N1c    2026-12-26 08:01  25% margin, full route after the repairs                      second route dropping non-default rules, stopped
=====  ================  ============================================================  ===============================================================

N1's tree stage gave setup +7.5 ps, hold +9.8 ps, the pick loop +135.4 ps
and insertion 506.1 to 564.8 ps on placement estimates. Its global route was
longer than M9's (684,249 against 648,514 um) and needed 12 extra iterations
against 7. Read on that route, the leaves were no longer the problem, but one
slot gate's root net was, and 26 clock pins still read over 60 ps at SS (worst
195.9 ps)::

    clkbuf_0__40433_/Y      (BUFx12)  fanout 4   cap 52.5 fF  delay   19.4 ps
    clkbuf_2_1_0__40433_/Y  (BUFx12)  fanout 5   cap 20.9 fF  delay  157.4 ps
    u_slot_ctl.g_owner[51].line_r[25]/CLK   arrival 452.6 ps (FF)

The flops of slot 51 arrived at up to 715 ps at SS, against a median of 540
ps, and a shift path into them kept -80 ps of hold after repair (-38 ps with
25% of margin). The congestion report placed the remaining overflow in the
same area, between the slot gates (x 62 to 78 um, y 53 to 82 um), on clock
nets, clock group nets and balance pads. The groups were therefore widened
to 40 um and 16 flops (leaves over 44 um), which on M9's tree gives 684
buffers for 219 leaves.

6 Clean run Q1
==============

Q1 was ``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` from an empty
build folder at commit 7ab6512, started 2026-12-26 08:41. Two earlier starts
(commits 9ddf864 and 22151c8) were stopped before their global route, when
trial N1 showed that stage failing on the same database. Up to the repair
stage Q1 repeated M9 exactly (WNS -26.2 ps, TNS -179.6 ps, pick loop +106.6
ps).

==============================  ============================================
Stage                           Q1
==============================  ============================================
Tree                            219 wide leaves, 684 group buffers
Tree stage (placement est.)     setup +10.0 ps, hold +9.4 ps, pick +133.6 ps
Insertion (placement est., SS)  482.9 to 552.9 ps
First global route              683,533 um, 19 extra iterations, no overflow
Repair on that route            190 buffers, setup -0.06 ps, hold -70.7 ps
Legalization                    27.2 um at most, HPWL up 4%
Second global route             dropping non-default rules, stopped 09:52
==============================  ============================================

Read on Q1's tree database with a fresh global route, the late flops were
those of another slot gate, behind the same kind of root net::

    clkbuf_0__40333_/Y      (BUFx12)  fanout 4   cap 60.3 fF  delay   19.6 ps
    clkbuf_2_1_0__40333_/Y  (BUFx12)  fanout 5   cap 19.6 fF  delay  204.3 ps
    u_slot_ctl.g_owner[22].line_r[17]/CLK   arrival 524.9 ps (FF)

Flop arrivals at SS spread from 493.6 to 786.6 ps (99th percentile 664.4
ps), and 75 clock pins read over 60 ps at SS (worst 224.7 ps). The root nets
of the slot gates are the nets that the tree builder gives a non-default rule
(double spacing), and the router reported dropping that rule to relieve
congestion on exactly these nets (GRT-0273 on clknet_0__40331_). With the
narrower groups the first route was no shorter than N1's, so the group
buffers are not the main cost. Q1 was stopped because its second route did
not converge, and no sign-off verdict was reached in this session.

7 Tree without non-default rules, trials N1d to N1f
===================================================

Three trials ran on Q1's databases at 4 to 8 threads while the cause was
open. N1e and N1f repeated Q1's global-route stage from its tree database
with the incremental route after the repairs, with the placer's default
search and with the 60 um search. Both completed, with equal figures
(legalization 27.2 um at most, HPWL up 4%, setup -0.1 ps, hold -70.7 ps,
pick loop +94.6 ps), so the full second route was not needed on this tree
and the late gate was not caused by the repairs.

N1d built Q1's tree again with ``-apply_ndr none`` and ran the global-route
stage (incremental route) and the clock-pin slew sessions on it.

==============================  ======================  ===============================
Figure                          Q1 (rules on)           N1d (no rules)
==============================  ======================  ===============================
First global route              683,533 um, 19 extra    651,515 um, 5 extra
Repair on the global route      190 buffers             27 buffers
Legalization HPWL               up 4%                   up 1%
Setup at SS (flow estimate)     -0.1 ps                 +25.1 ps
Hold at FF (flow estimate)      -70.7 ps                +15.0 ps
Pick loop at SS                 +94.6 ps                +92.5 ps
Clock-pin slew, TT func/scan    not read                63.6 ps, 1 pin over
Clock-pin slew, SS func         224.7 ps, 75 pins over  73.7 ps, 32 pins over
Clock-pin slew, FF func         not read                61.2 ps, 1 pin over
==============================  ======================  ===============================

The clock pins still over 50 ps at TT on N1d sit on leaf-group nets of 25
to 40 um behind BUFx4 and BUFx8 (worst clkleaf_net8567, BUFx8, 5 loads, 35.5
um, 63.6 ps). The groups are therefore BUFx12 over at most 30 um, for leaves
over 40 um (951 buffers on M9's tree), in commit a3e3cb0.

8 Clean run Q2
==============

Q2 was ``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` from an empty
build folder at commit a3e3cb0, started 2026-12-26 10:29. It repeated M9
through repair, and its tree stage (227 wide leaves, 951 BUFx12 group
buffers, no non-default rules) gave setup +19.2 ps, hold +10.9 ps, the pick
loop +122.7 ps and insertion 508.4 to 574.7 ps on placement estimates. Its
first global route did not clear overflow in 50 extra iterations and the
stage stopped at 11:17::

    M4    45.87%    5 /  1 /  58
    M5    37.82%    1 /  3 / 127
    M6    29.21%   10 /  1 / 201
    M7    11.86%    0 /  3 /  99
    Total 37.99%   17 / 10 / 504
    [INFO GRT-0018] Total wirelength: 748872 um
    [ERROR GRT-0116] Global routing finished with congestion.

Most of the 168 congested regions lie at x 60 to 90 um and y 20 to 50 um.
Against N1d, the only change is the groups (30 um and BUFx12 instead of 40
um and BUFx4 or BUFx8, 951 buffers instead of 684), so the groups are back
at N1d's values in commit 324340b. No run of that commit has been made.

9 Detailed route of N1d
=======================

With no overflow, setup +25.1 ps and hold +15.0 ps on its global route, N1d's
database went to the flow's detailed route (``flow/route.tcl``, 8 threads),
started 2026-12-26 11:17, so that the routed data slew, clock-pin slew and
skew of the tree without non-default rules can be read. N1d is a trial on
Q1's repair database (commit 7ab6512 with the tree of commit 3ea6cfb, its
tree stage at 5 threads), not a clean run, and its figures are not a
sign-off of any commit.

The route ended clean in 31 minutes at a peak of 11.0 GB, against 1 h 40 min
to over 2 h and about 25 GB for the routes with the rule (L1, M9)::

    [INFO DRT-0199]   Number of violations = 19259.     (first pass)
    [INFO DRT-0199]   Number of violations = 3759.
    [INFO DRT-0199]   Number of violations = 2900.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 535607 um.
    Total number of vias = 677302.

The rest of the flow (threshold-swap ECO, final stage, GDS) and a sign-off
run on this database started at 11:55 in a checkout of commit 8e17c39 at 4
threads, with the stage stamps of the earlier stages written by hand, so
that make resumed at the ECO stage.

A clean run of commit 8e17c39 (Q3, ``make signoff FLOW_THREADS=8
SIGNOFF_ARGS=--record`` from an empty build folder) started at 11:53.

10 Sign-off of trial N1d
========================

The threshold-swap ECO found nothing to swap (setup +14.0 ps, hold +4.3 ps
on extracted parasitics) and the final stage read the pick loop at +84.9 ps.
The sign-off run F6 (``make signoff FLOW_THREADS=4 SIGNOFF_THREADS=4``,
11:55 to 12:45, checkout of commit 8e17c39) gave SIGNOFF FAIL::

    SIGNOFF FAIL wcb (not signed off): 25 passed; failed: electrical, record;
    open: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    own checks failed: clock-tree

=============================  ================================================
Check                          F6 on N1d's database
=============================  ================================================
slack, corners                 pass (42 of 42, 11 of 11)
clocks                         open, 14 of 16: clock-pin slew at TT 74.4 ps on
                               7 of 12,499 pins in both modes (worst
                               u_slot_ctl.g_owner[30].line_r[4]/CLK)
electrical                     failed only on its stale pending row: no slew
                               over 320 ps at any corner or mode (worst 221.0
                               ps at FF), capacitance and fanout clean
record                         cell area 9,891.3 um2 and wire 535,607 um
                               against F5's recorded 9,633.4 and 507,050
every other check              pass (25 in all, drc, lvs, gatesim, mutants,
                               equiv, rtl, ir and power among them)
own clock-tree                 fails at SS: skew 121.0 ps (insertion 487.3 to
                               608.3 ps, mean 520.5 ps); 73.4 ps at FF
own scan-shift, xcheck,        pass (SLVT 8.2%; idle 0.774 mW, 2.4% of 32.055
vt-mix, idle-power,            mW)
reset-bypass
=============================  ================================================

The data slew of F5 (393 ps at SS, 411 ps at FF) is gone, so its pending
row goes (commit 57391d8). The clock pins over 60 ps sit on leaf-group nets
behind BUFx4 and BUFx8; the global route read 63.6 ps on 1 pin there. The
skew at SS is not met. On the final parasitics the latest flops are line
address flops of split slot-gate leaves (u_slot_ctl.g_owner[45].line_r[36]
at 608.3 ps), the earliest the dependency rows (u_hazard.g_dep_row[0] at
487.3 ps), with the median at 516.1 ps and the 99th percentile at 581.2 ps.
The balance runs on placement estimates (508.6 to 545.6 ps in Q1), which do
not see the routed wire of a split leaf's net to its group buffers.

11 Clean run Q3
===============

Q3 is ``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` from an empty
build folder, started at commit 8e17c39 at 11:53. During its detailed route,
at about 12:43, its checkout was brought to commit 57391d8, which changes
only the pending rows and documents, so that its sign-off read the pending
rows of F6; no input of a flow stage differs between the two commits. Its
figures equal N1d's at every stage.

==============================  ==================================================
Stage                           Q3
==============================  ==================================================
Repair (12:00)                  WNS -26.2 ps, pick loop +106.6 ps
Tree (12:19)                    setup +10.0 ps, hold +9.4 ps, pick loop +133.6 ps
Global route (12:29)            setup +25.1 ps, hold +15.0 ps, pick loop +92.5 ps,
                                clock-pin slew at TT 63.6 ps on 1 pin
Detailed route (12:58)          0 violations
ECO and final stage (13:02)     no swap; setup +14.0 ps, hold +4.3 ps, pick +84.9 ps
Sign-off (13:04 to 13:46)       SIGNOFF OPEN, 26 checks pass, clocks open
==============================  ==================================================

::

    OPEN  clocks       14 of 16 items passed, 2402 s
    SIGNOFF OPEN wcb (not signed off): 26 passed; open: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    own checks failed: clock-tree

Clocks reads 74.4 ps of clock-pin slew at TT on 7 of 12,499 pins in both
modes, under its pending row, and the own clock-tree check reads 121.0 ps of
skew at SS. Every other sign-off check and own check passes. The figures are
in runs/signoff.csv and the layout picture of the README is Q3's.

12 Open after this record
=========================

The clock-pin slew at TT on the leaf groups (7 pins, 74.4 ps) and the skew
at SS (121.0 ps) are open. The register files' leaves (up to 68 ps at SS on
placement estimates) are not judged by sign-off's clock-pin slew and were
left as built.
