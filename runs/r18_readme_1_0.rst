======================================
Release 1.0 as the README described it
======================================

Until release 1.0.1 the README carried the history of the runs that led to
release 1.0. It stands here as the README held it at commit ``919cf95``
(tag ``release-1.0``), unchanged but for the markup; the figures are those
of the runs it names. The README now gives only the current state.

1 Status at release 1.0
=======================

**Status: the base and both late-change revisions are signed off, and one
``make signoff`` builds and signs off all three from an empty build folder.**
The clean run Q9, ``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` in a
fresh clone of commit ``4305075`` with an empty build folder (2026-12-27,
07:07 to 11:50, unattended, every other setting at its default), built
the base, signed it off, built eco1 and eco2 on it by their scripted stages
and signed both off, and ended with ``rc=0``: **SIGNOFF PASS on wcb** (27
checks pass; lock, frozen, antenna, rebuilt, levels, faults and record do
not apply), **SIGNOFF PASS on wcb_eco1** and **SIGNOFF PASS on wcb_eco2**
(28 checks each, frozen, equiv, rtl and goals among them; lock, antenna,
rebuilt, levels, faults and record do not apply), and every own check on
each of the three passed: scan-shift, xcheck, clock-tree (core_clk skew
69.5 ps at SS and 62.0 ps at FF on the base), vt-mix, idle-power and
reset-bypass. The base's flow took 1 h 47 min to the GDS and its sign-off
36 min; eco1 took 59 min and eco2 49 min at 4 threads, and the revisions'
sign-offs 36 and 38 min side by side; the run took 4 h 43 min
(runs/r17). Every database Q9 wrote
has the same content as that of the earlier clean run Q8 (commit
``28f28f0``, whose revisions were finished by ``make signoff-revisions`` after
a make rule was added), and the figures Q9 recorded equal the committed
ones. The release runs (``--release``, with the lock and the recorded figures
compared) passed for all three on Q8's databases: wcb with 29 checks (W4),
wcb_eco1 with 30 (W5) and wcb_eco2 with 30 (W7; its first run, W6, failed
when the kernel ended one tile of its routing check for lack of memory,
``openroad exited with -9``, while both revisions' sign-offs and the hand-off
ran beside it, and passed when run again).

Commit ``28f28f0`` fixes a fault of the power grid that sign-off's DRC found
only with other seeds than its own: on Q6's base, seeds 5, 12, 15, 16 and 20
of ``--only drc`` failed on V7 spacing and an M7 jog at x = 90.3 um, where
seven via stacks over the line columns landed 28 nm beside an M7 strap of
their own net (runs/r16, section 2). The stacks now land on the strap, and
the power-grid stage stops on any two overlapping via arrays of one net.
Q8 placed, routed and repaired every cell and signal wire exactly as Q6 did;
only the grid differs, and seeds 5, 12, 15, 16 and 20 pass on it.

2 Targets table of release 1.0
==============================

The table gives each target of the specification against its measured
figure on the base (run Q9) and on the changed revision eco2, which holds
both late changes (eco1 on Q9's base, then eco2 on eco1, built and signed
off by the same ``make signoff`` run). Q8's figures are the same, on
databases of the same content. Runs are described in ``runs/runs.rst``.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Base, run Q9
     - ECO'd (eco2), run Q9
     - Source
     - State
   * - Ingress throughput
     - at least 0.99 beats per cycle
     - 1.0
     - 1.0
     - bench ``test=workload`` in sign-off
     - met
   * - Drain throughput
     - at least 0.99 lines per cycle
     - 1.0
     - 1.0
     - same
     - met
   * - Closed line to AXI, uncontended
     - at most 10 cycles
     - 6
     - 6; with every slot taken, the oldest open line reaches AXI 7 cycles after the beat that took the last slot
     - bench ``test=latency`` in sign-off
     - met
   * - Synthesized cells
     - about 48,000 (56 slots chosen from 48 to 64)
     - 48,114
     - 48,421
     - sign-off ``size``
     - met
   * - Placed setup slack at SS
     - within 50 ps of the period at placement
     - -26.2 ps
     - same placement
     - repair stage of Q9
     - met
   * - Setup at SS, 5% OCV, 30 ps uncertainty
     - 1.0 GHz
     - +13.9 ps
     - +13.4 ps
     - sign-off ``slack``
     - met
   * - Hold at FF and TT, 8 ps uncertainty
     - no negative slack
     - +4.0 ps FF, +13.6 ps TT, both modes
     - +4.1 ps FF, +13.8 ps TT, both modes
     - sign-off ``slack``
     - met
   * - Scan mode at 100 MHz
     - no negative slack
     - setup +775.6 ps, hold +4.0 ps
     - setup +762.5 ps, hold +4.1 ps
     - sign-off ``slack``
     - met
   * - core_clk skew at registers and register files
     - at most 80 ps at SS and FF
     - 69.5 ps SS (481.1 to 550.6 ps), 62.0 ps FF, both modes
     - 70.1 ps SS (481.7 to 551.8 ps), 61.9 ps FF
     - own clock-tree check
     - met
   * - Clock-pin slew (TT)
     - at most 60 ps
     - 50.6 ps, 0 of 12,499 pins over
     - 50.5 ps, 0 of 12,502 pins over
     - sign-off ``clocks``
     - met
   * - Port budgets
     - 350/400 ps TL, 500 ps AXI, 4 ns register port
     - constrained as specified; port-register skew 28.7 ps against 50 ps
     - port-register skew 28.4 ps
     - sign-off ``sdc``, ``clocks``
     - met
   * - Electrical slew
     - 320 ps
     - 296.4 ps worst (SS), no pin over
     - 297.0 ps worst (SS), no pin over
     - sign-off ``electrical``
     - met
   * - Vt mix
     - SLVT at most 35% of cells
     - 8.6%
     - 8.6%
     - own Vt check
     - met
   * - Flops behind clock gates
     - at least 92%
     - 98.5%
     - 98.5%
     - own clock-tree check
     - met
   * - Idle standard-cell power
     - at most 15% of full load
     - 2.4% (0.778 against 31.976 mW, TT)
     - 2.4% (0.781 against 31.994 mW, TT)
     - own power check on the final netlist
     - met
   * - Full-load power
     - none
     - 143.5 mW (estimate, typical-only macro views)
     - 143.5 mW
     - sign-off ``power``
     - recorded
   * - Static IR drop
     - 3% per rail, 3 mW per macro
     - 1.60%
     - 1.60%
     - sign-off ``ir``
     - met
   * - Outline
     - 1.4:1 taller than wide, 46%
     - die 125.982 x 176.310 um (22,212 um2, 1.3995:1), core 121.662 x 170.370 um
     - unchanged (frozen)
     - sign-off ``size`` figures; floorplan check in CI
     - met
   * - Pin edges and layers
     - TL west, AXI east, rest south; signals M2 to M7
     - 719 west, 662 east, 111 south; none above M7
     - unchanged (frozen)
     - floorplan check, sign-off ``routing``
     - met
   * - Scan
     - 16 chains, one clock each
     - 16 chains of 147 to 824 flops, each shifts its length on the final netlist
     - 16 chains, 12,498 scan flops, each shifts its length
     - floorplan check; own scan-shift check
     - met
   * - Routing, DRC, LVS
     - no violation
     - 0 router violations, DRC and LVS clean
     - 0 router violations, DRC and LVS clean
     - sign-off ``routing``, ``drc``, ``lvs``
     - met
   * - RTL against netlist
     - equal
     - equal (7 of 7 items)
     - equal to the patched RTL and its synthesis
     - sign-off ``rtl``, ``equiv``
     - met
   * - Late change size
     - at most 150 cells added, 2% of placed cells moved
     - none
     - 30 cells added and 0 moved in eco2; 124 added and 45 moved in eco1 (limits 150 and 1,325)
     - sign-off ``goals`` of each revision
     - met

Sign-off Q9 is the ``signoff run signoff/wcb.toml -j 6 --record`` of 08:54
to 09:30 on 2026-12-27 that the clean run's ``make signoff`` ran on its final
database; its figures are in ``runs/signoff.csv``, which it wrote with the
same content as the committed file (recorded first by Q8 and, before it,
by Q6, whose cells and signal wiring Q8 reproduced). The own checks ran
beside it on the same database, netlist and parasitics. The ECO'd column
comes from the recorded sign-off of wcb_eco2 in the same run (10:42 to
11:20) and the own checks beside it, on eco2's final database, netlist and
parasitics.

3 Closed and open at release 1.0
================================

The base is signed off: in sign-off Q9 these checks pass: design, size,
structure, bench, coverage, mutants, gatesim, equiv, rtl, crossings,
placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics,
slack, clocks, electrical, sdc, constrained, exceptions and goals (lock,
frozen, antenna, rebuilt, levels, faults and record do not apply), and
signoff/pending has no row. Of the own checks beside it, scan-shift, xcheck,
clock-tree, vt-mix, idle-power (2.4%) and reset-bypass pass.

The revisions pass as well: sign-off of wcb_eco1 and of wcb_eco2 on Q9's
base, in the same ``make signoff`` run (28 checks each; lock, antenna, rebuilt, levels, faults and record do not apply), each with its own checks passing. No pending row is open
for any of the three configurations.

Release 1.0 is the three ``signoff run signoff/NAME.toml --release`` runs
from this checkout on Q8's databases, with the lock and the recorded
figures compared: wcb passed with 29 checks (run W4, at ``28f28f0``, 04:16
to 04:58), wcb_eco1 with 30 (W5, at ``28f28f0``, 04:45 to 05:18) and
wcb_eco2 with 30 (W7, at ``c554373``, 06:18 to 06:47; the first run, W6,
failed when the kernel ended one tile of the routing check for lack of
memory, and passed its 29 other checks; runs/r16, section 6, and runs/r17,
section 5). ``make signoff FLOW_THREADS=8`` at commit ``4305075`` reproduces
it in one go: run Q9, with the default 4 ECO threads and 6 sign-off
threads, wrote databases of the same content as Q8's in 4 h 43 min (07:07 to
11:50). ``make handoff`` and ``make handoff HANDOFF_REV=eco
FLOW_OUT=build/eco/eco2-flow``, run after it in Q9's checkout, wrote the
same views as those from Q8's databases (LEF, Liberty and netlist the same
bytes; runs/r17, section 6). Later commits change only records and documents,
and the last of them is tagged ``release-1.0``. The tag first stood on
commit ``a009a1c`` (runs W1 to W3 on Q6); it was moved, since that commit's
power grid breaks the DRC deck at seven places that sign-off's own seed did
not draw.

CI (``bash .ci/run``) passes from a fresh clone of commit ``74f981a`` with an
empty HOME and an empty environment but for PATH: 4 passed, 0 failed, in
14 min 26 s at 4 threads (the sources checks with coverage and mutants, the
flow to global placement with the power-grid check, the early sign-off and
the floorplan check), run on 2026-12-27 from 12:10. The commit after it
changes only this paragraph.

Closed in the clean run Q9 (runs/r17):

- One ``make signoff`` from an empty build folder builds and signs off the
  base and both revisions: Q9 at commit ``4305075`` ran to the end with
  ``rc=0`` and SIGNOFF PASS on all three, their own checks passing. Q8 had
  stopped after eco1 on a missing make rule for eco1's final database
  (fixed in ``c554373``). Q9's databases, parasitics and recorded figures
  equal Q8's (the GDS files differ only in their time stamps).
- DRC seeds: on Q8's databases, seeds 2 to 20 pass on the base and seeds
  2 to 5 and 12 on each revision, besides sign-off's own seed 1.

Closed in the clean run Q8 (runs/r16):

- Power grid: the line-column via stacks that met an M7 strap of their own
  net 28 nm off its centre (seven VSS stacks at x = 90.3 um, found by
  sign-off DRC with seeds 5, 12, 15, 16 and 20 on Q6's base) now land on the
  strap, and ``flow/pdn.tcl`` stops on any two via arrays of one net that
  overlap off centre; on the old stacks it stops on the seven pairs. On Q8's
  GDS, ``--only drc`` passes with seeds 5, 12, 15, 16 and 20 as well as sign-off's own.
- Hand-off views: ``make handoff`` now times each mode at SS, TT and FF in
  OpenSTA from the shipped netlist, SPEF and resolved constraints alone, one
  corner a session, and lists the worst slacks in the hand-off notes. On
  Q8's base: setup +13.7 ps at SS, hold +4.0 ps at FF and +13.6 ps at TT in
  the functional mode, the same as sign-off's; the clock-gating check of
  ``u_drain.u_icg`` from ``axi_bvalid``, which the flow's own timing reads at
  -2.3 ps, has +17.5 ps at SS with the shipped constraints.

Closed in the clean run Q6 and reproduced by Q8 (runs/r15 unless named):

- Clock-pin slew at TT: the tree stage gives each slot-gate leaf over 44 um
  a BUFx8 for each group of flops of at most 30 um, cut at the widest gap of
  at least 4 um so that no group straddles a line-macro column
  (``flow/clock_leaves.tcl``, runs/r14). Worst 50.6 ps at TT, 0 of 12,499
  pins over 60 ps (sign-off Q6 ``clocks``; it was 74.4 ps on 7 pins in Q3 and
  95.2 ps on 11 pins in F5). The flow reads every clock pin's slew at SS,
  TT and FF in both modes at global route (``RUNS.txt``; in Q6 at most
  51.7 ps at TT and FF, and up to 72.4 ps at SS at a line-macro clock pin;
  the specification's limit is at TT).
- core_clk skew: once routed, the branches below the leaf-group buffers
  arrived up to 60 ps later than the tree stage's balance saw (parent nets
  of up to 58 um to the group buffers, up to 40 ps of wire delay at SS). The
  ECO stage now swaps LVT clock-tree cells on the late branches to their
  SLVT twins, which share footprint and pins, in rounds on its own
  extraction (``flow/eco_skew.tcl``): 209 and 18 swaps took the SS skew from
  113.6 to 69.5 ps with no wire moved. The own clock-tree check gives
  69.5 ps at SS (insertion 481.1, mean 507.4, maximum 550.6 ps) and 62.0 ps
  at FF (286.2, 303.6 and 348.2 ps), both modes, with the 13 register-file
  clock pins among the 12,363 pins judged.
- Hold: Q4's one miss (-3.9 ps at FF into a slot flop) is gone with the
  skew swaps; the ECO stage's buffer round, now on by default, added 2 hold
  cells and routed their 4 nets with the late changes' detailed route
  (``flow/eco_droute.tcl``) to 0 violations, after releasing the net of one
  pin without an access point (DRT-1231). ``flow/eco_route.tcl``, whose route
  left M3 markers (runs/r09), is removed. Hold is +4.0 ps at FF and
  +13.6 ps at TT in both modes.
- Repeatability: Q6 wrote the same bytes as Q4 (commit ``1c3a053``, another
  checkout, same thread count) in every database from synthesis to the
  route, and the same final database as trial T12, which ran the ECO stage
  on a copy of Q4's route.

Closed before Q6, each kept in the flow or documents of this commit
(runs/r08 unless named):

- Outline: north and south margins of 11 rows make the die 125.982 x
  176.310 um (22,212 um2, 1.3995:1) around the frozen core of 121.662 x
  170.370 um; pins, macros and the M6 and M8 straps keep their die
  positions. The floorplan check judges the die's height to width within
  0.5% of 1.4; on the bad database of ``make check-floorplan-negative``,
  whose die is cut back to the old margins, die_aspect fails (0.96% off).
- Power grid: ``flow/pdn.tcl`` leaves out the via stacks that came within
  the M7 spacing of the other net; the final stage only counts such vias and
  stops on one.
- Data slew cause: the far loads' slew was almost all wire, and FF reads
  more than SS because the FF Liberty gives the same pins 20% more
  capacitance (section 4.1 of runs/r08). Buffers with more than 24 loads
  get copies after placement repair and after the tree, and the
  global-route repair keeps 25% of slew margin. Q6's worst slew is
  296.4 ps at SS against 320 ps.
- Pick loop: its slack at SS is written at placement repair, after the
  tree, at global route and on the final parasitics (Q6: +106.6, +127.7,
  +113.7 and +93.2 ps), against the 40 ps that the early close change
  needs.
- Pipeline model: it follows the RTL as built, and ``make model`` passes
  every run (model run MC1, doc/models.rst); its counterexamples run on the
  RTL as bench ``test=models``.
- Gate-level power run: every bench run passes on the routed netlist, both
  resets runs included.
- Power figures: sign-off's 143.5 mW and the idle check's 32.0 mW load use
  the same workload window (431 to 2,431 ns of ``test=workload``) at TT. The
  difference is the macros, 111.4 mW of sign-off's figure (their Liberty
  view and 3.0 mW added for each of the 13 from the limits), which the idle
  check leaves out because its 15% limit is on standard-cell power
  (Skylark-WCB Sign-off Checks, section 6.1; doc/signoff.rst section 6
  compares the two on run F5).

Open or weak, as read in the runs named:

- The tree stage's balance still sees the leaf-group branches up to 60 ps
  early: the skew is met by the ECO stage's swaps on the routed database,
  not in the tree stage. A tree that kept the group buffers' parent nets
  short would need fewer swaps; it was not tried (runs/r15, section 3).
- The flow's own timing of the final database reports -2.3 ps of setup on
  the clock-gating check of ``u_drain.u_icg`` from the port ``axi_bvalid``,
  whose input the flow's constraints launch at a clock network delay of
  527.5 ps at SS. Sign-off's own port model passes that path, and the
  shipped SDC, read with the hand-off netlist and SPEF in OpenSTA, gives it
  +17.5 ps at SS (runs/r15, sections 4 and 5; runs/r16, section 7). The
  flow's own figure stays as it is.
- The ECO route's first pass covers the whole die and rewires nets that the
  change does not touch: from Q8's (and Q9's) base to eco1, 73 signal nets with no added, moved or swapped instance; from eco1 to
  eco2, 16, among them the root net of the cfg_clk register tree and the synchronised configuration reset (``scripts/def_net_diff.py``, runs/r16, section 5). Sign-off
  of each revision, frozen clock tree included, passes with them. The edit
  search is greedy, and on this base it needs its second search for one
  point (runs/r15, section 6; runs/r13, section 8).
- Sign-off's DRC runs its deck on 47 of the die's 234 windows, drawn by a
  seed. It drew none of the seven faulty windows of the old grid; 20 seeds
  on Q6's base found them (runs/r16, section 2). On Q8's databases (the
  same as Q9's), seeds 1 to 20 pass on the base and seeds 1 to 5 and 12 on
  each revision (runs/r17, section 4); how many of the 234 windows these
  seeds drew together was not counted, and no run covers every window.
- The short core resets of test=resets (4 to 5 ns, below the 40 ns minimum)
  rest on the rule that a core reset of any length leaves the configuration
  handshake able to restart (specification, section 12.3).
- The lock check is N/A in the patched copies of the late changes, where no
  lock folder lies beside them; it passes in the project's own checkout.
