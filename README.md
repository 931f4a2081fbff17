# Skylark-WCB

Skylark-WCB is the posted-write combining buffer of a PCIe Gen5 x16 inference
accelerator. It takes posted memory writes from the controller's transaction
layer, merges writes to the same 64-byte line while the line is open, keeps
PCIe posted-write ordering with a dependency matrix and an age triangle, and
drains each closed line to the NoC as one AXI4 write with strobes. It is one
flat block, `wcb`, in ASAP7 at 1.0 GHz, with 56 line slots, 13 register-file
macros and a 100 MHz register port.

<img src="doc/images/layout.png" width="300" alt="wcb layout">

The picture is the final layout of the clean run Q3, made by `flow/image.tcl`
(`make flow-image`, cut to 400 pixels). The hazard matrix fills the north; the tag banks and the three line-macro
columns sit in the south (column 2 mirrored, back to back with column 1),
with the transaction-layer pins on the west edge and AXI on the east.

**Status: not signed off.** The clean run Q3 (`make signoff FLOW_THREADS=8
SIGNOFF_ARGS=--record` from an empty build folder, started at commit
`8e17c39` at 11:53, its checkout brought to `57391d8` during its detailed
route, which changes only pending rows and documents) gave SIGNOFF OPEN:
26 checks pass, and clocks stays open under its pending row with 74.4 ps of
clock-pin slew at TT on 7 of 12,499 pins. Of the own checks beside it,
clock-tree fails on skew at SS (121.0 ps against 80 ps); scan-shift, xcheck,
vt-mix, idle-power and reset-bypass pass. The flow took 1 h 11 min to the
GDS and the sign-off 42 min (runs/r12). Since F5 the die has grown to 1.4:1,
the power grid no longer places the supply stacks that shorted on M7, runs
repeat exactly at a fixed thread count, high-fanout buffers get copies
before the tree, the tree stage buffers each group of flops of the wide
slot-gate leaves and builds the tree without non-default rules, and the
detailed route takes about 30 minutes at 11 GB.

