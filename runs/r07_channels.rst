===============================================================
R07 Per-slot line registers, wider line channels, run L1 and L2
===============================================================

1 Changes after F2
==================

Three changes were made together at commit cdab28e, each from a finding of
runs/r06:

* **Line address registers (RTL).** F2's rtl check found 1,279 RTL registers
  of u_slot_ctl.line_q without a partner in the netlist. Synthesis had turned
  the 56 x 38 bits into two groups of flops named line_q[0][n] (1,216 bits)
  and line_q[1][n] (912 bits), each behind one clock gate; on K1's
  global-route database one such gate (u_slot_ctl.gate_8005) drove a tree of
  912 flops spread from x 68 to 89 um. Each slot's register is now declared in
  the slot's generate block (u_slot_ctl.g_owner[s].line_r), so it keeps its
  name and shares its slot's clock gate with the owner bank and index
  registers. Synthesis then gave 48,127 cells and 193 clock gates (K1: 48,124
  and 193). The change is listed with its reason in the specification,
  section 9.2.
* **Line channels (floorplan).** The macros block M1 to M4 and have all their
  pins on the west edge (M4), so every column needs a channel on its pin side.
  Columns 0 and 1 now face west on 16 um channels (10 um and 14 um before);
  column 2 is mirrored and stands back to back with column 1, its pins facing
  the east strip and the drain (22.2 um wide, 20.4 um before). Columns sit at
  x 60.48, 84.89 and 93.31 um. The outline, the tag banks and the hazard
  region stay as they were.
* **Global-route layer adjustments (route stage).** K1's router markers lay
  mostly on M2 and M3, while M5 to M7 carried a quarter of their tracks or
  less. Global route now derates M2 by 0.50, M3 by 0.40, M4 by 0.25 and M5 to
  M7 by 0.15 (0.25 flat before). Placement keeps its flat 0.25.

2 Two starts: L1 and L2
=======================

Both started from empty build folders on 2026-12-25 at 18:32, from fresh
clones:

* L1: commit cdab28e, ``make signoff SIGNOFF_ARGS=--record`` at 8 threads.
* L2: commit 3c5bd87 on a trial branch, the same with the placement target
  density at 0.55 instead of 0.60, ``make flow-cts`` and then ``make
  flow-route`` at 6 threads. It was stopped in the router's pin access, once
  both had reached global route, so that a single detailed route holds the
  machine's memory.

==========================  ====================  ====================
Figure                      L1 (density 0.60)     L2 (density 0.55)
==========================  ====================  ====================
Placed instances            51,428 (214 s)        50,659 (208 s)
After repair                WNS -1.8 ps,          WNS +28.8 ps,
                            utilization 52.1%,    utilization 51.7%,
                            hazard fence 54.0%    hazard fence 53.3%
After the clock tree        64,893 instances,     63,895 instances,
                            setup +21.5 ps,       setup +17.4 ps,
                            hold -0.8 ps          hold +13.7 ps
Global route                620,115 um, no        611,751 um, no
                            overflow              overflow
M2 / M3 usage at global     47.1% / 52.3% of the  45.1% / 49.0%
route                       derated tracks
After the global-route      setup +25.1 ps, hold  setup +25.8 ps, hold
repairs (flow estimate)     +13.6 ps              +15.0 ps
==========================  ====================  ====================

K1 had 677,496 um at global route, with 200,934 and 341,537 track units of
demand on M2 and M3; L1 has 145,931 and 269,496. L2 placed slightly better,
but L1 was kept because it is the unattended ``make signoff`` from a clean
checkout, at the thread count of every earlier run; the lower density stays a
candidate for the next start.

Cell density per 10 um square after repair (probe on ``6_repair.odb``) is
47 to 63% in the channel between columns 0 and 1 for L1 and 52 to 55% for L2;
the west strip along the transaction-layer pins is 57 to 65% for L1 and 49 to
59% for L2 (K1: 76 to 90% after the clock tree and routing repairs).

Clock-pin slew at TT, read on L1's global-route database with global-route
parasitics (probe, not sign-off): 9 of 12,692 clock pins over 60 ps, worst
97.7 ps, all on one leaf of slot 6's clock gate (10 flops over 17.5 x 52.4
um) and one of slot 16's.

3 Detailed routing of L1
========================

