# Skylark-WCB

Skylark-WCB is the posted-write combining buffer of a PCIe Gen5 x16 inference
accelerator. It takes posted memory writes from the controller's transaction
layer, merges writes to the same 64-byte line while the line is open, keeps
PCIe posted-write ordering with a dependency matrix and an age triangle, and
drains each closed line to the NoC as one AXI4 write with strobes. It is one
flat block, `wcb`, in ASAP7 at 1.0 GHz, with 56 line slots, 13 register-file
macros and a 100 MHz register port.

<img src="doc/images/layout.png" width="300" alt="wcb layout">

The picture is the routed layout of run R1, made by `make flow-image`
(`flow/image.tcl`, cut to 400 pixels). The hazard matrix fills the north;
the tag banks and the three line-macro columns sit in the south, with the
transaction-layer pins on the west edge and AXI on the east.

**Status: not signed off.** The last whole sign-off run, F1, judged the
routed database of run R1, built from the flow of commit `ff09bf6` (clock
tree) and `229a12c` (final stage). The closure changes of runs/r05 (drain
line read, macro power grids, clock balancing, repair margins, scan removal
exception, threshold-swap ECO) came after it. Their clean rebuild, run K1
(`make signoff` from an empty build folder), was in detailed routing when
these figures were written, so no sign-off run judges them yet. Each row
names the run behind its figure. Open items stand in `signoff/pending`.

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that produced it. Runs are described in
`runs/runs.rst`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Ingress throughput | at least 0.99 beats per cycle | 1.0 | bench `test=workload`, sign-off F1 | met |
| Drain throughput | at least 0.99 lines per cycle | 1.0 | same | met |
| Closed line to AXI, uncontended | at most 10 cycles | 6 | bench `test=latency`, sign-off F1 | met |
| Synthesized cells | about 48,000 (56 slots chosen from 48 to 64) | 48,124 | flow synthesis of run K1 (49,141 in sign-off F1) | met |
| Placed setup slack at SS | within 50 ps of the period at placement | +3.7 ps | run K1 repair stage (runs/r05) | met |
| Setup at SS, 5% OCV, 30 ps uncertainty | 1.0 GHz | -23.9 ps (40 endpoints) in F1; +6.7 ps flow estimate at global route of K1 | sign-off F1 `slack`; run K1 | open |
| Hold at FF and TT, 8 ps uncertainty | no negative slack | -8.0 ps FF, -2.8 ps TT in F1; +15.0 ps flow estimate at global route of K1 | sign-off F1 `slack`; run K1 | open |
| Scan mode at 100 MHz | no negative slack | setup +785.7 ps; removal -120 ps at the reset synchronizers in F1, now excepted with the reset-bypass proof | sign-off F1 `slack`; early sign-off of K1 (`sdc`, `constrained`, `exceptions` pass) | open |
| core_clk skew at registers | at most 80 ps | 127.6 ps SS, 83.2 ps FF on R1; 70.9 ps SS on the tree database of K1 (parasitics from placement) | own clock check | open |
| Clock-pin slew (TT) | at most 60 ps | 116 ps on 68 pins | sign-off F1 `clocks` | open |
| Port budgets | 350/400 ps TL, 500 ps AXI, 4 ns register port | constrained as specified; port-register skew 52.3 ps against 50 ps on 3 registers | sign-off F1 `sdc`, `clocks` | open |
| Vt mix | SLVT at most 35% of cells | 8.3% | own Vt check on the routed database | met |
| Flops behind clock gates | at least 92% | 98.5% | own clock check on the routed database | met |
| Idle standard-cell power | at most 15% of full load | 2.0% (0.664 against 32.985 mW, TT) | own power check on the routed netlist of R1, race-free flop models | met on R1 |
| Full-load power | none | 144.9 mW, of which 111.5 mW in the macros (estimate, typical-only macro views) | sign-off F1 `power` | recorded |
| Static IR drop | 3% per rail, 3 mW per macro | 6.93% VDD, 7.19% VSS, at the tag banks in F1; 1.03% with the macro grids in the flow's own analysis of the placed database (7.50% with the old grid) | sign-off F1 `ir`; runs/r05 | open |
| Outline | 1.4:1 taller than wide, 46% | core 121.66 x 170.37 um, 1.400:1, 46.0% | floorplan check in CI | met |
| Pin edges and layers | TL west, AXI east, rest south; signals M2 to M7 | 719 west, 662 east, 111 south; none above M7 | floorplan check, sign-off F1 `routing` | met |
| Scan | 16 chains, one clock each | 16 chains of 147 to 824 flops | floorplan check; scan shift on the final netlist | met, see below |
| Routing, DRC, LVS | no violation | 0 router violations, DRC 0 (27,406 markers in stock rules), LVS clean | sign-off F1 | met |

