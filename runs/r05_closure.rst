===========================================
R05 Closure changes and the clean rebuild
===========================================

1 Causes
========

Sign-off run F1 on the routed database of run R1 left five checks open. The
reports gave a cause for each:

=====================  ==========================================================
Miss in F1             Cause read from the reports
=====================  ==========================================================
Setup -23.9 ps (SS)    u_drain.p1_slot_q to u_drain.p2_line_q: the one-hot grant
                       was encoded to a slot number and decoded again by a
                       56-way binary mux in wcb_slot_ctl
Hold -8.0 ps (FF)      macro data pins; the flow repaired hold with a 2 ps
                       margin on estimated parasitics
Removal -120 ps        reset synchronizer stages in scan mode, where the tester
(scan)                 drives the reset and the stages feed nothing
Skew 127.6 ps (SS)     core_clk arrivals from 333 to 461 ps; 51 flops behind one
                       gate at 333 ps and the bare registers at 457 to 461 ps
Clock slew 116 ps      leaves of 16 flops spread over 40 to 57 um
(TT)
IR drop 7.2%           one M5 strap of each net crossed a tag bank; its three M5
                       to M6 vias carried the whole 12 mA of the bank
=====================  ==========================================================

2 Changes
=========

The changes below were made together, each for one cause above.

* RTL (reason in the specification, section 9.2): the drain selects the line
  address for P2 with the one-hot grant by an AND-OR tree. Synthesis gives
  48,124 cells, from 49,255. The bench passed at once (14 of 14 items).
* Power grid: M5 straps at 1.08 um over every macro, and M6 and M7 straps over
  the tag banks. The flow's own drop analysis on the repaired placement, with
  8.5 mW a macro, read 7.50% with the old grid and 1.03% with the new one.
* Clock tree: leaves of at most 12 flops and 20 um, macros in pairs, and a
  padding pass (``flow/clock_balance.tcl``) that puts a buffer in front of each
  group of loads whose whole fan-out is more than 56 ps early. On the tree
  database of run R1 it took the arrivals from 358-475 ps to 414-475 ps with
  16 buffers.
* Repair keeps 25 ps of setup margin and 15 ps of hold margin, and the
  electrical repair 10% of slew and capacitance margin.
* The scan SDC drops the removal check at the synchronizer stages, with the
  own reset-bypass proof behind it (doc/signoff.rst, section 7).
* A scripted ECO stage swaps cells between LVT and SLVT on the routed
  database, which needs no routing (section 4).
* The outline is fixed in ``flow/floorplan.tcl`` rather than computed from
  the netlist.

3 Run X1, stopped
=================

Run X1 took the changes through placement and the clock tree in
build/exp (2026-12-25 05:32 to 06:25). Its floorplan was still sized from the
netlist, whose smaller area gave a core of 120.91 x 169.29 um instead of the
frozen outline. Repaired placement read -323 ps at SS, and the setup repair
after the tree, with all 4,093 failing endpoints in its TNS phase, made no
progress in 33 minutes, so the run was stopped. The same repair with the TNS
phase off took the placement from -323 to -68 ps in 2.5 minutes. The outline
was then fixed.

4 ECO trial on the routed database of run R1
============================================

The first ECO stage rebuffered, legalized and rerouted the changed nets. Its
repair made 1,198 changes and the detailed route of the 2,412 touched nets
stood at 902,374 markers after 30% of the first pass, so it was stopped. The
stage was rewritten to swap threshold flavours only:

====================  ===========  ==========
Round on R1           Setup (SS)   Hold (FF)
====================  ===========  ==========
before                -23.9 ps     -8.0 ps
after 227 swaps       +3.4 ps      -8.0 ps
====================  ===========  ==========

Hold did not move, because its paths hold no SLVT cell.

A pick of clock drivers was tried as well: the four leaf buffers whose flops
saw more than 70 ps of clock slew at SS went to SLVT, and the worst slew moved
only from 119.3 to 116.6 ps, since the wire sets the edge there. The stage
keeps no such swap.

5 Run K1, clean rebuild
=======================

Run K1 is ``make signoff`` in a fresh clone at commit 4279a22 with an empty
build folder, eight threads. Later commits changed no input of its stages up
to routing. The stages read:

=============  ================  ===========================================
Stage          Time (UTC)        Result
=============  ================  ===========================================
synthesis      06:15             48,124 cells, 12,499 flops, 193 clock gates
placement      06:24             51,797 instances, 16 chains
repair         06:26             52.0% utilization, WNS +3.7 ps (ideal clocks)
clock tree     06:39             65,507 instances, setup +26.0 ps, hold
                                 +14.1 ps; padding 7 buffers, arrivals
                                 378-470 to 415-469 ps
global route   07:36             no overflow, 677,496 um; setup +6.7 ps,
                                 hold +15.0 ps (flow estimates)
=============  ================  ===========================================

The own clock-tree check on the tree database, with parasitics from
placement, read 70.9 ps of skew at SS (insertion 419 to 490 ps). An early
sign-off on the global-route database passed sdc, constrained and
exceptions, with the scan removal exception in place. Setup repair after the
tree started at -94 ps with 269 endpoints and ended at +28 ps. Hold repair
inserted 6,767 buffers for the 15 ps margin, against 3,672 at 2 ps in run C4,
and global routing needed 15% more wire than run R1 (677,496 against
585,852 um).

Detailed routing converged more slowly than in run R1:

=========  ==========
Iteration  Markers
=========  ==========
0          37,246
1           8,594
2           6,254
3           1,432
4           1,087
5             900 at 70% (10:52)
=========  ==========

The session ended with the run in its sixth pass (iteration 5), about 3 h 15 min after
detailed routing began, so K1 reached no sign-off verdict. The extra hold
buffers and wire are the likely cause of the slower convergence.
