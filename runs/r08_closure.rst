========================================================
R08 Closure of F5's open items, 1.4:1 die, runs M1 to M4
========================================================

1 Starting point
================

Sign-off run F5 (commit ecb68ad, on run L1's routed database) left clocks and
electrical open and the own clock-tree check failing at SS (runs/r07). The
changes below were each tried on L1's databases first (trials T1 to T8,
section 9), then run from clean clones (runs R1, R2 and M1 to M4).

2 Outline
=========

The die of 125.98 x 174.69 um was 1.387:1. North and south margins are now 11
rows (2.970 um) and east and west stay 2.160 um, so the die is 125.982 x
176.310 um (22,212 um2, 1.3995:1) around the frozen core of 121.662 x 170.370
um. The M2 track pattern repeats every row, but M4 (0.048 um) and M6 (0.064
um) repeat in y only every 2.16 um, so the pins, the macros and the M6 and M8
straps keep their die positions of the 8-row margins: the macros now stand 27
rows above the core edge (30 before), and the M6 and M8 offsets moved from
0.513 and 4.0 um to 5.103 and 3.19 um. Trial T1 (floorplan and grid at
00:00) gave the same M6 and M8 strap positions as L1, less one M6 pair that
fell below the new core edge (y 2.53 and 2.91 um).

The floorplan check now also judges the die: ``die_aspect`` fails when the
height to width is more than 0.5% off 1.4. ``make check-floorplan-negative``
cuts the die back to 174.690 um, and the check must fail on it.

3 Power grid
============

``flow/pdn.tcl`` now leaves out each via stack over the line columns whose
M6-M7 or M7-M8 via would come within the M7 spacing of the other net's M7
strap, and the final stage only counts such vias and stops on any. Trial T1
left out 21 stacks (14 of VDD beside VSS straps, 7 of VSS beside VDD), the
same 21 stacks that L1's final stage had removed. The final stage, run on
L1's ECO database, which still has the stacks, stopped as it must::

    SUPPLY 42 stack vias within the M7 spacing of the other net
    Error: final.tcl, 58 supply stacks short the other net on M7

4 Data slew
===========

4.1 Why FF read more than SS
----------------------------

On L1's final database with its SPEF, the worst pin (u_ingress.gate_2432/A,
net8016, 84 loads of BUFx10 place8016) read as follows, each corner in a
session of its own:

==============================  ================  ================
Figure                          SS                FF
==============================  ================  ================
Driver input slew               189.5 ps          163.1 ps
Driver output slew              112.0 ps          27.2 ps
Load pin slew                   393.1 ps          411.1 ps
Pin capacitance of the net      46.2 to 62.1 fF   56.7 to 74.1 fF
Wire capacitance                26.7 fF           26.7 fF
==============================  ================  ================

The far loads' slew comes almost wholly from the net's resistance, and the
FF Liberty gives the same input pins 20% more capacitance than the SS one.
The wire's share therefore grows at FF, where the stronger driver takes off
less than it adds. Every pin over the limit hung on a net of many loads, so a
repair must cut the load count, not only the drive.

4.2 Estimates against routing
-----------------------------

The same pin read 160.2 ps on the placement estimates of L1's repair
database and 202.0 ps on the global route's estimates (trial T2), against
393.1 ps routed. No slew margin closes that gap.

4.3 Fanout limit (runs R1 and R2)
---------------------------------

``set_max_fanout 24`` in placement repair (run R1, commit 5ff6fb6, hazard
nets held out) inserted 1,646 buffers in 274 nets, as chains of BUFx2
(fanout7693, 7692, 7691 in a row), and the repaired slack fell from -1.8 ps
(L1) to -327.9 ps (TNS -241,984 ps) on a path into u_hazard.ready_q. R1 and
its twin R2 were stopped at 00:19 after the repair stage. A limit of 20 tried
at global route on L1's tree put 713 buffers in 432 nets, and the pick loop
fell to -289 ps.

4.4 Copies of wide drivers
--------------------------

``flow/fanout_copies.tcl`` now copies every buffer or inverter with more than
24 loads, after placement repair and again after the tree: its loads are
halved along the longer side until each group has 24 or fewer, the group
nearest the driver stays and each other group gets a copy of the driver at
its centre, fed from the same net, so that no path gains a stage. On L1's
repair database it copied 423 drivers (507 copies), and the repaired slack
went from -1.8 ps to +3.3 ps. The slew margin of the repairs rose to 20%
(placement, tree and global route; 10% in L1).