The route stage's own command (``-droute_end_iter 64``, 8 threads) ran
unattended from 18:59 to 20:40 and ended clean:

====  ===========  ===========  =====================
Pass  Markers      Elapsed      K1, same pass
====  ===========  ===========  =====================
0     24,799       22 min 28 s  37,246 (33 min 37 s)
1      3,682       32 min 32 s   8,594
2      2,359       24 min 37 s   6,254
3        109       14 min 19 s   1,432
4          2        7 min 10 s   1,087
5          0        5 s            814
====  ===========  ===========  =====================

The whole detailed route took 1 h 41 min at 8 threads and peaked at 26.5 GB
(K1 had 588 markers left after nine passes and 3 h 25 min at 12 threads).
Run R1, on the earlier outline, had taken 1 h 43 min. The routed wire length
is 507,046 um.

4 Sign-off run F3
=================

``make signoff SIGNOFF_ARGS=--record`` went on unattended: the ECO stage's
threshold swaps (round 1: setup -11.7 ps, hold +8.4 ps, 11 swaps; round 2:
setup +17.5 ps, flow estimates with extracted parasitics), the final stage,
the stream, and sign-off run F3 (``signoff run signoff/wcb.toml -j 10
--record``, 2026-12-25 20:44 to 21:11) with the own checks beside it. The
whole run took 2 h 39 min from an empty build folder. F3 read the
pending file of commit cdab28e, since the rows for routing, drc and lvs were
removed only once the router had ended clean.

Verdict: SIGNOFF FAIL, 21 checks pass (design, placement, bench, size,
structure, grid, coverage, crossings, equiv, parasitics, corners, macros,
gatesim, mutants, power, ir, rtl, exceptions, constrained, sdc, goals). slack
and drc failed only because their pending rows no longer matched a miss.
Open:

==========  ================================================================
Check       F3
==========  ================================================================
slack       passes: setup +22.1 ps at SS, hold +8.4 ps at FF and +19.3 ps at
            TT, in both modes (the row of F2 no longer matched)
drc         passes: 0 violations; 31,929 markers in 17 rules that stock
            blocks break too are not judged (the row of F2 no longer
            matched)
rtl         passes (7 of 7), with the per-slot line address registers
routing     0 router violations; one short, VDD to VSS on M7 at 90.304,
            19.360 um
lvs         the same VDD-to-VSS short
clocks      clock-pin slew at TT 95.2 ps on 11 of 12,499 pins (leaves of
            the clock gates of slots 6 and 16); port skew passes (33.2 ps)
electrical  slew over 320 ps on 63 pins at SS, 41 at TT and 82 at FF,
            worst 393 ps at SS and 411 ps at FF, all on the loads of three
            nets: two buffers of the placement repair in u_ingress (84 and
            77 loads over 10 x 39 um) and one net to u_slot_ctl's line
            address registers (56 loads)
ir          passes: 1.56% worst
==========  ================================================================

