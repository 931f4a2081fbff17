=====================================================
R06 Clean rebuild K1 to sign-off, and the buffer ECO
=====================================================

1 Resumed detailed routing
==========================

Run K1 (runs/r05, section 5) stopped in its sixth detailed-routing pass when
the previous session ended. Its build folder kept every database up to the
global-route database ``8_groute.odb``. The run was resumed there on
2026-12-25 at 11:07 with the same detailed-route command as
``flow/route.tcl`` at commit 4279a22, read from that database, at 12 threads
instead of 8 (every other stage of K1 ran at 8). The stage checksums of K1
still matched every input, so ``make signoff`` then went on from the routed
database at the latest commit without redoing any earlier stage.

The resumed passes gave the same marker counts as the first attempt at 8
threads:

=========  ===========  ==========================
Iteration  Markers      Time of the pass (12 thr.)
=========  ===========  ==========================
0          37,246       @ITER0@
1           8,594       @ITER1@
2           6,254       @ITER2@
3           1,432       @ITER3@
@DRTREST@
=========  ===========  ==========================

2 A second start of the same commit
===================================

A ``make`` started in the development folder at 11:37 by mistake rebuilt the
stages of the same commit up to the clock tree (run K2) before it was
stopped at the start of routing. Its inputs were those of K1 and it ran at 8
threads as well, but its placement differed: 51,948 instances against
51,797, WNS +5.0 ps after repair against +3.7 ps, and after the tree setup
+18.0 ps and hold -12.4 ps, with 9,616 hold buffers that did not reach the
15 ps margin (RSZ-0064), against 6,767 and +14.1 ps in K1. So global
placement does not repeat exactly at a fixed thread count here, and the
hold repair after the tree is close to its buffer limit. K2 took about 25
minutes of CPU from the resumed routing of K1.

The hold repair after the tree found 9,777 endpoints under its margin in K1.
Most are scan-in pins: the chains are stitched in placement order, so each
QN to SI hop is a short wire with no logic, and sign-off times those hops
in both modes. A count on the global-route database of K1 found 11,086
cells of the HB masters or named hold*: 7,570 drive a scan-in pin, 2,039
another delay cell, 667 a flop's D pin, 188 a macro pin and the rest logic
inputs.

3 Buffer ECO
============

The threshold swaps of the ECO stage cannot repair hold or clock-pin slew,
so the stage now starts with a buffer round (``flow/eco_fix_pick.tcl``,
``flow/eco_fix.tcl``):

* Picks come from the extracted parasitics (OpenRCX with the platform's
  rules, as in sign-off) in five sessions: hold at FF and at TT in each mode,
  with SS loaded for a setup guard, and clock-pin slew at TT alone in
  functional mode.
* A hold endpoint under +1.5 ps gets one delay cell (HB1 to HB4) ahead of its
  pin, the smallest whose delay at the hold corner covers the deficit, unless
  its setup slack at SS is below the cell's SS delay plus 10 ps.
* A leaf whose clock pins read over 54 ps at TT is cut along its longer side
  into one group of sinks for each 45 ps of its worst slew. The group nearest
  the driver stays; every other group gets a copy of the leaf driver, fed from
  the same parent net and placed at the group's centre, so each flop stays
  one buffer stage from the parent.
* The new cells are legalized with every other cell locked, the changed nets
  lose their wires, incremental global routing gives them guides, and
  detailed routing reroutes them.

On the routed database of run R1 the pick sessions read the same figures as
sign-off F1 (44 hold endpoints below zero and -7.95 ps at FF, against -8.0 ps;
68 clock pins over 60 ps and 116.1 ps at TT, against 68 and 116.09 ps). They
picked 138 hold cells and 11 leaves (12 copies); legalization and global
routing passed there. Detailed routing of the ECO was first run on K1.

4 ECO and sign-off of K1
========================

@ECO@
