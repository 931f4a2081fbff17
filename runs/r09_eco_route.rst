======================================================
R09 Detailed route of the buffer ECO on a routed block
======================================================

1 Starting point
================

The buffer round of the ECO stage (``flow/eco_fix.tcl``) adds cells to the
routed database, legalizes them, takes the wires off the changed nets and
routes them again with ``global_route -start_incremental/-end_incremental``
and ``detailed_route``. On L1's routed database (run E1, runs/r07, section 6)
and on R1's (runs/r06, section 3) that route kept about 1,150 M1 and M2
spacing markers from its first pass on and was stopped. The trials below ran
on a copy of L1's ``8_route.odb`` (detailed route clean, 0 violations) in a
scratch folder, at 4 threads, with peak memory read from ``/usr/bin/time
-v`` and a guard that stops a session above 15.8 GB. Every trial started on
2026-12-25 or 2026-12-26 at the time given.

2 Cause
=======

The detailed router has no incremental mode for a routed database read in a
new session. It runs pin access, track assignment and its first passes over
the whole die and rips up and routes again every net found there, however
small the change. With one new buffer (trial ET1) the track assignment took
every guide of the block, exactly as the first route of L1 did:

::

    [INFO DRT-0157] Number of guides:     639545
    [INFO DRT-0184] Done with 291153 vertical wires in 5 frboxes and 224312 horizontal wires in 7 frboxes.
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:06:34, memory = 9646.25 (MB).