Own checks beside F3: scan-shift passes (16 chains), xcheck passes, vt-mix
passes (8.3% SLVT), gated flops 98.5%; the clock-tree check fails at SS with
86.1 ps of core_clk skew (394.9 to 481.0 ps insertion), and passes at FF
(58.8 ps). The latest sink is the read clock of line macro 7 (481.0 ps,
behind four BUFx12 delay cells of the tree builder's macro branch); the
latest flops are at 474.8 ps and the earliest, u_lookup.s2_line, at 394.9
ps (probe on F3's final database with its SPEF).

The VDD-to-VSS short comes from ``flow/pdn.tcl``: its via stacks from the M5
straps over the line columns to the M8 mesh are placed at every crossing of
the same net, and over line column 1 (x 84.89 um) the stacks of two VDD
straps and one VSS strap come within the M7 spacing of the other net's M7
straps (21 stacks, 63 vias). K1's columns stood elsewhere against the M7
pitch.

The make of L1 was stopped by hand at 21:13, while its idle-power check ran
(the stop was meant for a second make started by mistake in the same clone),
so F3 has no idle-power or reset-bypass result; F4 has both.

5 Supply clean-up and sign-off run F4
=====================================

The final stage (``flow/final.tcl``) now removes, before fill, any supply
stack whose M6-M7 or M7-M8 via comes within the M7 spacing of the other
net's M7 wire, and then checks that each supply net is still one connected
grid. On L1 it removed 63 vias (21 stacks: VDD at x 90.048 and 91.128 um,
VSS at 91.668 um, each at seven M8 crossings), and found none on a second
pass. ``flow/pdn.tcl``, which places the stacks, is unchanged, so that the
stages of L1 up to routing keep their checksums.

Sign-off run F4 is ``make signoff ECO_FIX=0 SIGNOFF_ARGS=--record
FLOW_THREADS=4 SIGNOFF_THREADS=6`` at commit 8b9282f, in a clone whose build
folder is a copy of L1's: every stage up to routing kept its checksum; the
ECO stage (threshold swaps only, as in F3), the final stage, the stream,
sign-off (``signoff run signoff/wcb.toml -j 6 --record``, 21:19 to 21:51)
and the own checks ran again.

Verdict: SIGNOFF FAIL, 24 checks pass: routing, lvs and drc join the 21 of
F3. slack failed only on its pending row from F2 (setup +22.1 ps, hold +8.4
ps, as in F3), and the row is removed. clocks and electrical stay open with
F3's figures (the swaps and the via clean-up do not touch them). IR drop
reads 1.60% on VDD (1.56% in F3) with the 21 stacks gone.

Own checks beside F4: scan-shift (16 of 16 chains), xcheck, vt-mix (8.3%
SLVT), gated flops (98.5%), idle-power (0.665 mW against 31.622 mW, 2.1%)
and reset-bypass (proved) pass; clock-tree fails at SS with 86.1 ps and
passes at FF with 58.8 ps.

Console summary of F4 (excerpt, check lines and verdict as printed; the
verdict line is wrapped here):

::

    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    7 of 7 items passed, 33 s
    PASS  grid         7 of 7 items passed, 54 s
    PASS  equiv        6 of 6 items passed, 56 s
    PASS  crossings    7 of 7 items passed, 82 s
    PASS  lvs          7 of 7 items passed, 153 s
    PASS  macros       11 of 11 items passed, 256 s
    PASS  placement    4 of 4 items passed, 262 s
    PASS  coverage     3 of 3 items passed, 263 s
    PASS  bench        14 of 14 items passed, 267 s
    OPEN  electrical   7 of 13 items passed, 409 s
    PASS  parasitics   3 of 3 items passed, 410 s
    PASS  corners      11 of 11 items passed, 411 s
    FAIL  slack        42 of 43 items passed, 411 s
    PASS  power        4 of 4 items passed, 516 s
    PASS  routing      6 of 6 items passed, 555 s
    PASS  ir           2 of 2 items passed, 642 s
    PASS  gatesim      20 of 20 items passed, 843 s
    PASS  drc          3 of 3 items passed, 896 s
    PASS  rtl          7 of 7 items passed, 939 s
    PASS  mutants      2 of 2 items passed, 948 s
    OPEN  clocks       14 of 16 items passed, 1908 s
    PASS  exceptions   3 of 3 items passed, 1908 s
    PASS  constrained  19 of 19 items passed, 1908 s
    PASS  sdc          23 of 23 items passed, 1909 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL wcb (not signed off): 24 passed; failed: slack; open:
      clocks, electrical; not applicable: lock, frozen, antenna, rebuilt,
      levels, faults, record

6 Buffer ECO on L1
==================

The buffer round of the ECO stage (``ECO_FIX=1``, the default from commit
8b9282f until after this run) was run on L1's routed database as run E1: ``make signoff
SIGNOFF_ARGS=--record`` at commit aa96f42 in L1's own clone, from 21:18. Its
five pick sessions (extracted parasitics, one per hold corner and mode, and
TT alone for clock-pin slew) found no hold endpoint under +1.5 ps, three
clock leaves over 54 ps at TT (4 copies of their drivers), three data nets
over the slew limit driven by buffers (6 copies) and one single-load net
(one repeater). Legalization placed the 11 new cells; the signal nets of the
cells within 1 um and one row of them lost their wires too, 426 nets in
all. The detailed route then worked over the whole die, at 8 threads and
about 22 to 24 GB:

====  =======  ===========  ==============================================
Pass  Markers  Elapsed      Largest items
====  =======  ===========  ==============================================
0     3,129    24 min 19 s  M2 spacing 755, M1 spacing 423, M3 shorts 279
1     1,306    23 min 55 s  M2 spacing 723, M1 spacing 423
2     1,279    at 40%       (stopped)
====  =======  ===========  ==============================================

The M1 and M2 spacing markers stayed at about 1,150 from the first pass on,
the same pattern as the round's trial on R1's routed database (runs/r06,
section 3: 456 M1 and 800 M2 spacing after the first pass, 1,277 at the
third), so unrouting the neighbours' nets did not remove them, and their
cause is not found: the router's report is written only at its end, which
the run did not reach. E1 was stopped at 22:22 in its third pass, so that
a last sign-off run (F5, section 7) could end in time; it wrote no database,
and L1's routed database and F3's and F4's results are unchanged. The new cells themselves
were legal (11 cells, BUFx4f to BUFx12, between x 6.7 and 56.8 um).

7 Sign-off run F5
=================

With the pending rows set to F3's and F4's figures and the buffer round off
again, ``make signoff SIGNOFF_ARGS=--record`` ran at commit ecb68ad on L1's
routed database in the clone of F4 (22:30 to 23:10, 8 threads; sign-off
``-j 10`` from 22:33 to 23:04). Every stage up to routing kept its checksum;
the ECO stage ran again because its scripts had changed, and gave the same
swaps as in F3 and F4 (round 1: 11 swaps, setup -11.7 to +17.5 ps).

Verdict: SIGNOFF OPEN, 25 checks pass; clocks and electrical are open, each
under its pending row, with the figures of F4 (clock-pin slew 95.2 ps at TT
on 11 pins; data slew 393 ps at SS on 63 pins and 411 ps at FF on 82).
Every other figure also equals F4's (setup +22.1 ps, hold +8.4 ps, IR drop
1.60%, 143.1 mW). The own checks beside F5 gave F4's results: all pass but
clock-tree at SS (86.1 ps).

Console summary of F5 (excerpt, check lines and verdict as printed; the
verdict line is wrapped here):

::

    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    7 of 7 items passed, 36 s
    PASS  bench        14 of 14 items passed, 37 s
    PASS  placement    4 of 4 items passed, 38 s
    PASS  grid         7 of 7 items passed, 50 s
    PASS  crossings    7 of 7 items passed, 79 s
    PASS  equiv        6 of 6 items passed, 132 s
    PASS  macros       11 of 11 items passed, 144 s
    PASS  parasitics   3 of 3 items passed, 148 s
    OPEN  electrical   7 of 13 items passed, 149 s
    PASS  slack        42 of 42 items passed, 152 s
    PASS  corners      11 of 11 items passed, 153 s
    PASS  coverage     3 of 3 items passed, 158 s
    PASS  lvs          7 of 7 items passed, 180 s
    PASS  power        4 of 4 items passed, 342 s
    PASS  routing      6 of 6 items passed, 438 s
    PASS  ir           2 of 2 items passed, 482 s
    PASS  gatesim      20 of 20 items passed, 524 s
    PASS  drc          3 of 3 items passed, 566 s
    PASS  mutants      2 of 2 items passed, 574 s
    PASS  rtl          7 of 7 items passed, 781 s
    PASS  constrained  19 of 19 items passed, 1823 s
    PASS  exceptions   3 of 3 items passed, 1824 s
    OPEN  clocks       14 of 16 items passed, 1824 s
    PASS  sdc          23 of 23 items passed, 1824 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN wcb (not signed off): 25 passed; open: clocks, electrical;
      not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

8 Next steps
============

* Find the cause of the ECO route's M1 and M2 spacing markers on a small
  trial (one new cell) with the router's marker report, before the round
  runs again. After E1 the default is ``ECO_FIX=0`` again, so ``make
  signoff`` runs F4's flow.
* Split wide clock leaves and the placement repair's long nets before the
  global route, where routing them costs nothing: the same picks with
  placement parasitics in the route stage.
* Balance the macro branch's delay cells against the latest flops, or make
  the early u_lookup leaves later, for the 6 ps of skew over 80 ps at SS.
* Change ``flow/pdn.tcl`` so that the stacks over the line columns keep the
  M7 spacing to the other net, at the next full run.
* Try the placement density of 0.55 (L2) in that run.
