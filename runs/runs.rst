==========
Run table
==========

Each row is one flow run on the full design (56 slots), with the stage it
reached and its figures at that stage. Setup and hold are worst slacks at the
slow and fast corners with 5% derates. Pick is the slack of the pick loop at
SS (specification 4.3), and Clk slew the worst clock-pin slew at TT over
both modes, each in ps; runs before R1 did not record them. The slack
columns, marked est., are estimates: every path through a register file is
timed on the register files' typical-only Liberty with a 10% derate
(specification 12.3). A record of each run that decided something stands
beside this table.

===  ================  ==========  ============  ========  ============  =========  =========  ========  ====  ==============  =========================================
Run  Date (UTC)        Stage       Setup est.    TNS est.  Hold est.     Pick est.  Clk slew   Overflow  DRC   Cell area um2   Record and outcome
===  ================  ==========  ============  ========  ============  =========  =========  ========  ====  ==============  =========================================
S1   2026-12-24 23:47  synthesis   n/a           n/a       n/a           n/a        n/a        n/a       n/a   8,653 (64 sl.)  r01: 62,583 cells at 64 slots, over plan
S2   2026-12-25 00:12  synthesis   n/a           n/a       n/a           n/a        n/a        n/a       n/a   6,894           r01: 56 slots, 49,306 cells, chosen
P1   2026-12-25 01:30  repair      -32.2         -784.6    n/a           n/a        n/a        n/a       n/a   7,014 (synth)   r02: placement kept
C1   2026-12-25 01:49  clock tree  +0.07         0         -156.1        n/a        n/a        n/a       n/a   n/a             r03: macro leaves 250 ps late, DPL-0036
C2   2026-12-25 02:01  clock tree  n/a           n/a       -53.4         n/a        n/a        n/a       n/a   n/a             r03: buffer per macro, RSZ-0060
C3   2026-12-25 02:12  clock tree  +0.82         0         -27.9         n/a        n/a        n/a       n/a   n/a             r03: macro branch, RSZ-0060
C4   2026-12-25 02:18  clock tree  -0.3          n/a       -0.9          n/a        n/a        n/a       n/a   n/a             r03: HB cells for hold, kept
R1   2026-12-25 02:38  global rt.  +0.08 (flow)  0         +2.0 (flow)   n/a        n/a        0         n/a   9,176           r04: no overflow on any layer
R1   2026-12-25 04:25  det. route  -23.9 (flow)  n/a       n/a           n/a        n/a        0         0     9,176           r04: converged in 1 h 43 min
F1   2026-12-25 04:30  sign-off    -23.9         -191      -8.0 (FF)     n/a        n/a        0         0     9,176           r04: 15 checks pass, 5 open
X1   2026-12-25 06:25  clock tree  -344.6        n/a       n/a           n/a        n/a        n/a       n/a   6,897           r05: outline from netlist, repair stalled
E1   2026-12-25 07:12  ECO on R1   +3.4          n/a       -8.0 (FF)     n/a        n/a        n/a       n/a   9,176           r05: 227 threshold swaps
K1   2026-12-25 06:26  repair      +3.7          0         n/a           n/a        n/a        n/a       n/a   6,897 (synth)   r05: clean make signoff, kept
K1   2026-12-25 06:39  clock tree  +26.0         n/a       +14.1         n/a        n/a        n/a       n/a   n/a             r05: skew 70.9 ps (estimate)
K1   2026-12-25 07:36  global rt.  +6.7 (flow)   n/a       +15.0 (flow)  n/a        n/a        0         n/a   n/a             r05: 677,496 um, no overflow
K1   2026-12-25 10:52  det. route  n/a           n/a       n/a           n/a        n/a        0         900   n/a             r05: sixth pass, no verdict this session
K2   2026-12-25 12:01  clock tree  +18.0         n/a       -12.4         n/a        n/a        n/a       n/a   n/a             r06: same commit as K1, other placement
K1   2026-12-25 14:36  det. route  n/a           n/a       n/a           n/a        n/a        0         588   n/a             r06: resumed, stopped in pass 10
K1   2026-12-25 15:43  det. route  n/a           n/a       n/a           n/a        n/a        0         6254  n/a             r06: resumed, three passes
K1   2026-12-25 15:48  ECO         -21.8 (flow)  n/a       -10.0 (flow)  n/a        n/a        n/a       n/a   n/a             r06: 506 threshold swaps
F2   2026-12-25 16:17  sign-off    -7.9          -12.8     +5.2 (FF)     n/a        n/a        0         5542  9,699           r06: 19 pass; rtl, routing, drc, lvs fail
L1   2026-12-25 18:38  repair      -1.8          -1.8      n/a           n/a        n/a        n/a       n/a   6,905 (synth)   r07: 16 um line channels, per-slot regs
L2   2026-12-25 18:38  repair      +28.8         0         n/a           n/a        n/a        n/a       n/a   6,905 (synth)   r07: same, placement density 0.55
L1   2026-12-25 18:48  clock tree  +21.5         n/a       -0.8          n/a        n/a        n/a       n/a   n/a             r07: 64,893 instances
L2   2026-12-25 18:49  clock tree  +17.4         n/a       +13.7         n/a        n/a        n/a       n/a   n/a             r07: 63,895 instances
L1   2026-12-25 18:54  global rt.  +25.1 (flow)  0         +13.6 (flow)  n/a        n/a        0         n/a   n/a             r07: 620,115 um, M2/M3 derated more
L2   2026-12-25 18:53  global rt.  +25.8 (flow)  0         +15.0 (flow)  n/a        n/a        0         n/a   n/a             r07: 611,751 um, stopped here
L1   2026-12-25 20:40  det. route  n/a           n/a       n/a           n/a        n/a        0         0     n/a             r07: clean after six passes, 1 h 41 min
F3   2026-12-25 21:11  sign-off    +22.1         0         +8.4 (FF)     n/a        95.2       0         0     9,633           r07: 21 pass; one supply short, slews open
F4   2026-12-25 21:51  sign-off    +22.1         0         +8.4 (FF)     n/a        95.2       0         0     9,633           r07: 24 pass; clock and data slew open
E1   2026-12-25 22:22  ECO route   n/a           n/a       n/a           n/a        n/a        n/a       1279  n/a             r07: buffer round on L1, stopped in pass 3
F5   2026-12-25 23:04  sign-off    +22.1         0         +8.4 (FF)     n/a        95.2       0         0     9,633           r07: SIGNOFF OPEN, 25 pass; slews open
R1   2026-12-26 00:18  repair      -327.9        -241,984  n/a           -10.9      n/a        n/a       n/a   n/a             r08: fanout limit 24, BUFx2 chains, stopped
R2   2026-12-26 00:19  placement   n/a           n/a       n/a           n/a        n/a        n/a       n/a   n/a             r08: twin of R1, stopped
M1   2026-12-26 00:35  repair      -12.0         -59.2     n/a           +127.2     n/a        n/a       n/a   6,905 (synth)   r08: fanout copies; 8-thread placement
M2   2026-12-26 00:35  repair      -43.4         -476.0    n/a           +74.5      n/a        n/a       n/a   6,905 (synth)   r08: twin of M1, parted in placement
M1   2026-12-26 00:58  clock tree  n/a           n/a       n/a           n/a        n/a        n/a       n/a   n/a             r08: name clash of driver copies, stopped
M3   2026-12-26 01:24  repair      -45.7         -603.4    n/a           +74.5      n/a        n/a       n/a   6,905 (synth)   r08: one-thread placement, parted from M4
M4   2026-12-26 01:24  repair      -22.9         -363.0    n/a           +138.0     n/a        n/a       n/a   6,905 (synth)   r08: twin of M3; scan database differed
M5   2026-12-26 01:32  repair      -26.2         -179.6    n/a           +106.6     n/a        n/a       n/a   6,905 (synth)   r08: commit ea9dd93, equal to M6
M5   2026-12-26 01:48  clock tree  +25.1         n/a       +10.8         +132.6     n/a        n/a       n/a   n/a             r08: leaves over 40 um split (424 copies)
M6   2026-12-26 01:48  clock tree  +25.1         n/a       +10.8         +132.6     n/a        n/a       n/a   n/a             r08: twin of M5, equal; both stopped
M7   2026-12-26 02:40  clock tree  +24.9         n/a       +11.4         +134.3     n/a        n/a       n/a   n/a             r08: slow leaves split (420 copies)
M8   2026-12-26 02:41  clock tree  +24.9         n/a       +11.4         +134.3     n/a        n/a       n/a   n/a             r08: twin of M7, equal; both stopped
M9   2026-12-26 03:15  repair      -26.2         -179.6    n/a           +106.6     n/a        n/a       n/a   6,905 (synth)   r08: commit bba5098, empty folder
M9   2026-12-26 03:29  clock tree  +16.3         n/a       +11.0         +135.6     n/a        n/a       n/a   n/a             r08: no leaf split, new balance
M9   2026-12-26 03:53  global rt.  +6.6 (flow)   n/a       +4.2 (flow)   +89.6      179.5      n/a       n/a   n/a             r08: balance on global route failed
M10  2026-12-26 03:53  global rt.  +6.6 (flow)   n/a       +4.2 (flow)   +89.6      179.5      n/a       n/a   n/a             r08: twin of M9, equal databases
M9   2026-12-26 04:06  global rt.  +25.1 (flow)  n/a       +15.0 (flow)  +98.0      173.1      0         n/a   n/a             r08: resumed at 5067880, 648,514 um
M10  2026-12-26 04:06  global rt.  +25.1 (flow)  n/a       +15.0 (flow)  +98.0      173.1      0         n/a   n/a             r08: twin of M9, resumed, equal
M9   2026-12-26 06:12  det. route  n/a           n/a       n/a           n/a        n/a        0         3755  n/a             r08: third pass; running at 06:24
M9   2026-12-26 06:30  det. route  n/a           n/a       n/a           n/a        n/a        0         n/a   n/a             r12: died in its fourth pass with the session
N1   2026-12-26 07:17  clock tree  +7.5          n/a       +9.8          +135.4     n/a        n/a       n/a   n/a             r12: M9's repair, 1,096 leaf group buffers
N1   2026-12-26 07:50  global rt.  n/a           n/a       -80.0 (flow)  n/a        195.9      0         n/a   n/a             r12: DPL-0036, then GRT-0116; one gate 175 ps late
Q1   2026-12-26 08:48  repair      -26.2         -179.6    n/a           +106.6     n/a        n/a       n/a   6,905 (synth)   r12: commit 7ab6512, empty folder, as M9
Q1   2026-12-26 09:08  clock tree  +10.0         n/a       +9.4          +133.6     n/a        n/a       n/a   n/a             r12: 219 leaves, 684 group buffers
Q1   2026-12-26 09:26  global rt.  -0.06 (flow)  n/a       -70.7 (flow)  n/a        n/a        0         n/a   n/a             r12: second route did not converge, stopped
N1d  2026-12-26 10:13  clock tree  +10.0         n/a       +9.4          +133.6     n/a        n/a       n/a   n/a             r12: Q1's tree without non-default rules
N1d  2026-12-26 10:25  global rt.  +25.1 (flow)  n/a       +15.0 (flow)  +92.5      63.6       0         n/a   n/a             r12: 651,515 um; 1 clock pin over 60 ps
Q2   2026-12-26 10:36  repair      -26.2         -179.6    n/a           +106.6     n/a        n/a       n/a   6,905 (synth)   r12: commit a3e3cb0, empty folder, as M9
Q2   2026-12-26 10:57  clock tree  +19.2         n/a       +10.9         +122.7     n/a        n/a       n/a   n/a             r12: 951 BUFx12 groups, no non-default rules
Q2   2026-12-26 11:17  global rt.  n/a           n/a       n/a           n/a        n/a        504       n/a   n/a             r12: overflow after 50 iterations, stopped
N1d  2026-12-26 11:48  det. route  n/a           n/a       n/a           n/a        n/a        0         0     n/a             r12: 31 min, 11.0 GB, 535,607 um
N1d  2026-12-26 11:58  final       +14.0         n/a       +4.3          +84.9      n/a        0         0     n/a             r12: no threshold swap needed
F6   2026-12-26 12:45  sign-off    +14.0         0         +4.3 (FF)     +84.9      74.4       0         0     9,891           r12: on N1d; FAIL (stale row), clocks open
Q3   2026-12-26 12:29  global rt.  +25.1 (flow)  n/a       +15.0 (flow)  +92.5      63.6       0         n/a   n/a             r12: commit 8e17c39, empty folder, as N1d
Q3   2026-12-26 13:46  sign-off    +14.0         0         +4.3 (FF)     +84.9      74.4       0         0     9,891           r12: SIGNOFF OPEN, 26 pass; skew 121.0 ps
T1   2026-12-26 14:49  clock tree  -2.1          n/a       +9.1          +133.7     n/a        n/a       n/a   n/a             r14: Q3's repair, tree held in repair, BUFx8 groups
T1   2026-12-26 15:09  global rt.  -20.5 (flow)  n/a       +15.0 (flow)  +97.4      72.4       0         n/a   n/a             r14: second balance, 411 pads; route stopped
T2   2026-12-26 15:06  clock tree  -2.4          n/a       -9.1          +135.5     n/a        n/a       n/a   n/a             r14: second balance in the tree stage; stopped
T3   2026-12-26 15:34  clock tree  -2.1          n/a       +11.0         +127.7     n/a        n/a       n/a   n/a             r14: T1 with 30 um groups cut at gaps
T3   2026-12-26 15:54  global rt.  -26.6 (flow)  n/a       +15.0 (flow)  +102.5     52.4       0         n/a   n/a             r14: 537.2 to 574.4 ps at SS; gate enables miss
T5   2026-12-26 16:18  clock tree  +23.5         n/a       +10.0         +135.6     n/a        n/a       n/a   n/a             r14: groups on the parent net; stopped at 617.3 ps
T8   2026-12-26 16:41  clock tree  -2.1          n/a       +11.0         +127.7     n/a        n/a       n/a   n/a             r14: gate pads in the tree stage (1 of 11)
T9   2026-12-26 16:52  global rt.  -40.1 (flow)  n/a       +15.0 (flow)  +83.4      52.4       0         n/a   n/a             r14: T3's tree, no second balance
T9   2026-12-26 17:48  final       -40.0         n/a       -1.4          +87.2      n/a        0         0     n/a             r14: skew 97.1 ps at SS (estimate of this record)
Q4   2026-12-26 16:44  repair      -26.2         -179.6    n/a           +106.6     n/a        n/a       n/a   6,905 (synth)   r14: commit 1c3a053, empty folder, as Q3
Q4   2026-12-26 16:55  clock tree  +5.1          n/a       +9.3          +127.7     n/a        n/a       n/a   n/a             r14: 746 BUFx8 groups of 30 um cut at gaps
Q4   2026-12-26 17:03  global rt.  -0.7 (flow)   n/a       +15.0 (flow)  +113.7     51.7       0         n/a   n/a             r14: no flop over 50.3 ps at TT
Q4   2026-12-26 17:52  final       -3.1          n/a       -3.9          +93.2      n/a        0         0     n/a             r14: no threshold swap found; skew 113.6 ps at SS
Q4   2026-12-26 18:20  sign-off    +14.0         0         -3.9 (FF)     +93.2      50.6       0         0     9,918           r14: FAIL on one hold endpoint; clocks pass; not kept
B1   2026-12-26 16:30  sign-off    +14.2         0         +4.4 (FF)     +85.1      74.4       0         0     n/a             r13: eco1 on Q3; FAIL on clocks (Q3's tree) and record
B3   2026-12-26 18:43  sign-off    +14.1         0         +4.4 (FF)     +85.1      74.4       0         0     n/a             r13: eco2 on eco1; FAIL on clocks (Q3's tree) and record
G1   2026-12-26 19:22  sign-off    +14.2         0         +4.4 (FF)     +85.1      74.4       0         0     9,907           r13: eco1, recorded; OPEN, 27 pass, clocks open
G2   2026-12-26 19:24  sign-off    +14.1         0         +4.4 (FF)     +85.1      74.4       0         0     9,910           r13: eco2, recorded; OPEN, 27 pass, clocks open
T11  2026-12-26 19:45  ECO         n/a           n/a       n/a           n/a        n/a        n/a       n/a   n/a             r15: buffer round alone on Q4's route; DRT-1231 retry; stopped
Q5   2026-12-26 19:42  clock tree  n/a           n/a       n/a           n/a        n/a        n/a       n/a   n/a             r15: commit 1968bd5, clean; stopped in the tree stage for Q6
T12  2026-12-26 19:57  skew ECO    n/a           n/a       n/a           n/a        n/a        n/a       n/a   n/a             r15: on Q4's route; 113.6 to 69.5 ps at SS, 227 swaps
T12  2026-12-26 20:19  final       -2.3          n/a       +4.0          +93.2      n/a        0         0     n/a             r15: 2 hold cells routed clean (second attempt)
Q6   2026-12-26 20:04  repair      -26.2         -179.6    n/a           +106.6     n/a        n/a       n/a   6,905 (synth)   r15: commit 3d17f76, empty folder; bytes equal to Q4's
Q6   2026-12-26 20:16  clock tree  +5.1          n/a       +9.3          +127.7     n/a        n/a       n/a   n/a             r15: insertion 483.6 to 535.0 ps (estimate)
Q6   2026-12-26 20:22  global rt.  -0.7 (flow)   n/a       +15.0 (flow)  +113.7     51.7       0         n/a   n/a             r15: clock-pin slew read at SS, TT and FF
Q6   2026-12-26 21:03  skew ECO    n/a           n/a       n/a           n/a        n/a        n/a       n/a   n/a             r15: 113.6 to 69.5 ps at SS, 227 swaps
Q6   2026-12-26 21:26  final       -2.3 (flow)   n/a       +4.0          +93.2      n/a        0         0     n/a             r15: 2 hold cells; bytes equal to T12's
Q6   2026-12-26 22:02  sign-off    +13.9         0         +4.0 (FF)     +93.2      50.6       0         0     9,918           r15: SIGNOFF PASS wcb, 27 pass; own checks pass
W1   2026-12-26 22:37  release     +13.9         0         +4.0 (FF)     +93.2      50.6       0         0     9,918           r15: --release from the checkout; PASS, 29 pass
V1   2026-12-26 22:51  eco1 final  -2.5 (flow)   n/a       +4.4          +92.9      n/a        0         0     n/a             r15: 124 cells added, 0 moved; second search
V2   2026-12-26 23:07  eco2 ECO    -2.5 (flow)   n/a       -0.1          n/a        n/a        0         0     n/a             r15: new flop's hold missed; stopped
G3   2026-12-26 23:44  sign-off    +13.2         0         +4.4 (FF)     +92.9      50.5       0         0     9,933           r15: SIGNOFF PASS wcb_eco1, 28 pass
V3   2026-12-26 23:38  eco2 final  -2.5 (flow)   n/a       +4.1          +92.9      n/a        0         0     n/a             r15: 29 cells and 1 hold cell, 0 moved
W2   2026-12-27 00:16  release     +13.2         0         +4.4 (FF)     +92.9      50.5       0         0     9,933           r15: wcb_eco1 --release; PASS, 30 pass
G4   2026-12-27 00:16  sign-off    +13.4         0         +4.1 (FF)     +92.9      50.5       0         0     9,937           r15: SIGNOFF PASS wcb_eco2, 28 pass
W3   2026-12-27 00:49  release     +13.4         0         +4.1 (FF)     +92.9      50.5       0         0     9,937           r15: wcb_eco2 --release; PASS, 30 pass
Q7   2026-12-27 01:54  global rt.  -0.7 (flow)   n/a       +15.0 (flow)  +113.7     51.7       0         n/a   n/a             r16: commit a009a1c, clean; bytes equal to Q6's; stopped in route
Q8   2026-12-27 02:17  repair      -26.2         -179.6    n/a           +106.6     n/a        n/a       n/a   6,905 (synth)   r16: commit 28f28f0, empty folder; grid stacks fixed
Q8   2026-12-27 02:28  clock tree  +5.1          n/a       +9.3          +127.7     n/a        n/a       n/a   n/a             r16: every instance placed as in Q6
Q8   2026-12-27 02:35  global rt.  -0.7 (flow)   n/a       +15.0 (flow)  +113.7     51.7       0         n/a   n/a             r16: parasitics equal to Q6's
Q8   2026-12-27 03:43  final       -2.3 (flow)   n/a       +4.0          +93.2      n/a        0         0     n/a             r16: netlist and SPEF equal to Q6's; 2 hold cells
Q8   2026-12-27 04:13  sign-off    +13.9         0         +4.0 (FF)     +93.2      50.6       0         0     9,918           r16: SIGNOFF PASS wcb, 27 pass; own checks pass
W4   2026-12-27 04:57  release     +13.9         0         +4.0 (FF)     +93.2      50.6       0         0     9,918           r16: wcb --release on Q8; PASS, 29 pass
V4   2026-12-27 04:43  eco1 final  -2.5 (flow)   n/a       +4.4          +92.9      n/a        0         0     n/a             r16: on Q8's base; equal to V1; then make stopped
W5   2026-12-27 05:18  release     +13.2         0         +4.4 (FF)     +92.9      50.5       0         0     9,933           r16: wcb_eco1 --release on Q8; PASS, 30 pass
V5   2026-12-27 05:28  eco2 final  -2.5 (flow)   n/a       +4.1          +92.9      n/a        0         0     n/a             r16: c554373, make signoff-revisions; equal to V3
G6   2026-12-27 06:04  sign-off    +13.4         0         +4.1 (FF)     +92.9      50.5       0         0     9,937           r16: SIGNOFF PASS wcb_eco2, 28 pass, recorded
G5   2026-12-27 06:09  sign-off    +13.2         0         +4.4 (FF)     +92.9      50.5       0         0     9,933           r16: SIGNOFF PASS wcb_eco1, 28 pass, recorded
W6   2026-12-27 06:15  release     n/a           n/a       n/a           n/a        n/a        n/a       n/a   n/a             r16: wcb_eco2 --release; FAIL, routing check crashed (exit -9)
W7   2026-12-27 06:47  release     +13.4         0         +4.1 (FF)     +92.9      50.5       0         0     9,937           r16: wcb_eco2 --release again; PASS, 30 pass
Q9   2026-12-27 07:16  repair      -26.2         -179.6    n/a           +106.6     n/a        n/a       n/a   6,905 (synth)   r17: commit 4305075, empty folder, make signoff in one go
Q9   2026-12-27 08:52  final       -2.3 (flow)   n/a       +4.0          +93.2      n/a        0         0     n/a             r17: every database equal to Q8's
Q9   2026-12-27 09:30  sign-off    +13.9         0         +4.0 (FF)     +93.2      50.6       0         0     9,918           r17: SIGNOFF PASS wcb, 27 pass, recorded; own checks pass
V6   2026-12-27 09:53  eco1 final  -2.5 (flow)   n/a       +4.4          +92.9      n/a        0         0     n/a             r17: within Q9, 4 threads; equal to V4
V7   2026-12-27 10:41  eco2 final  -2.5 (flow)   n/a       +4.1          +92.9      n/a        0         0     n/a             r17: within Q9, 4 threads; equal to V5 (8 threads)
G7   2026-12-27 11:18  sign-off    +13.2         0         +4.4 (FF)     +92.9      50.5       0         0     9,933           r17: SIGNOFF PASS wcb_eco1, 28 pass, recorded
G8   2026-12-27 11:20  sign-off    +13.4         0         +4.1 (FF)     +92.9      50.5       0         0     9,937           r17: SIGNOFF PASS wcb_eco2, 28 pass, recorded
CR1  2026-12-27 20:26  eco1 final  -1.4 (flow)   n/a       +4.1          +92.8      n/a        n/a       32    n/a             r19: hold route, 3 attempts; DRC seed 2 FAIL, corner spacing
CR1  2026-12-27 22:05  eco1 route  n/a           n/a       n/a           n/a        n/a        n/a       n/a   n/a             r19: checks added; stopped after 10 attempts, 336 released
V8   2026-12-27 23:29  eco1 final  -2.5 (flow)   n/a       +4.4          +92.9      n/a        0         0     n/a             r19: default recipe at ee8469f; equal to V6
V8   2026-12-28 00:09  eco2 final  -2.5 (flow)   n/a       +4.1          +92.9      n/a        0         0     n/a             r19: default recipe at ee8469f; equal to V7
CR3  2026-12-28 00:34  eco2 rest.  n/a           n/a       n/a           n/a        n/a        n/a       n/a   n/a             r20: clock root restored on V8 eco2; 1 Short with net7922
CR2  2026-12-28 00:42  eco2 route  n/a           n/a       n/a           n/a        n/a        n/a       0     n/a             r20: held reroute; clock root released by the check
Q10  2026-12-28 00:44  glob. rt.   n/a           n/a       n/a           n/a        n/a        n/a       n/a   n/a             r20: make signoff at a16f09f; stopped, no restore
V9   2026-12-28 01:30  eco1 final  -2.5 (flow)   n/a       +4.4          +92.9      n/a        0         0     n/a             r20: restore recipe at 01e29a8; equal to 1.0 eco1
V9   2026-12-28 02:21  eco2 final  -2.5 (flow)   n/a       +4.1          +92.9      n/a        0         0     n/a             r20: clock root restored, released; hold PASS
Q11  2026-12-28 02:05  final       -2.3 (flow)   n/a       +4.0          +93.2      n/a        0         0     n/a             r20: commit 01e29a8, empty folder; equal to Q9
Q11  2026-12-28 02:34  sign-off    +13.9         0         +4.0 (FF)     +93.2      50.6       0         0     9,918           r20: SIGNOFF PASS wcb, 27 pass, recorded; own checks pass
CR4  2026-12-28 02:37  eco2 route  n/a           n/a       n/a           n/a        n/a        n/a       0     n/a             r20: pin access with clock root held; same release
V10  2026-12-28 02:53  eco1 final  -2.5 (flow)   n/a       +4.4          +92.9      n/a        0         0     n/a             r20: within Q11; equal to V9
W8   2026-12-28 03:19  release     +13.9         0         +4.0 (FF)     +93.2      50.6       0         0     9,918           r20: wcb --release; PASS, 29 pass
V11  2026-12-28 03:44  eco2 final  -2.5 (flow)   n/a       +4.1          +92.9      n/a        0         0     n/a             r20: within Q11; equal to V9
G10  2026-12-28 04:12  sign-off    +13.4         0         +4.1 (FF)     +92.9      50.5       0         0     9,937           r20: SIGNOFF PASS wcb_eco2, 28 pass, recorded
G9   2026-12-28 04:13  sign-off    +13.2         0         +4.4 (FF)     +92.9      50.5       0         0     9,933           r20: SIGNOFF PASS wcb_eco1, 28 pass, recorded
W10  2026-12-28 04:42  release     +13.4         0         +4.1 (FF)     +92.9      50.5       0         0     9,937           r20: wcb_eco2 --release; PASS, 30 pass
W9   2026-12-28 04:44  release     +13.2         0         +4.4 (FF)     +92.9      50.5       0         0     9,933           r20: wcb_eco1 --release; PASS, 30 pass
SP1  2026-12-28 04:53  repair      -26.7         -180.7    n/a           +106.6     n/a        n/a       n/a   n/a             r20: 61 spare clusters on Q11 placement; util. 53.2%
SP1  2026-12-28 05:04  clock tree  +5.0          n/a       +9.2          +127.4     n/a        n/a       n/a   n/a             r20: no spare flop in a tree
SP1  2026-12-28 05:09  global rt.  +4.3 (flow)   n/a       +15.0 (flow)  +103.0     n/a        0         n/a   n/a             r20: 645,455 um; pick loop 10.7 ps below base
U1   2026-12-28 20:31  placement   n/a           n/a       n/a           n/a        n/a        n/a       n/a   7,807 (scan)    r21: starting util. 49.8% after scan swap, missed
===  ================  ==========  ============  ========  ============  =========  =========  ========  ====  ==============  =========================================
