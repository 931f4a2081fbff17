==================================================================
r16: DRC probe, power-grid via stacks and the release run Q8
==================================================================

1 Starting point
================

Q6 (commit 3d17f76, runs/r15) signed off the base, and its revisions were
then built and signed off by make targets in Q6's checkout after two fixes
of the revision flow. What stayed open: ``make signoff`` had not built and
signed off all three configurations in one run from a clean checkout, and
sign-off's DRC runs the deck on 47 of the die's 234 windows, drawn by a
seed, of which seeds 1 to 3 had run on the base.

2 DRC with other seeds on Q6's base
===================================

``signoff run signoff/wcb.toml --only drc --seed N -j 3`` on Q6's final
GDS and database, one run a seed, about 10 minutes each:

==========  ==================================================================
Seeds       Result
==========  ==================================================================
1           PASS (sign-off Q6)
2, 3        PASS (runs/r15, section 7)
4, 6 to     PASS, 14 runs
11, 13,
14, 17 to
19
5           **FAIL**: ``rule/V7.S.1-2-3: 36 of 'Min. spacing between V7 : 45nm'
            at (90.77, 48.89) ...`` and ``rule/M7.AUX.3: 1 of 'M7 may not bend'
            at (90.83, 48.56)``
12          **FAIL**: V7.S.1-2-3, 126 markers from (90.77, 81.76), and
            M7.AUX.3 at (90.83, 80.96) and (90.83, 82.56)
15, 16      **FAIL**: V7.S.1-2-3, 126 markers from (90.61, 92.56), and
            M7.AUX.3 at (90.83, 91.76) and (90.83, 93.36)
20          **FAIL**: V7.S.1-2-3, 126 markers from (90.77, 70.96), and
            M7.AUX.3 at (90.83, 70.16) and (90.83, 71.76)
==========  ==================================================================

Seeds 4 to 6 ran from 01:25 and 7 to 20 from 02:09 to 03:18 on 2026-12-27,
two at a time beside run Q8's flow. Every failing seed failed only at
x = 90.3 to 90.9 um, in the two rules above.
Every window's markers of other rules lie in the rules that stock blocks
break too, which sign-off does not judge.

2.1 Cause
---------

At (90.3 um, 48.6 um) the database holds two VSS arrays of
``via7_8_544_1600_21_7_78_78``: the grid's own at the crossing of the VSS
M7 strap (x 90.288 to 90.832 um) with the M8 strap, and one 28 nm to the
east (x 90.316 to 90.860 um), with a ``via6_7_544_288_4_7_78_78`` below it.
The second comes from the via stacks over the line columns
(``flow/pdn.tcl``): each M5 strap of the line-bank grid over the columns
climbs to every M8 strap of its net through V5, V6 and V7 arrays placed at
the M5 strap's centre. The stage left out a stack whose M7 landing came
within spacing of the other net's M7 strap, but not one that met an M7
strap of its own net. Where an M5 strap's centre (x 90.588 um) lay 28 nm
off the VSS M7 strap's centre (90.560 um), the stack's V7 cuts stood beside
the strap's at less than 45 nm, and the union of the two M7 shapes jogged.
A search of the database for same-net arrays of one cut layer that overlap
with different origins found seven such pairs, all VSS V7 at x = 90.3 um, at
y = 16.2, 27.0, 48.6, 59.4, 70.2, 81.0 and 91.8 um: one in each M8 VSS
crossing of that M7 strap over the columns. Seeds 5, 12, 15, 16 and 20
drew one of those windows each (at y = 48.6, 81.0, 91.8, 91.8 and 70.2 um);
the other fifteen seeds drew none of the seven.

2.2 Fix
-------

Commit 28f28f0: a stack whose M7 landing would meet an M7 strap of its own
net lands on that strap. Its V5 array stays at the M5 strap's centre, its
V6 array is centred on the M7 strap, and its V7 array is left to the grid's
own at the strap's M8 crossing. The stage then stops when two via arrays of
one net and cut layer (V2 and up; the rails' row-long V1 arrays aside)
overlap with different origins. On Q6's floorplan database:

====================  =========================================================
Stage script          Result
====================  =========================================================
fixed                 ``PDN VSS stacks over the line columns 171 (7 on an M7
                      strap of VSS), 7 left out beside VDD M7 straps``;
                      ``PDN via arrays overlapping off centre: 0``
old stacks, check     ``PDN VSS via arrays above M7 overlap off centre at
                      (90.288, 16.160) and (90.316, 16.160)`` and six more;
                      ``Error: ... PDN 7 pairs of one net's via arrays overlap
                      off centre``
====================  =========================================================

The M5 strap keeps its connection: the V6 array's M6 enclosure (x 90.288 to
90.832 um) covers the V5 array's M6 pad (90.528 to 90.648 um) at the same
height.