Sign-off F1 is `signoff run signoff/wcb.toml` of 2026-12-25 04:30 on the
routed database of run R1 (verdict SIGNOFF FAIL before its pending rows were
pruned, 15 checks passed).

## What is closed and what is open

The block is not signed off. In sign-off F1 these checks pass: lock,
design, bench, coverage (100% of lines, 99.6% of branches), mutants (28 of
30, 18 of 20), gatesim, size, equiv, rtl, structure, crossings, placement,
macros, grid, routing, power, drc, lvs, corners, parasitics, sdc,
constrained, exceptions and goals. Since then the bench catches every
mutant of the seeded draw (30 of 30, 20 of 20 in control logic; coverage
100% of lines, 99.6% of branches, run of 2026-12-25 08:30), and gatesim
passes with the new bench on the netlist of R1. CI (`bash .ci/run`) passes
from a fresh clone of commit `d9d1b2c` with an empty HOME (4 passed, 0
failed): the sources checks with coverage and mutants, the flow to global
placement, the early sign-off and the floorplan check.

The closure changes answer each miss of F1 (runs/r05): the drain reads the
line address with the one-hot grant, the macros get their own M5 to M7
straps, the clock tree is padded to a 56 ps window, repair keeps 25 ps of
setup and 15 ps of hold margin, the scan SDC drops the removal check at the
bypassed synchronizer stages behind the own reset-bypass proof, and a
scripted ECO swaps threshold flavours on the routed database. Their figures
so far are flow estimates. They stay open until a sign-off run judges them:

- `slack`, `clocks`, `electrical` and `ir`, with the figures of F1 in
  `signoff/pending`.
- `record`: runs/signoff.csv is written by the first whole run with
  `--record`.
- `make signoff` from a clean checkout has not yet reached a verdict. Run K1
  started from an empty build folder at commit `4279a22` (every stage input
  is unchanged up to the current commit) and was in detailed routing, at
  900 markers in its sixth pass (37,246 after the first) at 10:52, when this
  was written; the run ends with the session. Its global route left no
  overflow, and the 6,767 hold buffers of the 15 ps margin and 15% more wire
  than run R1 are the likely cause of the slow convergence (runs/r05).
- The own clock-tree check reads 70.9 ps of skew at SS on the tree database
  of K1 with parasitics from placement; the routed figure is not measured.
- The clock-pin slew at TT depends on leaf spread. Swapping the leaf drivers
  to SLVT on R1 moved the worst slow-corner slew only from 119.3 to 116.6 ps,
  so the ECO does not do it, and smaller leaves are the fix in the tree.
- The own idle-power check now uses race-free flop models; on R1 the
  workload and seven other bench runs pass on the netlist, and both resets
  runs fail at their first check because the power shim's 50 ps port delays
  move the outputs past the bench's sample point.
- The ECO fixes setup only: hold paths hold no SLVT cell to swap, so hold
  rests on the 15 ps margin of the flow.
- The two late changes (early close and the no-free-way flag) are not built,
  so `make handoff` writes the base revision only.
- The pipeline model checks a variant of the lookup that differs from the
  RTL in three details (doc/models.rst, section 6.2): the RTL's strict
  writes take a tag entry, its last-allocation register follows the previous
  edge, and its flush completes one edge later. The bench covers the RTL as
  built.
- The short core resets of test=resets (4 to 5 ns, below the 40 ns minimum)
  rest on the rule that a core reset of any length leaves the configuration
  handshake able to restart (specification, section 12.3).

RTL freeze is declared with this outline: the die is 125.98 um by 174.69 um
(22,008 um2), the core 121.66 um by 170.37 um, fixed in `flow/floorplan.tcl`.
Later RTL changes need a reason from a report, a review or a failing test;
the one made since is listed with its reason in the specification, section
9.2.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the register-file simulation models |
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
only) and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Commands

| Command | What it does |
|---|---|
| `make bench` | `signoff run signoff/wcb.toml --only lock,design,bench` |
| `make model` | the two Murphi models (outside CI) |
| `make flow-place` | synthesis to global placement |
| `make flow-final` | the whole flow, with the threshold-swap ECO, to the final database, DEF, netlist and SPEF |
| `make flow-gds` | the GDS |
| `make signoff` | every stage, then the whole sign-off run and the project's own checks side by side (`SIGNOFF_ARGS=--record` records the figures) |
| `make handoff` | GDS, LEF, timing models at SS, TT and FF, netlist, SPEF and SDC of the base revision in build/handoff/base |
| `bash .ci/run` | the CI test command: sources checks, flow to placement, early sign-off, floorplan check |
