=====================================================================
r20: clock wiring put back after a late change's route; release 1.0.1
=====================================================================

1 Starting point
================

After runs/r19 the late changes kept release 1.0's whole-die route
(``flow/eco_droute.tcl``): on release 1.0's databases it rewires 73
untouched signal nets and no clock net in eco1, and 15 untouched signal
nets and the clock net ``clknet_0_cfg_clk_regs`` (the root net of the
cfg_clk register tree) in eco2, 0.0 um from the new flop
``u_csr.status_q[74]`` (runs/r19, section 2). Holding the clock tree through
the route did not converge (runs/r19, section 3). The way left to try
(runs/r19, section 3.4) was to route the whole die as before and then put
back the start's wiring of each rewired clock net, routing again only the
signal nets in its way. Every run below started on 2026-12-28 at the time
given.

2 The restore stage
===================

2.1 Stage
---------

After the change's last route (the buffer round's, where it routes, else
the change's own), ``flow/eco_restore.tcl``:

* writes the route's DEF and lists with ``scripts/def_net_diff.py
  --rewired-clock`` each clock net that the change did not connect and
  whose wiring differs from the start's DEF;
* removes each such net's wire and writes the start's wiring statements in
  its place (``flow/eco_wire.tcl``: the DEF's layers, points with their
  extensions, vias and RECT patches through the wire encoder; any other
  keyword stops the stage);