5 Clock-pin slew
================

The tree builder gives each slot's clock gate (45 flops) an H-tree of two
levels without leaf clustering::

    [INFO CTS-0098] Clock net "_40350_"
    [INFO CTS-0099]  Sinks 48
    [INFO CTS-0100]  Leaf buffers 0
    [INFO CTS-0101]  Average sink wire length 41.25 um

so a leaf buffer (BUFx12) drove 9 to 17 flops spread over up to 17.5 x 52.4
um. The worst leaf, clknet_2_0__leaf__40350_, read 31 ps at TT on placement
estimates and 95.2 ps routed.

Clock-pin slew is now read at global route in six sessions, SS, TT and FF in
both modes, on the global route's estimates written by the route stage. On
L1's tree (trial T2) the reading reproduced the routed figure: 96.4 ps at TT
in scan mode at u_slot_ctl.g_owner[6].line_r[4] (95.2 ps in F5), 101.1 ps
at SS.

A first split (commit 6daf065 to ea9dd93) cut every leaf whose flops spanned
more than 32 um, then 40 um, into groups, each group but the nearest with a
copy of the leaf buffer at its centre, fed from the buffer's own input net.
In run M5 it split 224 leaves with 424 copies, and the global route showed
the cost: up to 12 copies hung on one clock gate's root net, whose slew read
675 ps and whose flops arrived at 794.5 ps (trial T10)::

    leafcopy_272_net     fanout  3  load pin arr 794.5 slew  49.4 | driver leafcopy_272/Y
    clknet_0__40364_     fanout 12  load pin arr 694.6 slew 675.3 | driver clkbuf_0__40364_/Y
    _40364_              fanout  1  load pin arr 429.9 slew  27.6 | driver u_slot_ctl.gate_8027/GCLK

The tree stage then routed globally once, right after the tree was built,
and split only the leaves with a clock pin over 45 ps at SS on those
estimates, into groups of at most 30 um (commit fedb984, run M7). It still
split 154 leaves with 420 copies, and on M7's tree database the global route
showed the same fault: 14 loads on the root net of clock gate
u_slot_ctl.gate_8051, 479.7 ps of slew, and 653 flops after 600 ps, the
latest at 784.6 ps (trial T11)::

    leafcopy_85_net      fanout  2  load arr 784.6 slew 123.3 | drv leafcopy_85/Y
    clknet_0__40340_     fanout 14  load arr 661.9 slew 479.7 | drv clkbuf_0__40340_/Y
    _40340_              fanout  1  load arr 460.9 slew  37.1 | drv u_slot_ctl.gate_8051/GCLK

A copy fed from the leaf's input net lengthens a net that the tree builder
sized for two to four leaf buffers, so the split was taken out again (commit
bba5098), and the tree stage is L1's apart from the balance (section 6). The
clock-pin slew of the slot gates' leaves is therefore still open; the
readings at global route (section 10) give its figure before routing.

6 Clock skew
============

Run L1's estimates after the tree spread over 55.2 ps (407.9 to 463.1 ps) and
the routed tree over 86.1 ps (394.9 to 481.0 ps, the latest a register
file). The balance (``flow/clock_balance.tcl``) now takes its ceiling from the
flops alone, bypasses a delay cell above a register file that comes within
20 ps of it, pads with a buffer of the driver's own size placed beside the
driver (in M1's tree stage, smaller pads overshot the first round's latest
arrival of 529.7 ps by 24.6 ps in the seventh round and ended 18.8 ps over
it), works to a 40 ps window and runs up to 20 rounds, since each pad
speeds up the siblings it leaves. On M1's tree this gave 490.0 to 526.7 ps
(trial T6) against 488.9 to 548.5 ps in M1's own tree stage.

The balance runs a second time at global route, on the global route's
estimates, each round's pads routed incrementally before the next timing,
with the flops' 99.5th percentile as its ceiling.
On L1's tree database (trial T8) it took the spread from 420.6 to 504.4 ps
(83.8 ps, against 86.1 ps routed in F5) to 464.5 to 502.5 ps in five rounds.
A pad for a single load is legalized at once by the detailed placer, which
crashed in trial T7 (Signal 8 in dpl::Opendp::pointOffMacro) until the stage
ran ``detailed_placement`` first. In runs M5 and M7 the leaf copies of
section 5 put flops at up to 794.5 ps on the global route, and the balance
padded the tree after them (M7, round 4: 569.3 to 801.7 ps), so both were
stopped there. M7's first start had stopped earlier, on GRT-0116 in the
balance's first incremental route, after which the balance's routes were let
allow congestion (commit e383510).

