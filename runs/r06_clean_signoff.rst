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
still matched every input, so ``make signoff`` could go on from the routed
database without redoing any earlier stage.

The resumed passes repeated the marker counts of the first attempt at 8
threads, and then went on:

=========  ===========  ===========  ================
Iteration  Markers      Elapsed      CPU
=========  ===========  ===========  ================
0          37,246       26 min 51 s  5 h 09 min
1           8,594       40 min 44 s  7 h 27 min (K2 ran beside it)
2           6,254       28 min 09 s  5 h 18 min
3           1,432       23 min 52 s  3 h 10 min
4           1,087       17 min 08 s  1 h 21 min
5             814       15 min 26 s  45 min
6             670       19 min 11 s  38 min
7             623       17 min 11 s  30 min
8             588       13 min 11 s  26 min
=========  ===========  ===========  ================

From the sixth pass on, each pass removed 5 to 18% of the markers in 13 to 19
minutes, and used two to three of the twelve threads. At that rate the
router's 64 passes would not end in this session, so the run was stopped at
14:36, in its tenth pass, about 3 h 25 min after it was resumed. Run R1 had
gone from 1,948 markers to 43 in one pass and ended clean after 1 h 43 min.
The router holds 21.5 GB through the passes and peaked at 26.2 GB, so a
second detailed route cannot run beside it on this machine.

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
routing passed there. The round is off by default (``ECO_FIX=0``), and run
K1 did not use it.

After F2 the whole round ran once on the routed database of R1 (clean, 0
markers), at 6 threads, 16:30 to 18:04. The detailed route worked over the
whole die in each pass, at 21 to 22 GB: 2,000 markers after the first pass
(26 min; 456 M1 and 800 M2 spacing among them), 1,300 after the second (27
min), and 1,277 at 90% of the third, when the router stopped with DRT-1231
(no access point for u_hazard.g_dep_row[40].row_q[6]/SE, a pin on a net the
ECO had not touched). The round is not usable as it stands: the nets whose
pins lose access must lose their wires too before the route is run again,
and the new cells' spacing to their neighbours must be looked at first.

4 Bounded detailed routing and sign-off run F2
==============================================

To reach a verdict in the session, K1 was resumed a second time from
``8_groute.odb`` at 14:37, with the same detailed-route command bounded at
iteration 2 (three passes) and 14 threads. It wrote ``8_route.odb`` at 15:43
with 6,254 markers, the count of the same pass before. ``make signoff
SIGNOFF_ARGS=--record`` then ran at commit 6fdc381 from that database; every
earlier stage kept its checksum.

The router's marker report (``route_drc.rpt``) of those three passes, sorted
by place against the macro outlines of the database:

=====================================================  =======
Region                                                 Markers
=====================================================  =======
channel between line columns 0 and 1 (x 66.7 to 76.7)  2,101
hazard region, north of the macros                     1,660
channel from the tag banks to line column 0 (x 44 to   1,385
58)
west of the tag banks (x under 22)                       383
rest of the macro band                                   373
channel between line columns 1 and 2 (x 85 to 95)        351
over a macro                                               1
=====================================================  =======

The line macros' pins face west on M4, so the two busiest channels carry the
pin wires of line columns 0 and 1 beside the logic placed in them. 1,768
markers lie 2 to 5 um west of a macro edge and 56 within 2 um of it. VSS or
VDD is named in 855 markers (237 of them 2 to 5 um west of a macro edge), so
power shapes take part but are not the main cause. Cell density per 10 um
square is highest along the west edge (76 to 90% of the area, x 0 to 20 um),
where the markers are fewer.

ECO stage (threshold swaps only, flow estimates with extracted parasitics):

=====  ============  ===========  =============
Round  Setup (SS)    Hold (FF)    Swaps
=====  ============  ===========  =============
1      -31.8 ps      -10.0 ps     364 for setup
2      -21.8 ps      -10.0 ps     142 for setup
3      -21.8 ps      -10.0 ps     report only
=====  ============  ===========  =============

Sign-off run F2 (``signoff run signoff/wcb.toml -j 10 --record``, 2026-12-25
15:50 to 16:17) gave SIGNOFF FAIL: 19 checks passed; rtl, routing, ir, drc,
lvs and record failed; slack, clocks and electrical stayed open. ir and
record failed only because their pending rows no longer matched a miss:

==========  ================================================================
Check       F2
==========  ================================================================
ir          passes: 1.79% on VDD and 1.56% on VSS (F1: 6.93% and 7.19%)
slack       setup -7.9 ps at SS on 3 endpoints (F1: -23.9 ps on 40); hold
            passes at every corner and mode, +5.2 ps at FF (F1: -8.0 ps)