3 Run Q7, stopped
=================

``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` started at 01:25 on
2026-12-27 in a fresh clone of a009a1c with an empty build folder. Its
databases up to global route (written at 01:54) have the same bytes as
Q6's. It was stopped in the detailed route at 02:08, once the seed-5 finding showed that this commit's grid
breaks the deck, so that the cores served the run of the fixed commit.

4 Clean run Q8
==============

``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` from an empty build
folder in a fresh clone of 28f28f0, unattended, from 02:09 on 2026-12-27.

4.1 Flow
--------

From the flow's run log:

==========  =======  =========================================================================
Stage       Time     Result
==========  =======  =========================================================================
synthesis   64 s     48,127 cells, 12,499 flops, 193 clock gates
power grid  40 s     VSS: 171 stacks over the line columns, 7 of them on an M7 strap of VSS;
                     0 via arrays overlapping off centre
placement   272 s    50,797 instances, 16 chains
repair      88 s     WNS -26.2 ps, TNS -179.6 ps, pick loop +106.6 ps, utilization 52.8%
clock tree  675 s    setup +5.1 ps, hold +9.3 ps, pick loop +127.7 ps, insertion 483.6 to 535.0 ps
global rt.  389 s    setup -0.7 ps, hold +15.0 ps, pick loop +113.7 ps; clock-pin slew at most
                     51.7 ps at TT and FF in both modes (72.4 ps at SS on a line-macro clock pin)
route       about    0 router violations (database written at 03:15)
            40 min
skew ECO    120 s    113.6 to 87.9 to 69.5 ps at SS, 209 and 18 swaps
buffer      15 min   2 hold cells, 4 nets routed to 0 violations (1 net released for pin access)
round
swaps       94 s     none picked
final       155 s    setup -2.3 ps, hold +4.0 ps, pick loop +93.2 ps (flow's figures)
==========  =======  =========================================================================

The GDS was written at 03:43, 1 h 34 min after the start. Every instance
of the placed database stands where it stood in Q6, the global-route and
routed parasitics have the same content as Q6's (the SPEF files differ only
in their date line), and the final netlist and SPEF equal Q6's. Read with
``scripts/def_net_diff.py`` from Q6's final DEF to Q8's, no instance and no
signal net differs; only the power grid does.

4.2 Sign-off of the base
------------------------

Sign-off Q8 (``signoff run signoff/wcb.toml -j 6 --record``, 03:43 to
04:13): **SIGNOFF PASS wcb: 27 passed**; lock, frozen, antenna, rebuilt,
levels, faults and record not applicable (record wrote 22 figures to
``runs/signoff.csv``, which came out with the same content as the committed
file of Q6's figures). Among them: setup +13.9 ps at SS, hold +4.0 ps at FF
and +13.6 ps at TT, clock-pin slew 50.6 ps at TT, electrical slew 296.4 ps,
power 143.5 mW, IR drop 1.60%, and drc (seed 1), lvs and routing pass.

The own checks beside it: scan-shift (16 chains, 12,495 scan flops),
xcheck, clock-tree (69.5 ps at SS and 62.0 ps at FF, both modes; insertion
481.1 to 550.6 ps at SS), vt-mix (8.6% SLVT), idle-power (0.778 mW against 31.976 mW, 2.4%) and
reset-bypass (proved) passed: ``own checks passed``.

4.3 The late changes in the same run
------------------------------------

Beside the base's sign-off, the run built eco1 on the base (``make
eco-flow-eco1`` inside ``make signoff-revisions``, 03:44 to 04:43): 124
cells added, 54 swapped in place, 0 of 66,266 other placed cells moved, the
route at 0 router violations, 9 threshold swaps, final setup -2.5 ps and
hold +4.4 ps in the flow's figures, pick loop +92.9 ps. Its final netlist
and SPEF equal those of eco1 on Q6's base (run V1), and
``scripts/def_net_diff.py`` finds no instance or signal net that differs.

