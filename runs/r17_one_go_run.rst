==================================================================
r17: clean run Q9, make signoff in one go, and DRC seed probe
==================================================================

1 Starting point
================

At commit 4305075 (runs/r16) the base and both late-change revisions were
signed off on the databases of run Q8, but no single ``make signoff`` had
yet built and signed off all three configurations from an empty build
folder: Q8 stopped after eco1 on a missing make rule (fixed in c554373),
and its revisions were finished by ``make signoff-revisions``. Sign-off's
DRC had run on Q8's base with seeds 1, 5, 12, 15, 16 and 20 only, and on
the revisions with seed 1 only.

2 Clean run Q9
==============

``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` from an empty build
folder in a fresh clone of 4305075, unattended, from 07:07 on 2026-12-27;
every other setting at its default (ECO_THREADS 4, SIGNOFF_THREADS 6).
The target ran to its end with ``rc=0`` at 11:50, 4 h 43 min after its start.

==========================  ================  ==========================================================
Step                        Time              Result
==========================  ================  ==========================================================
base flow to the GDS        07:07 to 08:54    databases as Q8's (section 3)
sign-off of wcb             08:54 to 09:30    SIGNOFF PASS wcb, 27 passed; 22 figures written to
                                              ``runs/signoff.csv``
own checks on the base      08:54 to 09:47    passed: scan-shift, xcheck, clock-tree (69.5 ps SS, 62.0
                                              ps FF), vt-mix, idle-power (2.4%), reset-bypass
eco1 on the base            08:54 to 09:53    4 threads; 124 cells added
eco2 on eco1                09:53 to 10:42    4 threads; 29 cells and 1 hold cell added
sign-off of wcb_eco1        10:42 to 11:18    SIGNOFF PASS wcb_eco1, 28 passed; setup +13.2 ps SS, hold
                                              +4.4 ps FF; recorded
sign-off of wcb_eco2        10:42 to 11:20    SIGNOFF PASS wcb_eco2, 28 passed; setup +13.4 ps SS, hold
                                              +4.1 ps FF; recorded
own checks on eco1, eco2    10:42 to 11:50    passed on each: skew 69.6 ps (eco1) and 70.1 ps (eco2) at
                                              SS, 61.9 ps at FF; 8.6% SLVT; idle 2.4%
==========================  ================  ==========================================================

The base's flow took 1 h 47 min to the GDS, against 1 h 34 min in Q8;
DRC runs of section 4 ran beside it, two at a time at 3 threads each.

3 Same databases as Q8
======================

Each of Q9's databases was compared with Q8's (Q8 ran at commit 28f28f0
for the base and eco1, and at c554373 for eco2, with eco2 at 8 threads;
Q9 built eco2 at 4):

===================================  ==========================================
Files                                Comparison
===================================  ==========================================
base: synthesis netlist, floorplan,  same bytes
power grid, scan, placement,
repair, tree, global route, route
base, eco1, eco2: final database,    same bytes
DEF and netlist
base, eco1, eco2: final SPEF         same content; the files differ only in
                                     their date line
base, eco1, eco2: final GDS          same records, but for the time stamps of
                                     the library and of each structure
                                     (184, 184 and 185 records)
recorded figures                     ``runs/signoff.csv`` written by Q9's three
                                     sign-offs equals the committed file
===================================  ==========================================

The GDS records were compared record by record by a short Python reading
of the stream (record length and type, then bytes); that script is not
part of the project. Since Q9's databases equal Q8's, the figures of the
README's table, recorded from Q8, are Q9's too, and the release runs W4,
W5 and W7 (runs/r16, section 6) ran on the same databases that Q9 builds.

4 DRC with other seeds
======================

``signoff run signoff/NAME.toml --only drc --seed N -j 3`` on Q8's final
GDS and databases (Q8's checkout at c554373), one run a seed, each with
its own ``--out``, two at a time from 07:07 to 10:40 on 2026-12-27:

==========  ======================  =========================================
Config      Seeds                   Result
==========  ======================  =========================================
wcb         2 to 4, 6 to 11, 13,    PASS each (14 runs, 587 to 768 s); with
            14, 17 to 19            seeds 1, 5, 12, 15, 16 and 20 of r16,
                                    every seed from 1 to 20 passes on Q8's
                                    base
wcb_eco1    2, 3, 4, 5, 12          PASS each
wcb_eco2    2, 3, 4, 5, 12          PASS each
==========  ======================  =========================================

Each seed draws 47 of the die's 234 windows; how many distinct windows the
twenty seeds covered together was not counted, so a window that no seed
drew may still hold a marker.

5 Cause of W6's crash
=====================

Release run W6 (runs/r16, section 6) failed on ``openroad exited with -9``
in one tile of its routing check. The kernel log of the machine holds, at
05:40:54 on 2026-12-27 (within W6, 05:37 to 06:15), ``Out of memory:
Killed process 11013 (openroad.bin) ... anon-rss:7394720kB``: the kernel
ended that tile for lack of memory (48 GiB, no swap) while both revisions'
sign-offs, their own checks and the hand-off ran beside W6. Load alone was
not the cause. In Q9, with the two revision sign-offs and their own checks
side by side, the machine had 16 GiB available at its lowest reading.

6 Hand-off views
================

After Q9 ended, ``make handoff`` (11:51 to 11:59) and ``make handoff
HANDOFF_REV=eco FLOW_OUT=build/eco/eco2-flow`` (11:59 to 12:08) ran in
Q9's checkout at 4305075, at the default 4 threads. The first found every
flow stage up to date by its content stamps and built nothing again.
Compared with the views written from Q8's databases (runs/r16, section 7):

==============================  ============================================
Files of each revision          Comparison
==============================  ============================================
LEF, Liberty at SS, TT and FF,  same bytes
netlist
SPEF                            same but for the date line
GDS                             same records but for the time stamps
SDC of each mode                same commands; a comment names the build
                                folder, and in the base's files four
                                derate lines of the two register-file
                                cells stand in another order
notes                           same timing tables; the commit and the
                                folder they name differ
==============================  ============================================

The notes' tables (OpenSTA on the shipped files, one corner a session)
read as in runs/r16, section 7: base functional setup +13.7 ps at SS and
hold +4.0 ps at FF; changed revision +13.9 and +4.1 ps. Each Liberty model
was written in a session of its own corner (``HANDOFF_STEP=model``, one
``openroad`` run per corner), so no model carries another corner's delays;
their delays differ by corner (``axi_awvalid`` output, first table entry
766.2, 565.5 and 454.4 ps at SS, TT and FF in the base's models).

7 Open
======

- Skew is still met by the ECO stage's threshold swaps on the routed
  database, not by the tree stage's balance (runs/r15, section 3).
- The late changes' route rewires signal nets that no change touches
  (runs/r16, section 5); Q9's revisions equal Q8's, so the counts stand.
- DRC covers each seed's windows only (section 4).
- The flow's own final timing reads -2.3 ps on the clock-gating check of
  ``u_drain.u_icg`` (runs/r16, section 7).