* runs the router's checker (``drt::check_drc``) on every window of the die
  (13 by 18, as sign-off's DRC windows, widened by 1 um) that holds a wire
  of a restored net, and takes the wires off the nets that its markers name
  with a restored one, each listed with its marker in
  ``reports/9_eco_restore_clock_release.txt``.

Those nets are then routed by the held route of runs/r19
(``flow/eco_access.tcl``, then ``flow/eco_route.sh`` with every other
routed net held as fixed special wiring, the release rules and the
checker's check after each clean attempt). The recipe then judges the
clock hold on every revision: ``scripts/def_net_diff.py --clock-held``
fails the recipe when a clock net that the change did not connect was
rewired and neither list names its release. With no rewired clock net the
stage writes nothing, and the revision is the same as without it.

2.2 Trials CR2 to CR4
---------------------

On copies of run V8's eco2 (the same databases as release 1.0's, runs/r19,
section 3.4), at 4 threads unless the row says otherwise, times from
``/usr/bin/time -v``:

=====  =====  ==========================================  ============================================
Trial  Start  What                                        Result
=====  =====  ==========================================  ============================================
CR2a   00:29  every one of eco1's 2,700 wired clock       the DEF written afterwards has the same
              nets: wire removed and written again from   wiring statements for every net as eco1's
              eco1's own DEF                              (``scripts/def_net_diff.py``: 0 wiring only)
CR3    00:33  the stage on V8's eco2 final database       ``clknet_0_cfg_clk_regs`` restored; the
                                                          checker (5 windows) names one marker, a
                                                          Short on M2 at (56.335, 7.866) to (56.525,
                                                          7.884) um between it and ``net7922``, whose
                                                          wire is taken off; 26 s, 1.4 GB
CR2    00:32  pin access and held route of that net       attempt 1 (46 s, 4.0 GB): 0 router
              (the stage's output, by hand)               violations; its check names the same Short
                                                          with the held clock net, which is released;
                                                          attempt 2 routes both (51 s, 3.8 GB, 0
                                                          violations) and its check is clean; 2 min
                                                          12 s and 4.2 GB after 7 min 40 s of pin
                                                          access
CR4    02:24  as CR2, on V9's eco2 (section 3) at 3       the same: attempt 1 clean, its check names
              threads, with the pin access run while      the same Short and releases the clock net,
              the restored clock net alone was held as    attempt 2 and its check clean; pin access
              special wiring, so that the access points   10 min 9 s at 0.98 GB, route 2 min 21 s
              would avoid it
=====  =====  ==========================================  ============================================

The marker lies where ``net7922``, the scan-enable net that the new flop
``u_csr.status_q[74]`` joins, reaches the flop's SE pin on the M2 track at
y = 7.875 um, the
track on which the start's clock wiring runs from its M3 via at x = 56.349
um to x = 56.943 um. The router reports 0 violations for that route with the
clock wire held: it does not judge the held wire against the access via of
the pin, as it judges no corner spacing against held wires (runs/r19,
section 3.3); its checker does. Pin access that sees the held clock wire
(CR4) finds the pin no other access. The clock net is therefore released
by the check, with that marker, not by the router's report after its third
pass, which never names it.

3 Dev run V9: the revisions with the restore
============================================

``make eco-flow-eco2`` at commit ``01e29a8`` in a fresh clone, on a copy
of run Q9's base flow folder (release 1.0's base), at the default 4 ECO
threads, from 00:44:58 to 02:21:01 (``rc=0``). Times are those of the
stages' log files; peaks are the router's own figures (GB of 2^30 bytes).

==========================  ==============================  ==============================
Step                        eco1                            eco2
==========================  ==============================  ==============================
Whole-die route             17 min 44 s, 10.1 GB            17 min 3 s, 10.1 GB
Buffer round's route        none (no cell added)            12 min 25 s, 10.1 GB
Restore                     36 s; no clock net rewired,     25 s; ``clknet_0_cfg_clk_regs``
                            nothing written                 restored, ``net7922`` taken off
Pin access, held route      not run                         7 min 39 s; 2 attempts and 2
                                                            checks in 2 min 7 s, 3.9 GB;
                                                            the clock net released by the
                                                            check of attempt 1 (as CR2)
Clock hold                  PASS, 0 released and rewired    PASS, 1 released and rewired
                                                            (``clknet_0_cfg_clk_regs``)
Untouched nets rewired      73 signal, 0 clock, all within  15 signal, 1 clock (released),
                            11.4 um of a changed cell       all within 1.42 um
Recipe                      00:44:58 to 01:30:49            01:30:49 to 02:21:01
==========================  ==============================  ==============================

Eco1's database, DEF and netlist are the same bytes as release 1.0's
(run Q9's): with no clock net rewired the restore writes nothing. Eco2 is
a new database: the 15 rewired signal nets are the same nets as release
1.0's and the nets that the change routed, rewired or released are the
same 80, whose wires lie in the same 70 DRC windows. The clock net's wiring
differs from the start's in 28 statements (11 of the start's, 17 new),
against 26 in release 1.0's eco2 (14 and 12): it keeps the start's M1
connection at (56.349, 7.515) um and climbs to M6 over the new flop where
the start ran on M2 and M3 through the flop's pin track. The restore
therefore does not keep that net's wiring; it finds why the route moved it
(the change's new flop has a pin under it) and lists the release with its
marker, which release 1.0 did not.

Excerpts of Q11's eco2 reports. ``reports/eco_clock_release.txt``, the
same bytes as V9's (long lines wrapped here):

::

    # eco2: clock nets that the route rewired, put back with the start's wiring
        (build/eco/eco1-flow/final.def)
    restore clknet_0_cfg_clk_regs
    release net7922: restore check, signal, violation type: Short, srcs: net:net7922
        net:clknet_0_cfg_clk_regs, bbox = (56.3350, 7.8660) - (56.5250, 7.8840) on Layer M2
    # eco2: nets held during the route (all), 1 routed; releases from the hold with the markers that
        named them
    release clknet_0_cfg_clk_regs: check of attempt 1, clock, violation type: Short, srcs:
        net:net7922 net:clknet_0_cfg_clk_regs, bbox = (56.3350, 7.8660) - (56.5250, 7.8840) on Layer
        M2

``reports/eco_rewired.txt``, first three lines and the judgement. Q11's
and V9's differ in two lines of the list, where two changed cells or two
changed nets lie at the same distance from a rewired net (``_34444_`` and
``cfg_rst_sync_n``): ``scripts/def_net_diff.py`` takes the first it meets,
in an order of Python's sets that changes from run to run. The distances
are the same; the names given for ties are not reproducible. This is
listed in section 8.

::

    instances without fill, decap and tap cells: 62450 -> 62480; added 30, removed 0, moved or
        swapped 0
    nets: 63464 -> 63494; same 63414, connections changed 34, added 30, removed 0, wiring only 16
    wiring only, on nets with no added, moved or swapped instance: 16 (1 clock, 15 signal; 0 farther
        than 20 um from a changed instance)
    PASS  clock hold: no clock net that the change did not connect was rewired (1 released and
        rewired: clknet_0_cfg_clk_regs)

4 Release run Q11
=================

``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` from an empty build
folder in a fresh clone of commit ``01e29a8``, with the default 4 ECO
threads and 6 sign-off threads, from 00:44:49 to 04:27:06 (3 h 42 min,
``rc=0``). A first run of the same command at ``a16f09f`` (Q10, from
00:28) was stopped at 00:44 in the base's global route, since that commit
lacks the restore; nothing of it is used.

==========================  ==================  ==========================================
Part                        Time                Result
==========================  ==================  ==========================================
Base flow to GDS            00:44:49 to 02:05   final: setup -2.3 ps (flow), hold +4.0
                                                ps, pick loop +93.2 ps
Base sign-off               02:05 to 02:34      SIGNOFF PASS wcb, 27 passed; own checks
                                                passed
Eco1 recipe                 02:05 to 02:53      clock hold PASS, nothing restored
Eco2 recipe                 02:53 to 03:44      clock hold PASS, ``clknet_0_cfg_clk_regs``
                                                released and rewired; final setup -2.5
                                                ps (flow), hold +4.1 ps, pick loop +92.9
                                                ps
Revision sign-offs (G9,     03:44 to 04:13      SIGNOFF PASS wcb_eco1 and wcb_eco2, 28
G10) and own checks         and 04:27           passed each; own checks passed on both
==========================  ==================  ==========================================

Every database of the base flow (``2_floorplan.odb`` to ``final.odb``,
twelve files), ``final.def`` and ``final.v`` are the same bytes as run
Q9's, that is release 1.0's; ``final.spef`` is the same but for its date
line and ``final.gds`` has the same records but for the time stamps. The
base of release 1.0.1 is therefore release 1.0's. Eco1's database, DEF and
netlist are the same bytes as Q9's and V9's; eco2's are the same bytes as
V9's (section 3), so the DRC seeds run on V9's eco2 (section 6) judged
the same layout. The recorded figures (``runs/signoff.csv``) are release
1.0's but for eco2's hold slack (4.094 ps for 4.095 ps) and wire length
(538,311 um for 538,309 um).

5 Release runs
==============

``signoff run signoff/NAME.toml --release -j 5`` from the project's
checkout (its build folder linked to Q11's), each with its own ``--out``:

=====  ==========  =========  ==================  ===========================================
Run    Config      Commit     Time                Result
=====  ==========  =========  ==================  ===========================================
W8     wcb         758815f    02:51 to 03:19      SIGNOFF PASS, 29 checks (lock 2 of 2, record
                                                  24 of 24)
W9     wcb_eco1    cdbdd1d    04:15 to 04:44      SIGNOFF PASS, 30 checks (lock 1 of 1, frozen
                                                  8 of 8, goals 7 of 7, record 25 of 25)
W10    wcb_eco2    cdbdd1d    04:16 to 04:42      SIGNOFF PASS, 30 checks (lock 1 of 1, frozen
                                                  9 of 9, goals 7 of 7, record 25 of 25)
=====  ==========  =========  ==================  ===========================================

Commits ``758815f`` and ``cdbdd1d`` differ from ``01e29a8`` in records and
documents only.

6 DRC windows
=============

Eco2's nets whose wiring or connections differ from eco1's
(``scripts/def_net_diff.py --list``) are the same 80 as in release 1.0,
and their wires lie in the same 70 windows (``runs/r20_drc_need.json``,
written by ``scripts/drc_windows.py need``). The 20 seeds that drew 69 of
them on release 1.0's eco2 (runs/r19, section 5) were run on V9's eco2,
``signoff run signoff/wcb_eco2.toml --only drc --seed N -j 3``, two at a
time from 02:24 to 03:53 (about 9 min each): all 20 pass, and together
they drew 69 of the 70 windows; (9, 0) was never drawn, as on the base's
72 seeds. Each run's windows are in ``runs/r20_drc_windows.jsonl``, written
by ``scripts/drc_windows.py drawn``. Eco1 is release 1.0's layout, whose
96 windows were all drawn by passing seeds (runs/r19, section 5).

For window (9, 0) alone the router's own checker (``drt::check_drc`` on
the window widened by 1 um) was run on Q11's base and eco2: 0 markers on
each. That is the router's rule set, not the sign-off deck, and is listed
as such.

7 Hand-off
==========

``make handoff`` (04:29 to 04:35) and ``make handoff HANDOFF_REV=eco
FLOW_OUT=build/eco/eco2-flow`` (04:35 to 04:42) ran in Q11's checkout at
``01e29a8``, at the default 4 threads, after Q11 ended; the first found
every flow stage up to date and built nothing again. Against release 1.0's
views (run Q9's):

======================  ==========================================  ==========================================
File                    Base                                        Eco (eco2)
======================  ==========================================  ==========================================
LEF, netlist            same bytes                                  same bytes
Liberty at SS, TT, FF   same bytes                                  timing values within 0.01 ps of 1.0's
                                                                    (the cfg_clk root's new wiring)
SPEF                    same but for the date line                  differs (eco2's new route)
GDS                     same records but for the time stamps        differs (eco2's new route)
SDC of each mode        same commands; the comment names the build  same commands; the comment names the build
                        folder                                      folder
======================  ==========================================  ==========================================

8 Issue items
=============

1. Clock wiring: every late change now ends with the clock restore and
   the clock-hold judgement (section 2). Eco1 against the base: no clock
   net rewired, 73 untouched signal nets rewired, all within 11.4 um of a
   changed cell. Eco2 against eco1: ``clknet_0_cfg_clk_regs`` rewired as a
   listed release (the checker's Short at the new flop's SE pin), 15
   signal nets within 1.42 um. Both route to 0 violations; every DRC seed
   run on each passes, on all windows that hold a routed or released wire
   but eco2's (9, 0), which no seed draws; both sign off (G9, G10, W9,
   W10). Route times and peaks: sections 3 and 4. Not met as written: the
   clock tree is not held during the change's own route (that route did
   not converge, runs/r19), and the one clock release comes from the
   router's checker, since the router never names the held wire. Base
   buffer round: 2 signal nets (runs/r19, section 4), in the README.
2. DRC windows: base 222 of 234 drawn by seeds 1 to 72 (runs/r19); eco1
   96 of 96, eco2 69 of 70 ((9, 0) never); counts and the never-drawn
   windows are in the README.
3. README: under 6,000 characters.

   Found on the way: the rewired-net report names ties (two cells or two
   nets at the same distance) in an order that changes between runs
   (section 3); the distances and counts are the same.
4. Release 1.0.1: run Q11 at ``01e29a8`` (8 flow threads, 4 ECO, 6
   sign-off), W8 to W10 pass, hand-off written; the base is release 1.0's
   (section 4). The tag ``release-1.0.1`` stands on the commit that
   records this.

9 Release 1.1: first spare-cell trial
=====================================

Release 1.1 (architecture plan, section 10) puts spare-cell clusters into
the base. ``flow/spare_cells.tcl`` (new, not yet called by the flow) finds
by query the rows (a row cut by macros is several rows at one y), the
macros grown by a 2 um halo, the gaps of at most 16.5 um between macros of
overlapping height (the line channels and the lookup channel, 11 of them),
the hazard region with its group and the fixed tap cells, and puts one
cluster on each point of a 15 um grid over the core where it fits: 2
INVx2, 1 BUFx2, 1 NAND2x1, 1 NOR2x1, 1 AOI22x1, 1 OAI21x1, 1 XOR2x1, 1
SDFHx1 and 1 TIELOx1 of the LVT flavour, abutted in one row at site-legal
places, fixed (FIRM), every input on the cluster's tie net, outputs open,
gates and the tie net dont_touch, the flop not; supply pins are connected
by the script, since ``global_connect`` skips dont_touch cells (ODB-0383).
A cluster wholly inside the hazard region joins its group; one that would
straddle its edge, touch a halo or a channel, or find no free span within
about 3 um of its point is left out and named.

Trial SP1 ran it on Q11's ``5_place.odb`` (after global placement and the
scan stitch) and then the flow's repair, clock-tree and global-route
stages in a folder of their own, at 8 threads, from 04:52:

==================  ==========================================  ==========================================
Stage               SP1 (with spares)                           Q11 (release 1.0.1's base)
==================  ==========================================  ==========================================
Spare insertion     61 clusters, 24 of them in the hazard       none
                    region, 610 cells, 73.8 um2; 27 grid
                    points left out (the macro band and its
                    halos)
Repair (placed)     utilization 53.2%, hazard region 55.2%;     52.8%, 54.7%; -26.2 ps, TNS -179.6 ps,
                    WNS -26.7 ps, TNS -180.7 ps, pick loop      pick loop +106.6 ps
                    +106.6 ps
Clock tree          setup +5.0 ps, hold +9.2 ps, pick loop      +5.1 ps, +9.3 ps, +127.7 ps; 483.6 to
                    +127.4 ps; core_clk insertion 481.6 to      535.0 ps
                    535.1 ps; the same sink counts (no spare
                    flop in a tree)
Global route        0 overflow; 645,455 um; setup +4.3 ps,      0 overflow; 650,480 um; -0.7 ps, +15.0
                    hold +15.0 ps, pick loop +103.0 ps          ps, +113.7 ps
==================  ==========================================  ==========================================

Figures are the stages' own lines (flow estimates, not sign-off). The 610
spare cells kept their places, masters and nets from insertion to global
route (a query of both databases). The pick loop's slack at global route
is 10.7 ps below the base's; that is the one figure the spares cost so far.

Not done yet for item 1 of release 1.1: the flow does not call the script;
the own checks do not yet report spare cells apart (spare flops are
unclocked and off the chains, which the scan and gated-flop checks would
count); the floorplan check in CI does not check the clusters; no routed or
signed-off base with spares exists.