A later clean run, Q4 (commit `1c3a053`, 16:36 to 18:20), split those leaves
into groups of at most 30 um cut at the widest gap, each behind a BUFx8.
Its clocks check passed (worst clock-pin slew 50.6 ps at TT) and setup held
at +14.0 ps, but it gave SIGNOFF FAIL on one hold endpoint (-3.9 ps at FF, a
shift path into a slot flop), and its own skew at SS was 113.6 ps. Its
groups were taken back (commit `bf07189`), so the flow of this commit is
Q3's, the base on which the late changes were built (runs/r14).

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that produced it. Runs are described in
`runs/runs.rst`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Ingress throughput | at least 0.99 beats per cycle | 1.0 | bench `test=workload`, sign-off Q3 | met |
| Drain throughput | at least 0.99 lines per cycle | 1.0 | same | met |
| Closed line to AXI, uncontended | at most 10 cycles | 6 | bench `test=latency`, sign-off Q3 | met |
| Synthesized cells | about 48,000 (56 slots chosen from 48 to 64) | 48,114 | sign-off Q3 `size` (48,127 in the flow's count) | met |
| Placed setup slack at SS | within 50 ps of the period at placement | -26.2 ps | run Q3 repair stage (runs/r12) | met |
| Setup at SS, 5% OCV, 30 ps uncertainty | 1.0 GHz | +14.0 ps | sign-off Q3 `slack` | met |
| Hold at FF and TT, 8 ps uncertainty | no negative slack | +4.3 ps FF, +8.3 ps TT, both modes | sign-off Q3 `slack` | met |
| Scan mode at 100 MHz | no negative slack | setup +784.2 ps, hold +4.3 ps | sign-off Q3 `slack` | met |
| core_clk skew at registers | at most 80 ps | 121.0 ps SS (487.3 to 608.3 ps, latest the split slot-gate leaves), 73.4 ps FF | own clock check beside Q3 | open |
| Clock-pin slew (TT) | at most 60 ps | 74.4 ps on 7 of 12,499 pins | sign-off Q3 `clocks` | open |
| Port budgets | 350/400 ps TL, 500 ps AXI, 4 ns register port | constrained as specified; port-register skew 39.0 ps against 50 ps | sign-off Q3 `sdc`, `clocks` | met |
| Electrical slew | 320 ps | 221.0 ps worst (FF), no pin over the limit | sign-off Q3 `electrical` | met |
| Vt mix | SLVT at most 35% of cells | 8.2% | own Vt check beside Q3 | met |
| Flops behind clock gates | at least 92% | 98.5% | own clock check beside Q3 | met |
| Idle standard-cell power | at most 15% of full load | 2.4% (0.774 against 32.055 mW, TT) | own power check on the final netlist of Q3 | met |
| Full-load power | none | 143.6 mW (estimate, typical-only macro views) | sign-off Q3 `power` | recorded |
| Static IR drop | 3% per rail, 3 mW per macro | 1.60% | sign-off Q3 `ir` | met |
| Outline | 1.4:1 taller than wide, 46% | die 125.982 x 176.310 um (22,212 um2, 1.3995:1), core 121.662 x 170.370 um, 45.4% at floorplan | floorplan check on run M9's placement and in CI at `5067880` | met |
| Pin edges and layers | TL west, AXI east, rest south; signals M2 to M7 | 719 west, 662 east, 111 south; none above M7 | floorplan check, sign-off Q3 `routing` | met |
| Scan | 16 chains, one clock each | 16 chains of 147 to 824 flops, each shifts its length on the final netlist | floorplan check; own scan-shift check beside Q3 | met |
| Routing, DRC, LVS | no violation | 0 router violations, DRC and LVS clean | sign-off Q3 `routing`, `drc`, `lvs` | met |
| RTL against netlist | equal | equal (7 of 7 items) | sign-off Q3 `rtl` | met |

Sign-off Q3 is the `signoff run signoff/wcb.toml -j 10 --record` of 13:04
to 13:46 on 2026-12-26 that `make signoff FLOW_THREADS=8
SIGNOFF_ARGS=--record` ran on the final database of the clean run Q3 (flow
from commit `8e17c39`, pending rows of `57391d8`). Its figures are in
`runs/signoff.csv`. Trial N1d's sign-off F6 gave the same figures (runs/r12).

## What is closed and what is open

The block is not signed off. In sign-off Q3 these checks pass: design,
size, structure, bench, coverage, mutants, gatesim, equiv, rtl, crossings,
placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics,
slack, electrical, sdc, constrained, exceptions and goals (lock, frozen,
antenna, rebuilt, levels, faults and record do not apply); clocks is open.
Of the own checks run beside it, scan-shift, xcheck, vt-mix, idle-power
(2.4%) and reset-bypass pass, and clock-tree fails on skew at SS.

CI (`bash .ci/run`) passes from a fresh clone of commit `bbb1697` with an
empty HOME: 4 passed, 0 failed, in 10 min 20 s at 4 threads (the sources
checks with coverage and mutants, the flow to global placement, the early
sign-off and the floorplan check). Later commits change only documents, run
records and sign-off rows.

Closed since F5, each in the flow or the documents of this commit
(runs/r08 unless named):

- Outline: north and south margins of 11 rows make the die 125.982 x
  176.310 um (22,212 um2, 1.3995:1) around the frozen core of 121.662 x
  170.370 um; pins, macros and the M6 and M8 straps keep their die
  positions. The floorplan check judges the die's height to width within
  0.5% of 1.4: on M9's placement all 9 of its items hold (die 1.3995:1,
  0.04% off), and on the bad database of `make check-floorplan-negative`,
  whose die is cut back to the old margins, die_aspect fails (0.96% off).
