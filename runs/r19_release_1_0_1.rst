==================================================================================
r19: late changes that keep the clock tree's wiring, DRC windows, short README
==================================================================================

1 Starting point
================

Release 1.0 (runs/r16, r17) signs off the base and both revisions, but the
late changes' detailed route (``flow/eco_droute.tcl``) rips up and routes
every net of the die in its first passes: read with
``scripts/def_net_diff.py``, the route of eco1 rewired 73 signal nets that
no added, removed or resized cell touches, and the route of eco2 rewired 16,
among them ``clknet_0_cfg_clk_regs``, the root net of the cfg_clk register
tree (runs/r16, section 5). The requirements freeze the routed base and its
clock tree for a late change (review finding DR-16). This record covers
the clock hold of the late changes' route, the base's own buffer round
measured the same way, the DRC windows that sign-off's seeds drew, and the
README. Every run below started on 2026-12-27 at the time given, on the
databases of run Q8 (the same as Q9's, runs/r17, section 3).

2 The rewired-net report
========================

``scripts/def_net_diff.py`` now lists each untouched net whose wiring
changed as a clock net (``USE CLOCK``) or a signal net, with two
distances: from its changed wiring (the statements in one DEF and not in
the other) to the nearest changed cell (added, removed, moved or swapped,
by its LEF outline), and to the nearest changed wiring of the change's own
nets (connections changed or added). With ``--clock-held RELEASES`` it
fails (exit 1) when a clock net that the change did not connect was
rewired and the route's release list does not name it. On Q8's files:

=====================  ===================================================================
Step                   Untouched nets rewired
=====================  ===================================================================
base to eco1 (1.0)     73 signal, 0 clock; all within 11.4 um of a changed cell
eco1 to eco2 (1.0)     15 signal, 1 clock (``clknet_0_cfg_clk_regs``, 0.0 um from the new
                       flop ``u_csr.status_q[74]``); all within 1.4 um.
                       ``--clock-held`` with an empty release list: **FAIL**, naming
                       ``clknet_0_cfg_clk_regs``, a bad input seen to fail
=====================  ===================================================================

``tests/cases/def_net_diff_negative.sh`` (in CI, step ``clock-hold``)
builds two small DEF files with a rewired clock net and checks that the
judgement fails on them, passes once the release list names the net or when
the clock wiring is kept, and stops (exit 2) on a file without a NETS
section.

3 The clock hold
================

3.1 Trials
----------

Commit ``2bef011``'s message calls trials CH1, CH14 and CH15 H1, H14 and
H15. Each trial ran a route stage on a copy of a revision's edit-stage database
(``9_eco_groute.odb`` of Q8's eco1 or eco2) at 4 threads; times and peak
resident memory from ``/usr/bin/time -v`` or the stage's own line (GB of
2^30 bytes). Markers are the
router's counts per pass.

=====  =====  ============================================  ============================================  ============
Trial  Start  Route                                         Markers per pass, result                      Time, peak
=====  =====  ============================================  ============================================  ============
CH1    17:23  eco2; the 2,697 wired clock-tree nets held    2,799, 2,561, then DRT-1231 on two scan pins  18 min 18 s,
              as special wiring, signal nets left to the    in pass 2                                     10.0 GB
              router (the plan)
CH2    17:23  eco1; as CH1 (2,700 clock nets held)          4,173, 2,666, then DRT-1231 in pass 2         18 min 41 s,
                                                                                                          10.0 GB
CH5    18:01  eco2; as CH1, with pin access in a session    2,799, 2,561 (the same as CH1); stopped in    n/a
              of its own on the unheld database and the     pass 2
              route on those points
CH8    18:13  eco2; every routed net held but the change's  332, 46, 16, 0; 225 untouched signal nets     220 s, 6.1
              62 and 260 signal nets next to the change's   rewired, 0 clock                              GB
              pins (the release rule of runs/r09)
CH9    18:13  eco1; as CH8 (545 change nets, 1,499 nearby)  1,893, 430, 337, 103, 27, 18, 9, 9, 9;        n/a
                                                            stopped
CH10   18:19  eco2; as CH8 without the nearby rule (62      121, 35, 25, 6, 5, 5, 3, 3 ... 6 in pass 20;  n/a
              nets routed)                                  stopped
CH11   18:26  eco2; as CH10, held nets released between     attempt 2 held the change's nets too and      n/a
              attempts in one session                       stopped: the router wired one of them
                                                            (_00004_)
CH12   18:26  eco1; as CH11                                 886, 250, 231, 103, 73, 48, 48, 33, 33, 32,   n/a
                                                            32, 31, 31; stopped
CH13   18:35  eco2; as CH11, the hold chosen once at the    16 passes to 3 markers, 7 signal nets         9 min 20 s,
              start                                         released; attempt 2 to 6 markers, 2 more      6.6 GB
                                                            released (one a clock net); attempt 3
                                                            stopped with DRT-0053
CH14   18:48  eco2; as CH13, each attempt in a session of   attempt 1: 16 passes to 3 markers, 7 signal   about 8 min,
              its own (flow/eco_route.sh)                   nets released; attempt 2: 0 after one pass;   4.5 GB
                                                            5 untouched signal nets rewired, 0 clock
CH15   19:08  eco1; as CH14                                 attempts 1 to 3 as run CR1 below (31          42 min, 9.1
                                                            markers, 74 released; 6, 18 released; 0); 49  GB
                                                            untouched nets rewired, one a released clock
                                                            net
=====  =====  ============================================  ============================================  ============

With the clock nets alone held (CH1, CH2, CH5), 2,357 of CH1's 2,561 markers
after the second pass lay against held clock wires (2,064 end-of-line
keep-outs, 194 end-of-line spacings, 98 metal spacings), spread over the
die and naming 878 signal nets: the router's first pass reroutes every
signal net, and next to fixed clock wiring its new routes break the M2 to
M6 end-of-line rules where the first route, made with the clock nets, did
not. The count hardly fell (2,561 to 2,558 in pass 2), and pass 2 stopped
on DRT-1231 at scan pins of untouched flops. Pin access from the unheld
database (CH5) gave the same markers, so the held clock pins' access points
are not the cause. The router's own checker found the same 11 markers in a
30 x 30 um window of the base's final database with the clock nets held as
without (the window's tile-edge markers of runs/r09): the held wiring is
the same geometry.

3.2 The stage
-------------

``flow/eco_lroute.tcl`` (new; the base's buffer round keeps
``flow/eco_droute.tcl``, so that the base database does not change):

* The clock-tree nets are traced by query from the ports ``core_clk`` and
  ``cfg_clk`` through buffers, inverters and clock gates to the register
  and macro clock pins: 2,700 nets, the same set as the nets of signal
  type CLOCK.
* Every routed net of the start, clock and signal, is held as fixed
  special wiring (``flow/eco_hold.tcl``: the wire is copied as special
  wiring and detached, its guides kept aside, and all of it put back after
  the route; a held wire whose entries changed, or a held net that the
  router wired, stops the stage). Hold and release of the 2,700 clock nets
  on eco2's start left its DEF the same bytes. The nets without a wire are
  routed: the change's own nets, the leaf nets that new flops join, and
  nets released for pins without access (DRT-1231).
* The pin access runs first in a session of its own
  (``flow/eco_access.tcl``) on the unheld database, and the route reads
  those access points (``-no_pin_access``): pin access with held nets
  crashed in runs/r09.
* An attempt routes 16 passes. If markers remain, the held nets they name
  are released (a clock net only when the router's report after its third
  pass, iteration 2, names it; a signal net when that report or the last
  one does) and the next attempt runs in a session of its own
  (``flow/eco_route.sh``; a third route in one session stopped with
  DRT-0053 in trial CH13).
* An attempt that ends clean is checked in a session of its own with the
  router's checker (``drt::check_drc``) on every window of the die (13 by
  18, as sign-off's DRC windows, widened by 1 um) that holds a routed wire:
  a marker naming a routed and a held net releases the held one, clock or
  signal, for the next attempt; markers between routed nets alone are
  listed as left to the sign-off DRC. Each release is listed with its
  marker in ``reports/9_eco_clock_release.txt``.
* After the final stage, ``scripts/def_net_diff.py --clock-held`` compares
  the revision's final DEF with its start's and stops the recipe if a clock
  net that the change did not connect was rewired without a release.

This holds the untouched signal nets as well, where the plan left them to
the router: with the clock nets alone held the route does not converge on
this block (section 3.1).

3.3 Dev run CR1: eco1 with the hold
-----------------------------------

``make eco-flow-eco1`` with the held route (then the recipe's only route)
at 4 threads on Q8's base in this checkout, from 19:00. Its edit stage and
pin access wrote a database of the same bytes as trial CH15's start. The
route ended its third attempt clean at 20:01, and the session then stopped
on a script edited while it ran (``STA-0341``, before ``write_db``);
attempt 3 was run again on the same input with the same result (20:06 to
20:11), and the rest of the recipe (buffer round: no cell; 10 threshold
swaps; final setup -1.4 ps and hold +4.1 ps in the flow's figures, pick
loop +92.8 ps) finished at 20:26 with the clock hold passing: 49 untouched
nets rewired, one of them the clock net
``clknet_4_15_0_u_slot_ctl.gclk_regs``, released with its marker.

Sign-off's DRC with seed 2 on that eco1 then **failed** (20:32 to 20:41):
10 markers of M2.S.6 and 22 of M3.S.6 (corner-to-corner spacing of 20 nm)
at places such as (39.84, 85.41) and (75.12, 45.68) um, rules that stock
blocks do not break. The router's checker, run on an 11 x 12 um window
there, found 14 corner-spacing markers between a routed and a held net on
eco1 and none on the base: the router judges no corner spacing against
held (special) wiring, as trial ET11 of runs/r09 had shown on M3. The check
of section 3.2 was added, and eco1's route resumed from attempt 3's
database (trial CH15's, from the same start with the same releases); the
limit of attempts was raised from 3 to 12 on the way. The router's own
peak figures:

====  =====  ==========  ========================================  ============  ==============
Att.  Start  Session     Markers per pass                          Released      Time, peak
====  =====  ==========  ========================================  ============  ==============
1     19:19  route, 16   886, 250, 231, 103, 73, 48, 48, 33 ...    74 signal     32 min, 9.3 GB
             passes      31
2     19:51  route, 16   78, 78, 78, 7, 6 ... 6                    17 signal, 1  5 min, 7.1 GB
             passes                                                clock
3     19:56  route, 16   26, 26, 26, 4, 4, 0                       none          4 min, 6.9 GB
             passes
3     20:45  check, 100  204 corner-spacing markers between a      135 signal    5 min, 1.9 GB
             windows     routed and a held net; 14 between routed
                         nets
4     20:50  route, 16   153, 153, 153, 11, 11 ... 11              37 signal, 7  8 min, 7.8 GB
             passes                                                clock
5     21:05  route, 16   43, 43, 43, 13, 13, 3, 2 ... 2            14 signal, 1  7 min, 7.5 GB
             passes                                                clock
6     21:12  route, 16   29, 29, 29, 4, 4, 0                       none          5 min, 7.5 GB
             passes
6     21:17  check, 120  markers naming 20 held nets; 22 between   18 signal, 2  6 min, 1.9 GB
             windows     routed nets                               clock
7     21:23  route, 16   26, 26, 26, 3 ... 3                       8 signal, 1   6 min, 7.6 GB
             passes                                                clock
8     21:38  route, 16   7, 7, 7, 2, 2, 1 ... 1                    1 signal, 2   7 min, 7.7 GB
             passes                                                clock
9     21:45  route, 16   14, 14, 14, 5 ... 4                       2 signal, 1   8 min, 7.8 GB
             passes                                                clock
10    21:54  route, 16   3, 3, 3, 0                                none          5 min, 7.9 GB
             passes
10    21:59  check, 130  markers naming 15 held nets; 24 between   12 signal, 3  6 min, 2.1 GB
             windows     routed nets                               clock
====  =====  ==========  ========================================  ============  ==============

The run was stopped at 22:05, after the check of attempt 10.

By then the route had released 336 held nets, 18 of them clock nets
(``clknet_0_u_slot_ctl.gclk_regs``, the root net of the slot controller's
gated tree, among them), each listed with its marker. Every check released
the held neighbours of the nets that the previous attempt rerouted, and
every attempt met new markers against held wires beside them. Release 1.0's
whole-die route had rewired 73 untouched signal nets and no clock net on
eco1.

3.4 Outcome
-----------

The route reached no end in ten attempts and four checks: every check
released the held neighbours of nets that the attempt before had routed,
and most attempts stopped on markers against held wires beside them. The
held route is therefore
not the revisions' route: ``eco/eco.mk`` keeps release 1.0's whole-die
route as the default (``ECO_ROUTE=whole``), and ``ECO_ROUTE=hold`` selects
the held one. In the default, the recipe's commands are those of release
1.0 with the rewired-net report (without ``--clock-held``) added after the
final stage; the revisions of release 1.0 stand, and this record lists the
attempt. Run V8 ran the default recipe, ``make eco-flow-eco2`` at commit
``ee8469f`` in a fresh clone, on a copy of Q9's base flow folder, at 4
threads, from 22:44: its eco1 (finished 23:29) has the same database,
DEF and netlist bytes as Q9's eco1, the same SPEF but for the date line
and the same GDS records but for the time stamps, and its rewired-net
report gives the 73 signal nets and no clock net of section 2. Its eco2
(finished at 00:09 on 2026-12-28, ``rc=0``) is equal to Q9's eco2 in the
same way, and its report gives the 15 signal nets and
``clknet_0_cfg_clk_regs``.

Time and peak memory of each route (peaks are the router's own figures,
at 4 threads):

=============================  =========================================================
Route                          Time and peak
=============================  =========================================================
eco1, whole (1.0, run Q9)      20 min 55 s, 10.2 GB
eco2, whole (1.0, run Q9)      20 min 11 s, 10.1 GB; its buffer round's route 16 min
                               21 s, 10.2 GB
eco2, hold (trial CH14)        about 8 min in two attempts, 4.5 GB; no check was run
eco1, hold (run CR1)           pin access 7 min 31 s, 0.95 GB; attempts of 4 to 32 min
                               at 6.9 to 9.3 GB; checks of 5 to 6 min at 1.9 GB; over
                               2 h 30 min by attempt 10 without an end
=============================  =========================================================

A route that keeps the clock tree and rewires little more than release
1.0's needs another way, which was not tried here: route the whole die as
in 1.0 (eco1: no clock net rewired), then put back the start's wiring of
each clock net that the route changed (eco2: ``clknet_0_cfg_clk_regs``) and
route only the signal nets that then conflict with it, checking the
result with the router's checker as in section 3.2.

4 The base's own buffer round
=============================

The base's ECO stage adds hold cells and routes their nets with
``flow/eco_droute.tcl``, whose first pass also visits the whole die. Read
the same way, from the DEF of Q8's ``8_route.odb`` to that of its
``9_eco.odb`` (skew swaps, buffer round and threshold swaps): 2 hold cells
added and 227 cells swapped, 2 nets with new connections, and **2
untouched signal nets rewired, 0 clock nets**:

* ``_27305_``: 22.1 um from the nearest changed cell (a swapped clock
  buffer), 0.51 um from the new wiring of ``u_ingress.s1_data_q[165]``,
  the input net of the hold cell ``eco_hold_1``: rerouted beside that net.
* ``net7818``: the scan-enable net of the hazard age flops, released by the
  route for the pin without access ``u_hazard.g_age_col[32].g_age_row[16].first_q/SE``
  (DRT-1231) and routed again (66.6 um from a changed cell; its 218 changed
  statements lie at 61.6 to 67.5 um, 160.3 to 171.8 um).

The base database is not changed in this release, so the count stands in
the README's open list.

5 DRC windows
=============

Sign-off's DRC on ASAP7 runs the deck on 47 of the die's 234 windows (13
columns by 18 rows of about 9.7 x 9.8 um), drawn by its seed, and leaves
each window's GDS in its folder. ``scripts/drc_windows.py drawn`` places
each window by its vias (V0 to V3, whose centres lie within the window and
a margin of about 0.6 um); on the 21 base folders of seeds 1 to 20 it
placed every window where a first reading by the wiring layers' extents
had. ``need`` lists the windows that hold a wire or via of given nets in a
routed DEF, and ``cover`` counts the windows of one configuration that its
runs drew. It reads no marker: the verdict of each run is sign-off's.

5.1 Base
--------

Seeds 1 (sign-off's own, runs Q8 and Q9) to 20 (runs/r16, r17) and 21 to
72 (this record, 17:20 to 21:48, two at a time, ``--only drc --seed N -j
3``, each with its own ``--out``) ran on Q9's base (the same databases as
Q8's): **all 72 pass**. Together they drew **222 of the 234 windows**. The
12 never drawn are (0, 14) to (0, 17) and (12, 11), (12, 14) to (12, 17)
at the die's west and east edges in the north, which hold no standard cell;
(9, 1) and (9, 2), covered by line macros (black boxes, taken as their LEF
pins) at x = 87 to 97 um; and (9, 0) below them, which holds 7 cells
(counted from the final database, fill, decap and tap cells aside). The seeds draw windows that
hold cells more often: in the first 20, a window with more than 300 cells
was drawn in 5.5 seeds on average, a window without cells in 0.2.

5.2 Revisions
-------------

The revisions are release 1.0's (section 3.4). The nets that a change
routed, rewired or released are those whose wiring or connections differ
from its start's (``def_net_diff.py --list``) with the route list of its
edit stage (``reports/eco_changes.txt``); no net was released for pin
access in either. Their wires lie in 96 windows for eco1 (619 nets)
and 70 for eco2 (80 nets).

A seed draws the same windows on the base and on the revisions: seeds 2
to 5 drew the same 47 windows on all three, seed 12 the same on eco1 and
eco2 and two others on the base. Seeds 1 to 5 and 12, run on the revisions
in runs/r16 and r17, drew 87 of eco1's 96 windows and 52 of eco2's 70.
Further seeds were chosen from the base's draws to cover the rest and run
on the revisions (21:40 to 22:41, three at a time, each with its own ``--out``):

========  ==============================  ==============  ============================================
Revision  Seeds                           Drawn of asked  Verdict
========  ==============================  ==============  ============================================
eco1      1 to 5, 12 (runs/r16, r17)      87 of 96        all pass
eco1      26, 10, 35, 14                  96 of 96        all pass; each drew the windows it drew on
                                                          the base
eco2      1 to 5, 12 (runs/r16, r17)      52 of 70        all pass
eco2      10, 27, 33, 66, 6, 17, 18, 31,  68 of 70        all pass; 27, 18 and 34 drew 2 windows other
          34, 43, 61                                      than on the base
eco2      46, 73, 74                      69 of 70        all pass; 46 drew (6, 1)
========  ==============================  ==============  ============================================

On eco1 every window that holds a wire of a routed, rewired or released net
has been drawn. On eco2 one such window was never drawn: (9, 0), which no
seed of the base's 72 drew either (section 5.1); it holds 7 cells and a
wire of a net that the change routed.

Every run's windows are in ``runs/r19_drc_windows.jsonl`` (one line a
run: configuration, seed, sign-off's drc status, windows as column and
row), written by ``scripts/drc_windows.py drawn`` from the runs' folders;
the windows asked for are in ``runs/r19_drc_need.json``, written by
``scripts/drc_windows.py need`` from the revisions' final DEF files and the
net lists above. ``scripts/drc_windows.py cover`` gives the counts from
them.


6 README
========

The README is cut to 4,699 characters: the design in one paragraph, the
layout picture, the targets table for base and ECO'd with the run and
commit, a short status, the open items one line each with their record,
the tools and the commands. The history of runs Q6 to Q9 and W1 to W7 that
it held is kept unchanged but for the markup in runs/r18.

7 Open
======

* The late changes' route still rewires untouched nets (section 2): eco1
  73 signal nets, eco2 15 signal nets and the clock root
  ``clknet_0_cfg_clk_regs``. The held route did not converge on eco1 and
  released more nets than the whole route rewires (section 3.3); the way of
  section 3.4 was not tried. The held route ran end to end only through the
  resumed sessions of run CR1, not in one ``make`` run.
* The base's own buffer round rewires 2 untouched signal nets (section 4);
  the base is frozen in this release.
* DRC windows never drawn: 12 of the base's 234 (section 5.1); and (9, 0) of the 70 windows of eco2's routed wires (section 5.2).
* Release 1.0.1 was not made: no clean ``make signoff``, ``--release`` runs,
  hand-off or tag for it. The README's figures are release 1.0's.