The route of L1 had read 291,150 vertical wires at the same step. ET1 reached
15.9 GB before its first pass was a quarter done and was stopped by the
guard. E1's passes (24 minutes, 22 to 24 GB at 8 threads) and R1's trial were
in effect a full route of the block in each pass, started from the old wires.
Those runs did not reach the passes in which the router only repairs its
markers (L1's own route went from 2,359 markers to 0 in passes 3 to 5). A
full pass does not fit in 16 GB on this block.

The database itself was ruled out as a cause. Read back, L1's routed
database has the same technology vias (9) and block vias (17), layer range
(M2 to M7, clock M4 to M7, stored in the block) and pin-access statistics
as the route of L1 (472 unique instances, 11,078 valid via access points).
``flow/route.tcl`` and ``flow/eco_fix.tcl`` call ``detailed_route`` with the
same options (``-droute_end_iter 64``, no via-in-pin or layer options). The
router's own checker (``drt::check_drc``) found 45 markers on the unchanged
database in a 20 x 20 um window, all within 30 nm of the edges of its check
tiles, and none in a window that puts no tile edge there. The rest of the
die was not checked this way. The untouched wiring is
not lost or changed on ``read_db``.

Three ways to keep the other nets were tried on ET1's database, and each ran
its first pass over the whole die like ET1:

======  =================  ===============================================  ===========
Trial   Start              Change                                           Stopped at
======  =================  ===============================================  ===========
ET2     2026-12-26 00:12   first pass in another rip-up mode (``step_dr``)  10.1 GB
ET3     2026-12-26 00:29   guides kept only for the two changed nets        11.4 GB
ET4     2026-12-26 00:47   wire type FIXED on every other net               12.2 GB
======  =================  ===============================================  ===========

3 Fix
=====

``flow/eco_route.tcl`` (new) holds every routed net that the ECO did not
change. For the route, such a net becomes a special net whose wire is copied
as special wiring (segments, vias and the 101,091 patches of the block), and
the router keeps those shapes fixed. Its own wire is detached meanwhile and
attached again afterwards, and its guides are put aside and created again.
Three workarounds of the router are part of the procedure:

* The router's write-back drops the wires of special nets, hence the detached
  wire (trial ET5 lost them).
* A special net's guides stop the router with DRT-0218.
* Pin access run with held nets covers only the routed pins and then crashes
  while writing access points back (signal 11 in
  ``odb::dbITerm::setAccessPoint``, ET5). The route therefore runs with
  ``-no_pin_access`` on the access points kept in the database, and each new
  cell takes those of a placed cell of its master and orientation, on the
  same M1 to M3 tracks where one exists. ``pin_access`` run ahead of the
  hold does not help, because the router then keeps its unheld copy of the
  design (ET6). ET5 and ET6 ran at 01:08 and 01:10 on ET1's database.

Held nets with at most 12 pins whose M1 or M2 wiring comes within 60 nm of a
changed pin lose their wires and are routed too. Without that step (ET9) three
EOL keep-out markers on M2 at one load pin (``u_hazard.gate_3017/C``, against
the held net ``net7920`` on the same cell) stayed through 57 passes.

``flow/eco_fix.tcl`` sources the procedure, routes with it, and stops if a
marker is left. Its rule that also unrouted the nets of every cell within
1 um and one row of a new cell is gone: for 20 cells it took 747 nets, some
of them spread over the die, and the first pass reached 14.3 GB at 30% (ET8).

4 Trials
========

ET7 is the buffer of ET1 (BUFx2 on ``net10576``, placed at 15.552, 15.930 um)
routed with held nets. ET9 to ET11 ran ``flow/eco_fix.tcl`` itself on 20
repeater picks (BUFx4f halfway along 20 two-pin data nets of 8 to 20 um,
spread over the die), with the other pick files empty. Markers per pass are
the router's counts. From the third pass on, the router works only around
its markers, and those passes take seconds. ET7 ran before the release step
of section 3 was added.

=====  ================  ====================  ========================================  ===========  =======
Trial  Start             Nets routed (held)    Markers per pass                          Elapsed      Peak
=====  ================  ====================  ========================================  ===========  =======
ET1    2026-12-25 23:47  whole die             stopped in pass 0                         18 min 26 s  16.3 GB
ET7    2026-12-26 01:22  2 (62,513)            4, 1, 1, 0                                1 min 4 s    4.1 GB
ET8    2026-12-26 01:26  787, neighbour rule   stopped in pass 0                         3 min 31 s   14.3 GB
ET9    2026-12-26 01:29  40 (62,494)           56, 10, 9, 3, ... 3 (stopped in pass 57)  12 min 30 s  8.7 GB
ET10   2026-12-26 01:42  914, 0.3 um on M1-M3  stopped in pass 0                         2 min 53 s   15.2 GB
ET11   2026-12-26 01:45  170 (62,364)          225, 17, 23, 18, 15, 15, 0                11 min 27 s  13.9 GB
=====  ================  ====================  ========================================  ===========  =======

The whole ECO session of ET11 (edits, legalization, incremental global route,
hold, route, release and ``write_db``) took 11 min 27 s, 9 min 53 s of it in
the detailed route, whose first two passes took 3 min 43 s and 4 min 19 s.
No marker of ET7, ET9 or ET11 lies on M1, and every marker after the first pass
names a routed net (for ET11, up to 4 of them within 5 um of a new cell, the
rest at the far pins of the changed nets and of the released ones).

5 Checks of ET11
================

The DEF of ET11's database was compared with L1's, net by net:

==========================================  =========
Nets                                        Count
==========================================  =========
Picked nets, wiring changed                 20 of 20
New nets (repeater outputs)                 20
Released nets, wiring changed (of 130)      118
Other signal nets, wiring changed           0
Supply wiring (VDD, VSS)                    unchanged
==========================================  =========

The supply nets' pin lists grew, since ``global_connect`` also joined supply
pins of L1 that were not connected before (DEF ``( * VDD )`` instead of a
list of 51,429 pins).

The router's checker, run on 6 um windows around the 20 new cells, found 32
markers on ET11 against 25 on L1. The 25 are the tile-edge markers of section
2. The 7 new ones are M3 corner spacing (0.02 um convex corner) between a
routed and a held net, which the route had not reported:

::

    Corner Spacing  net:_26511_ net:eco_rep_13_net20134  (12.6900, 39.0160) - (12.7080, 39.0190) on Layer M3
    Corner Spacing  net:_01673_ net:net9401              (116.8380, 84.1780) - (116.8560, 84.1810) on Layer M3

Timing with extracted parasitics (OpenRCX with the platform's rules, as
``flow/final.tcl``), L1 against ET11, worst of 2,353 setup and 2,328 hold end
points read:

=============  =========  =========  ===============================================
Figure         L1         ET11        End points that moved by more than 0.5 ps
=============  =========  =========  ===============================================
Setup (SS)     -11.67 ps  -11.86 ps  42, the largest on the repeater paths
                                     (-18.7 ps at ``u_hazard.ready_q[7]``/D, -17.0
                                     at ``gate_18159``/ENA, -16.4 at
                                     ``axi_wdata[325]``)
Hold (FF)      +8.37 ps   +8.36 ps   6 scan-in pins of u_ingress, at most -1.03 ps
=============  =========  =========  ===============================================

6 Open points
=============

* The 7 corner-spacing markers of ET11: the router does not judge M3 corner
  spacing against held wires. The round's result needs the sign-off DRC, or
  a second release of the nets the checker names, before it is used.
* New cells take access points from a placed cell of the same master; 19 of
  the 20 BUFx4f repeaters found none on the same tracks and took those of
  the nearest cell of their orientation. ET11 routed them clean, but the
  access points may lie off the tracks.
* ET11 peaked at 13.9 GB at 4 threads for 170 routed nets. The first two
  passes still visit the whole die, so a larger pick (E1 had
  11 cells, clock leaves among them) can exceed 16 GB. Neither a clock-leaf
  copy nor a hold cell was tried.
* The database grows from 99.8 MB to 113.2 MB, since odb keeps the freed
  rows of the copied special wiring. The content was compared only through
  DEF.
* ``flow/flow.mk`` must list ``flow/eco_route.tcl`` among the ECO stage's
  inputs. The make recipe's retry on DRT-1231 was not exercised.
* Sign-off was not run on ET11, and the round's pick sessions were not run
  (the picks were written for the trial).