- Power grid: `flow/pdn.tcl` leaves out the 21 via stacks that came within
  the M7 spacing of the other net; the final stage only counts such vias and
  stops on one (it stopped on L1's database with 42).
- Repeatability: the scan stage freed its tie cells in an order that
  depended on object addresses, which changed later object ids and the
  placement. With that fixed, runs M9 and M10 wrote equal databases through
  global route at 8 threads.
- Data slew cause: the far loads' slew was almost all wire, and FF reads
  more than SS because the FF Liberty gives the same pins 20% more
  capacitance (section 4.1 of runs/r08). Buffers with more than 24 loads now
  get copies after placement repair and after the tree (placement repair
  left 84 and 77 loads in L1), and the global-route repair keeps 25% of
  slew margin. Q3's worst slew is 221.0 ps at FF, and electrical passes.
- Pick loop: its slack at SS is written at placement repair, after the
  tree, at global route and on the final parasitics (Q3: +106.6, +133.6,
  +92.5 and +84.9 ps; M9: +106.6, +135.6 and
  +89.6 ps through global route at `bba5098`), against the 40 ps that the
  early close change needs.
- Pipeline model: it now follows the RTL as built (strict writes take a tag
  entry, line takeover, last-write register of the previous edge, flush
  done one edge later), and `make model` passes every run (model run MC1,
  doc/models.rst); its counterexamples run on the RTL as bench
  `test=models`, an extra bench of the sign-off configuration.
- Gate-level power run: every bench run now passes on the routed netlist,
  both resets runs included, because the shim wires the ports straight
  through and the check's flop models apply an asynchronous reset at once.
  Load and idle power on L1's netlist are unchanged (31.622 and 0.665 mW,
  2.1%).
- Power figures: sign-off's 143.1 mW and the idle check's 31.6 mW load use
  the same workload window (431 to 2,431 ns of `test=workload`) at TT. The
  difference is the macros, 111.4 mW of sign-off's figure (72.4 mW from
  their Liberty view and 3.0 mW added for each of the 13 from the limits),
  which the idle check leaves out because its 15% limit is on
  standard-cell power (Skylark-WCB Sign-off Checks, section 6.1).

Open:

- Clock-pin slew at TT (sign-off `clocks`): 74.4 ps on 7 of 12,499 pins in
  Q3 (95.2 ps on 11 pins in F5). The tree stage gives each slot-gate leaf
  over 44 um a BUFx4 or BUFx8 for each group of flops within 40 um
  (`flow/clock_leaves.tcl`) and builds the tree without non-default rules,
  whose double-spaced root nets the global route had detoured between the
  slot gates (runs Q1, N1). The pins still over the limit sit on group nets
  that straddle a line macro column. Groups of 30 um cut at the widest gap,
  all behind BUFx8, cleared it in the clean run Q4 (50.6 ps), which then
  missed hold by 3.9 ps on one endpoint and was not kept (runs/r14).
- core_clk skew at SS (own clock-tree check): 121.0 ps in Q3 (487.3 to
  608.3 ps), 73.4 ps at FF; 113.6 ps in Q4. The flops behind the group
  buffers arrive last: one level deeper than the other leaves, and their
  routed tree is 20 ps slower than its global-route estimate while the rest
  gains 4.5 ps. Setup repair after the tree also swapped the hazard branch's
  clock cells to SLVT. A second balance on the global route brought trial T3
  to 37.2 ps there, but by raising the registers past the unit clock gates,
  whose enables then missed setup (u_drain.u_icg from the port axi_bvalid by
  26.6 ps); runs/r14 gives the trials and what a fix needs.
- The buffer round of the ECO stage (`ECO_FIX=1`) now routes its changed
  nets with every other net held (`flow/eco_route.tcl`, runs/r09): a trial
  of 20 cells on L1 reached 0 router markers in 11.5 minutes, but the
  router's checker then found 7 M3 corner-spacing markers beside the
  rerouted nets, so the round stays off by default.