Without the leaf copies (run M9, commit bba5098) the balance on the global
route still failed. It started from 499.1 to 588.8 ps, and its own pads
drew a branch out to 778.5 ps in the third round::

    BALANCE round 1 (global_routing): arrivals 499.1 to 588.8 ps, 0 delay cells bypassed, 66 buffers
    BALANCE round 2 (global_routing): arrivals 489.3 to 618.8 ps, 0 delay cells bypassed, 44 buffers
    BALANCE round 3 (global_routing): arrivals 505.9 to 778.5 ps, 0 delay cells bypassed, 21 buffers
    BALANCE round 6 (global_routing): arrivals 525.3 to 778.5 ps, 0 delay cells bypassed, 0 buffers

The stage then found 928 hold endpoints, the worst -184.1 ps at
u_slot_ctl.g_owner[8].line_r[32], and read clock-pin slew of 179.5 ps at TT
on 320 pins (L1's tree: 96.4 ps on 9 pins). The cause of the late branch
(a pad routed through congested tiles, since the pads' routes were let
allow congestion, is the likely one) was not isolated. The balance on the
global route was taken out (commit 5067880) and M9 was resumed from its tree
stage, whose database had not changed, so the tree stage's balance on
placement estimates is the only one.

7 Repeatability
===============

Runs M1 and M2 started at 00:22 from two clones of commit 6daf065, at 8
threads. Synthesis, floorplan, grid and scan wrote databases whose DEF was
equal (compared with the date line removed). Global placement parted at its
280th iteration, right after the routability snapshot::

    M1:   280 |   0.3052 |  2.671051e+05 |   -0.02% |  8.94e-07 |
    M2:   280 |   0.3052 |  2.671053e+05 |   -0.02% |  8.94e-07 |

and ended with 50,820 and 50,816 instances; after placement repair M1 read
-12.0 ps and M2 -43.4 ps (pick loop +127.2 and +74.5 ps). M2 was stopped
there. Two placements of M1's scan database at one thread (trials T4 and
T5) wrote the same DEF as each other and as M1, so placement was taken on
one thread (commit a3b7eae) and runs M3 and M4 started at 01:16.

M3 and M4 parted in placement again (50,793 and 50,795 instances, repair
-45.7 and -22.9 ps). Their floorplan and grid databases were equal byte for
byte, but their scan databases, equal as DEF, were not (md5 7a07e50b and
a50c58d1; M1 and M2: 223042f0 and 039db1cf). ``flow/scan_swap.tcl`` sorted
the tie cells it frees by their object handles, whose text holds an address,
so they were freed in an order that changed from start to start; the ids of
later objects changed with it, and the placer's order with them. The tie
cells now go in name order, and two scan stages on M3's grid database wrote
equal databases (trial T9). M3 and M4 were stopped at 01:24 in the tree
stage. Placement stays on one thread, where it took about 4 minutes (M3).

Runs M5 and M6 started at 01:25 from two clones of commit ea9dd93, M5 to
sign-off and M6 to global route, at 8 threads. Every stage database through
the tree was equal byte for byte (7_cts.odb md5 6a885a15), as were those of
M7 and M8 (fedb984, b99c1775). Runs M9 and M10 (commit bba5098, 03:09 from
empty build folders, 8 threads) wrote equal databases through global route
(8_groute.odb md5 7e361069, 7_cts.odb 4d5edacf) and equal run records,
including the six clock-pin slew readings.

8 Pick loop
===========

The pick loop's slack (ready flops to ready flops, specification 4.3) is now
written to the run record at placement repair, after the tree, at global
route and on the final stage's extracted parasitics, at SS. The early close
change needs 40 ps of it.

9 Trials and runs
=================

Trials ran on copies of L1's or M1's databases, outside the flow's folders.

=====  ==================  ===============================================
Name   Time (2026-12-26)   What and outcome
=====  ==================  ===============================================
T1     00:00               floorplan and grid on the new outline; 21 stacks
                           left out, straps at L1's die positions
T2     00:05 to 00:19      new route stage to global route on L1's tree;
                           clock slew 96.4 ps TT, net8016 202.0 ps, setup
                           +0.6 ps with a 25% slew margin