The run then stopped at 04:43 (``rc=2``). The log's first error, written
when make started the revisions at 03:43, is ``make[1]: *** No rule to make
target 'build/eco/eco1-flow/final.odb', needed by
'build/eco/eco2-flow/final.gds'.``: eco1's database is written by the recipe
of eco1's GDS, and no rule said so, so make could not plan eco2 in an empty
folder; with ``-k`` it built eco1 and gave up on eco2 and both revisions'
sign-offs. In Q6's checkout eco1's folder already existed when the
revisions were built, which hid the fault. Commit c554373 adds the rule
(``build/eco/eco1-flow/final.odb: build/eco/eco1-flow/final.gds ;``). In a
fresh clone with an empty build folder, ``make -n
build/eco/eco2-flow/final.gds`` stopped with that error before the fix and
starts with ``make eco-tree-eco1`` after it.

The revisions were then finished in Q8's checkout at c554373 by ``make
signoff-revisions ECO_THREADS=8 SIGNOFF_ARGS=--record`` (from 04:59), the
rest of the same target; eco1 was up to date and was not built again.

=============================  ======================  ======================
Figure                         Eco1 on Q8 (V4)         Eco2 on eco1 (V5)
=============================  ======================  ======================
Built                          03:44 to 04:43, 4       04:59 to 05:29, 8
                               threads                 threads
Cells added                    124                     29 + 1 hold cell
Other placed cells moved       0 of 66,266             0 of 66,390
Router violations              0                       0
Flow's final figures           setup -2.5 ps, hold     setup -2.5 ps, hold
                               +4.4 ps, pick +92.9 ps  +4.1 ps, pick +92.9 ps
Sign-off (G5, G6)              PASS, 28 checks         PASS, 28 checks
                               (05:29 to 06:09)        (05:29 to 06:04)
Setup at SS, hold at FF        +13.2 ps, +4.4 ps       +13.4 ps, +4.1 ps
=============================  ======================  ======================

Both sign-offs ran with ``--record`` and wrote ``runs/signoff.csv`` with the
same content as the committed figures of the revisions on Q6's base; the
final netlists and SPEF files equal those of V1 and V3, and
``scripts/def_net_diff.py`` finds no instance or signal net that differs.
The own checks on each revision (``make own-checks-eco1`` and
``own-checks-eco2`` within the same target) all passed by 06:31: skew
69.6 ps (eco1) and 70.1 ps (eco2) at SS and 61.9 ps at FF, 8.6% SLVT,
idle power 2.4% of load, every scan chain shifting its length, xcheck and
reset-bypass. ``make signoff-revisions`` ended at 06:31 with ``rc=0``.

5 Wiring that the late changes' route changed
=============================================

``scripts/def_net_diff.py`` reads the final DEF of a revision's start and
of its result and counts the nets whose connections changed (the change's
own), and the nets whose connections are the same but whose wiring changed;
of the latter, it lists those with no added, moved or swapped instance.

On Q8's final DEF files (after the revisions' buffer rounds and fill):

=================  ===========  =====================  ==========  =====================
Step               Instances    Nets with connections  Wiring      Of those, no touched
                   added/moved  changed or added       only        instance
=================  ===========  =====================  ==========  =====================
base to eco1       124, 63      421 + 124              74          73
eco1 to eco2       30, 0        34 + 30                16          16
=================  ===========  =====================  ==========  =====================

Instances here leave out fill, decap and tap cells; "moved" counts moved
and swapped instances. The 73 nets of eco1 are signal nets, none of them a
clock net. The 16 of eco2 are ``_00903_``, ``_00929_``, ``_00955_``,
``_32115_``, ``_34444_``, ``_40229_``, ``cfg_rst_sync_n``,
``clknet_0_cfg_clk_regs``, ``fanoutcopy_repair_261_net``, ``net13828``,
``net16791``, ``net5456``, ``net5832``, ``net6273``, ``net8145`` and
``rd_data[22]``: one of them is the root net of the cfg_clk register tree
and one the synchronised configuration reset. Their cells and connections
are unchanged, so the frozen check of the clock tree passes, and sign-off
times the new wiring; but the route did not hold the other wires as the
late changes meant to. Eco1 and eco2 on Q6's base (runs V1 and V3) gave the
same counts, since Q8's revisions equal them.

6 Release runs
==============

