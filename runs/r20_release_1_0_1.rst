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