T3     00:32               fanout copies on L1's repair database; 507
                           copies, -1.8 to +3.3 ps
T4     00:37 to 00:40      global placement of M1's scan database, one
T5                         thread, twice; equal DEF, equal to M1's
T6     00:54 to 01:00      balance on M1's tree with pads beside the
                           driver, 20 rounds; 490.0 to 526.7 ps
T7     01:01 to 01:11      balance at global route on L1's tree; stopped
                           on EST-0104, then Signal 8 in the placer
T8     01:11 to 01:16      the same after ``detailed_placement``; 420.6 to
                           504.4 ps became 464.5 to 502.5 ps
T9     01:24               scan stage twice on M3's grid database; equal
R1     00:05 to 00:19      commit 7cd6591, fanout limit 24; repair -327.9 ps,
                           stopped
R2     00:10 to 00:19      twin of R1, stopped
M1     00:22 to 00:58      commit 6daf065; stopped in the tree stage on a
                           name clash of the second round of copies
M2     00:22 to 00:58      twin of M1 to global route; parted in placement,
                           stopped
M3     01:16 to 01:24      commit a3b7eae; parted from M4 in placement,
                           stopped in the tree stage
M4     01:16 to 01:24      twin of M3 to global route, stopped
M5     01:25 to 02:06      commit ea9dd93; equal to M6 through the tree;
                           global route balance padded towards 794.5 ps,
                           stopped
M6     01:25 to 02:06      twin of M5 to global route, stopped
T10    02:07 to 02:12      chain of M5's latest flop on the global route:
                           root net of 12 loads, 675.3 ps of slew
M7     02:12 to 03:06      commit fedb984; stopped on GRT-0116 at 02:43,
                           resumed at e383510 from its tree stage at 03:00,
                           balance padded towards 801.7 ps, stopped
M8     02:12 to 03:06      twin of M7 to global route; equal through the
                           tree; stopped with M7
T11    03:06 to 03:09      chain of M7's latest flop: root net of 14
                           loads, 479.7 ps of slew
M9     03:09 to 03:59      commit bba5098 from an empty folder; equal to
                           M10 through global route; balance at global
                           route drew a branch to 778.5 ps, stopped before
                           detailed route; resumed at 5067880 from its
                           tree stage at 03:59 (section 10)
M10    03:09 to 03:54      twin of M9 to global route; resumed with it at
                           5067880 to global route, equal again
=====  ==================  ===============================================

10 Run M9
=========

M9 was resumed at 03:59 at commit 5067880, from its tree stage; every stage
before the route stage kept its checksum, so the result is the one that an
empty build folder at 5067880 gives (M10, resumed the same way, wrote the
same global-route database, md5 da07ad12). Global route: no overflow,
648,514 um of wire, setup +25.1 ps and hold +15.0 ps on the flow's
estimates, pick loop +98.0 ps at SS.

Clock-pin slew on the global route's estimates is far over the limit in
every corner and mode::

    SS func: 12512 clock pins, worst 176.7 ps at u_slot_ctl.g_owner[6].line_r[9]$_DFF_P_/CLK, 538 over 60 ps
    TT func: 12512 clock pins, worst 173.1 ps at u_slot_ctl.g_owner[6].line_r[9]$_DFF_P_/CLK, 395 over 60 ps
    FF func: 12512 clock pins, worst 173.8 ps at u_slot_ctl.g_owner[6].line_r[9]$_DFF_P_/CLK, 357 over 60 ps

(scan mode reads the same). The pins over 60 ps at SS hang on 104 leaf nets,
101 of them driven by the tree builder's leaf buffers and 3 by balance pads.
The worst leaf drives 14 flops over 38.8 x 35.6 um, where L1's worst spread
over 17.5 x 52.4 um, and L1's tree read 96.4 ps at TT on 9 pins with the
same reading (trial T2). The placement density of 0.55 (0.60 in L1), which
spreads each slot's flops wider, is the likely cause; it was not isolated.

The detailed route started at 04:09 at 8 threads. Its first three passes
left 22,400, 4,380 and 3,755 markers (L1: 24,799, 3,682 and 2,359), the
first two taking 27 and 33 minutes, and its fourth pass was still running at
06:24 with 24.6 GB in use, when this record was last written. M9 has no
sign-off verdict in this record; the items above that wait for it (routed
data slew, skew, clock-pin slew after routing) stay open.