clocks      clock-pin slew at TT 344.8 ps on 1,027 pins; port skew 65.0 ps
            at SS on 2 registers
electrical  slew over 320 ps on 32 pins at SS, worst 354 ps
routing     5,542 rule violations and 796 shorts, no open
drc         11 rules, 192 markers
lvs         346 shorts
rtl         76 of 11,224 registers differ, 16 macro inputs undecided
record      runs/signoff.csv written, 22 figures
==========  ================================================================

Console summary of F2 (excerpt, check lines and verdict as printed; the
verdict line is wrapped here):

::

    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  placement    4 of 4 items passed, 32 s
    PASS  bench        14 of 14 items passed, 32 s
    PASS  structure    7 of 7 items passed, 36 s
    PASS  grid         7 of 7 items passed, 48 s
    PASS  crossings    7 of 7 items passed, 68 s
    PASS  coverage     3 of 3 items passed, 115 s
    PASS  equiv        6 of 6 items passed, 128 s
    PASS  macros       11 of 11 items passed, 140 s
    PASS  parasitics   3 of 3 items passed, 150 s
    OPEN  electrical   7 of 13 items passed, 152 s
    OPEN  slack        41 of 42 items passed, 154 s
    PASS  corners      11 of 11 items passed, 157 s
    FAIL  lvs          6 of 7 items passed, 189 s
    PASS  power        4 of 4 items passed, 419 s
    FAIL  ir           2 of 3 items passed, 567 s
    PASS  gatesim      20 of 20 items passed, 632 s
    FAIL  routing      4 of 38 items passed, 645 s
    FAIL  drc          3 of 14 items passed, 664 s
    PASS  mutants      2 of 2 items passed, 669 s
    FAIL  rtl          4 of 6 items passed, 718 s
    PASS  constrained  19 of 19 items passed, 1570 s
    OPEN  clocks       12 of 16 items passed, 1570 s
    PASS  exceptions   3 of 3 items passed, 1570 s
    PASS  sdc          23 of 23 items passed, 1570 s
    PASS  goals        3 of 3 items passed, 0 s
    FAIL  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL wcb (not signed off): 19 passed; failed: rtl, routing, ir,
      drc, lvs, record; open: slack, clocks, electrical; not applicable:
      lock, frozen, antenna, rebuilt, levels, faults

The worst clock pins of F2, u_slot_ctl.line_q[0][729] to [756] (344.8 ps at
TT), already read 342 to 353 ps at TT on the global-route database, with
parasitics from global routing, in a probe that also warned of missing
routes to many pins; with parasitics from placement the worst clock pin of
the same database read 97.4 ps and 244 pins read over 60 ps. So the largest
clock slews, and with them the electrical misses and the own check's skew of
181.0 ps at SS, come from how those nets were routed, not from the tree's
structure alone. The routed figure of the tree is not yet measured on a
converged route.

The rtl check is new in F2: F1 passed it on the netlist of R1. The RTL
declares u_slot_ctl.line_q as 56 entries of 38 bits, which the drain change
now reads through a loop over every slot; the synthesized netlist names
their flops line_q[0][n] and line_q[1][n] (R1's named them line_q[slot][bit]),
and 1,279 registers of the RTL find no partner. The bench, gatesim (20 of 20) and
equiv (6 of 6) pass on the same netlist. The cause is not yet found.

5 Trials after F2
=================

Two placements tried to keep logic out of the ten channels between
horizontally neighbouring macros (gaps of 10 to 14 um, over the rows both
macros span), in a scratch copy of ``flow/place.tcl`` that was not committed.
Both started from K1's scan database at 8 threads.

* Soft blockages over every channel: placement 52,441 instances, then the
  repair stage read WNS -367.2 ps and TNS -433,172 ps at SS (K1: +3.7 ps),
  since the logic that meets the macro pins was pushed out of reach. Judged
  at placement and stopped in the clock-tree stage.
* Blockages holding the channels to 40% of cells: the repair stage stopped
  with DPL-0033, because 1,670 end-cap cells of the rows inside the
  blockages failed the placed-in-rows check. Not judged.

So the channels need more room (wider gaps between the macro columns,
inside the frozen outline) or fewer wires through them, rather than an
empty channel.

6 What the next run needs
=========================

* Detailed routing that converges: the channels between the macro columns
  (10 and 14 um now) need room for the macros' pin wires, and the markers of
  the first router pass, sorted by region as above, judge each change.
* The buffer ECO's detailed route: a retry after DRT-1231 with the failing
  pins' nets unrouted, and the cause of its 2,000 first-pass markers.
* The rtl check's unmatched registers of u_slot_ctl.line_q.