- The late changes are built on Q3's routed base and routed clean, but not
  signed off (runs/r13). `make eco-flow-eco2 FLOW_OUT=<Q3's flow folder>`
  builds eco1 and then eco2 in 1 h 25 min at 4 threads: a proved edit
  search (`flow/eco_cones.py`, `flow/eco_edits.tcl`), legalization of new
  and swapped cells only, incremental global route and detailed route of
  the touched nets (`flow/eco_droute.tcl`), threshold swaps, final stage and
  GDS. eco1 adds 124 cells and swaps 54 in place, moves no other cell, and
  proves equal at 18,856 points; eco2 adds 28 cells (its 3 new flops hang
  on existing leaves and enter existing chains) and proves equal at 18,859
  points. Both route to 0 violations at 10.4 GB; setup +14.2 and +14.1 ps,
  hold +4.4 ps each (sign-off B1 and B3). Both sign-offs failed only on
  clocks, the TT clock-pin slew of Q3's frozen tree that no pending row
  then covered, and on record, which had no row for them; 28 checks pass in
  each, frozen, equiv, rtl, drc and lvs among them. With pending rows for
  both configurations, their recorded sign-offs G1 and G2 gave SIGNOFF OPEN,
  27 checks passing and clocks open, and their figures are in
  `runs/signoff.csv` (runs/r13, section 10). The first route pass covers the whole die and rewired 64 and 15
  untouched nets, one a cfg_clk tree net. `make handoff` wrote the views
  of both revisions, the base from Q3's flow folder and the changed one
  from eco2's (`HANDOFF_REV=eco`). The changes were not rebuilt on another
  base, and no release is made.
- The short core resets of test=resets (4 to 5 ns, below the 40 ns minimum)
  rest on the rule that a core reset of any length leaves the configuration
  handshake able to restart (specification, section 12.3).

The outline was fixed at RTL freeze. Later RTL changes need a reason from a
report, a review or a failing test; the two made since are listed with
their reasons in the specification, section 9.2.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the register-file simulation models |
| `eco/` | the late changes as patches and their make targets |
| `tb/`, `model/` | self-checking testbench and its reference model; `model/murphi/` the protocol and pipeline models |
| `constraints/` | SDC for the `func` and `scan` modes |
| `flow/` | synthesis, floorplan, power grid, scan, placement, clock tree, routing and final stages |
| `scripts/`, `tests/` | the project's own checks and their bad-input cases |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, review table, integration notes, models |
| `runs/` | run table and run records |

## Tools

The project needs the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD and OpenSTA, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout, SymbiYosys with ABC (reset-bypass proof),
rumur (Debian package, for `make model`
only), patch (for `make eco-bench`), NumPy (for the ECO stage's proof) and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Commands

| Command | What it does |
|---|---|
| `make bench` | `signoff run signoff/wcb.toml --only lock,design,bench` |
| `make model` | the two Murphi models (outside CI) |
| `make flow-place` | synthesis to global placement |
| `make flow-groute` | the flow to global route, with the clock-pin slew read at SS, TT and FF in both modes |
| `make flow-final` | the whole flow to the final database, DEF, netlist and SPEF; its ECO stage on the routed database makes threshold swaps of the late clock branches for core_clk skew, a buffer round of hold cells with a detailed route of their nets (`ECO_FIX=0` leaves it out), and threshold swaps for setup and hold (runs/r15) |
| `make flow-gds` | the GDS |
| `make signoff` | every stage of the base, then its sign-off run and own checks beside the scripted changes eco1 and eco2, then the sign-off runs and own checks of both revisions (`SIGNOFF_ARGS=--record` records the figures) |
| `make handoff` | GDS, LEF, timing models at SS, TT and FF, netlist, SPEF, resolved SDC of each mode and notes of a revision (`HANDOFF_REV`, default base) in build/handoff/REV |
| `make check-floorplan`, `make check-floorplan-negative` | the floorplan and scan check on the placed database, and the same check on a database with known faults, where it must fail |
| `make eco-bench` | the bench on patched copies of the base, eco1 and eco2 (`eco/eco.mk`) |
| `make eco-flow-eco1`, `make eco-flow-eco2` | the scripted late changes on the routed base (`FLOW_OUT`, the project's flow folder by default), each proved against its patched RTL (runs/r13) |
| `make own-checks-eco1`, `make own-checks-eco2` | the own checks on a revision, run from its patched copy on its flow folder |
| `bash .ci/run` | the CI test command: sources checks, flow to placement, early sign-off, floorplan check |