``signoff run signoff/NAME.toml --release`` from the project's checkout
(build folder linked to Q8's), with the lock and the recorded figures
compared, each with its own ``--out``:

=====  ==========  =========  ==================  ===========================================
Run    Config      Commit     Time                Result
=====  ==========  =========  ==================  ===========================================
W4     wcb         28f28f0    04:16 to 04:58      SIGNOFF PASS, 29 checks (lock 2 of 2, record
                                                  24 of 24)
W5     wcb_eco1    28f28f0    04:45 to 05:18      SIGNOFF PASS, 30 checks (frozen 8 of 8, goals
                                                  7 of 7, record 25 of 25)
W6     wcb_eco2    c554373    05:37 to 06:15      SIGNOFF FAIL: 29 passed; routing: ``error
                                                  rules: openroad exited with -9`` in tile 17
W7     wcb_eco2    c554373    06:18 to 06:47      SIGNOFF PASS, 30 checks (routing 6 of 6)
=====  ==========  =========  ==================  ===========================================

W6 ran while make's sign-offs and own checks of both revisions and the
hand-off ran beside it (load 19 on 15 cores); one tile of its routing check
ended with exit -9 and the check counted it as an error. W7, the same run
again at 8 threads once the machine was free, passed it; make's own
sign-off of eco2 (G6) had passed routing too. W5 ran on eco1's database before make's own sign-off of eco1 had recorded
it; its record check compared eco1's figures with those committed from the
revision on Q6's base, and they were equal.

7 Hand-off views
================

``make handoff`` now also times each mode at SS, TT and FF in OpenSTA, one
corner a session, from the shipped netlist, SPEF and resolved constraints
alone (commit 86ecab2), and the hand-off notes list the worst setup and
hold slack of each with its endpoint. The views of Q8's base were written
at 28f28f0 (``make handoff FLOW_OUT=... HANDOFF_REV=base``, 03:55 to 04:03):

=====  ======  ==========  ==========  ===========================================
Mode   Corner  Setup (ps)  Hold (ps)   Worst endpoints
=====  ======  ==========  ==========  ===========================================
func   SS      +13.7       +24.0       ``axi_wdata[401]``; ``u_drain.p2_line_q[21]``
func   TT      +124.3      +13.6       same
func   FF      +185.6      +4.0        ``axi_wdata[401]``; ``u_ingress.s2_be[57]``
scan   SS      +860.8      +39.0       shift into ``u_csr.u_config_req_sync``;
                                       ``u_cfg_rst.rst_stage2_q``
scan   TT      +905.2      +23.5       same; ``u_core_rst.rst_stage2_q``
scan   FF      +928.9      +15.7       same; ``u_cfg_rst.rst_stage2_q``
=====  ======  ==========  ==========  ===========================================

The functional figures equal sign-off's (setup +13.9 ps at SS is sign-off's
with its own port model; the shipped SDC gives +13.7 ps on the output
``axi_wdata[401]``). The clock-gating check of ``u_drain.u_icg`` from
``axi_bvalid``, at -2.3 ps in the flow's own final timing, reads +17.5 ps
at SS with the shipped constraints (``report_checks -to u_drain.u_icg/ENA``
in an OpenSTA session on Q8's hand-off files with the SS libraries; that
session's script is not part of the project): its input delay counts from the clock
pin of ``u_slot_ctl.g_owner[38].line_r[15]`` at 507.7 ps, where the flow's
constraints took 527.5 ps. The same table on Q6's base gave the same
figures. The changed revision's views (``make handoff HANDOFF_REV=eco
FLOW_OUT=.../eco/eco2-flow`` at c554373, 05:29 to 05:37) read: functional
setup +13.9 ps at SS, +124.6 ps at TT and +185.9 ps at FF, all at
``axi_wdata[401]``; functional hold +24.2, +13.8 and +4.1 ps; scan shift
setup +860.7 ps at SS and scan hold +11.6 ps at FF
(``u_csr.core_axi_id[0]/SI``). Its mean core_clk arrivals in func are
474.3, 348.5 and 277.1 ps at SS, TT and FF, as on Q6's eco2.

8 DRC on Q8
===========

``signoff run signoff/wcb.toml --only drc --seed N -j 3`` on Q8's final
GDS and database, from the run's checkout, 03:55 to 04:51 on 2026-12-27:

========  ==========================================================
Seed      Result
========  ==========================================================
1         PASS (sign-off Q8)
5         PASS, 609 s
12        PASS, 655 s
15        PASS, 734 s
16        PASS, 694 s
20        PASS, 673 s
========  ==========================================================

These are the five seeds that failed on Q6's grid. The other seeds were not
run on Q8; the revisions' GDS files were checked with sign-off's own seed
only.
