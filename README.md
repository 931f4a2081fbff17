# Skylark-WCB

Skylark-WCB is the posted-write combining buffer of a PCIe Gen5 x16 inference
accelerator. It takes posted memory writes from the controller's transaction
layer, merges writes to the same 64-byte line while the line is open, keeps
PCIe posted-write ordering with a dependency matrix and an age triangle, and
drains each closed line to the NoC as one AXI4 write with strobes. It is one
flat block, `wcb`, in ASAP7 at 1.0 GHz, with 56 line slots, 13 register-file
macros and a 100 MHz register port.

<img src="doc/images/layout.png" width="300" alt="wcb layout">

The picture is the final layout of run K1, made by `make flow-image`
(`flow/image.tcl`, cut to 400 pixels). Its detailed routing was stopped after
three passes, so it still holds router markers. The hazard matrix fills the
north; the tag banks and the three line-macro columns sit in the south, with
the transaction-layer pins on the west edge and AXI on the east.

**Status: not signed off.** Sign-off run F2 (2026-12-25 16:17) is the first
verdict of `make signoff SIGNOFF_ARGS=--record` from a clean checkout: run K1
started from an empty build folder at commit `4279a22`, its detailed routing
was resumed from its saved global-route database and bounded at three passes
(runs/r06), and the ECO, final, GDS and sign-off stages ran at commit
`6fdc381`, whose stage inputs up to routing are those of `4279a22`. The
verdict is SIGNOFF FAIL: 19 checks pass; rtl, routing, drc and lvs fail;
slack, clocks and electrical stay open; ir and record failed only because
their pending rows no longer matched a miss, and are removed. Each row below
names the run behind its figure. Open items stand in `signoff/pending`.

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that produced it. Runs are described in
`runs/runs.rst`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Ingress throughput | at least 0.99 beats per cycle | 1.0 | bench `test=workload`, sign-off F2 | met |
| Drain throughput | at least 0.99 lines per cycle | 1.0 | same | met |
| Closed line to AXI, uncontended | at most 10 cycles | 6 | bench `test=latency`, sign-off F2 | met |
| Synthesized cells | about 48,000 (56 slots chosen from 48 to 64) | 48,111 | sign-off F2 `size` (48,124 in the flow's count) | met |
| Placed setup slack at SS | within 50 ps of the period at placement | +3.7 ps | run K1 repair stage (runs/r05) | met |
| Setup at SS, 5% OCV, 30 ps uncertainty | 1.0 GHz | -7.9 ps on 3 of 26,696 endpoints (-12.8 ps in all) | sign-off F2 `slack` | open |
| Hold at FF and TT, 8 ps uncertainty | no negative slack | +5.2 ps FF, +11.7 ps TT, both modes | sign-off F2 `slack` | met |
| Scan mode at 100 MHz | no negative slack | setup +832.5 ps, hold +5.2 ps, recovery +7.9 ns | sign-off F2 `slack` | met |
| core_clk skew at registers | at most 80 ps | 181.0 ps SS, 158.1 ps FF on the unfinished routing of K1 | own clock check beside F2 | open |
| Clock-pin slew (TT) | at most 60 ps | 344.8 ps on 1,027 of 12,499 pins, on the unfinished routing | sign-off F2 `clocks` | open |
| Port budgets | 350/400 ps TL, 500 ps AXI, 4 ns register port | constrained as specified; port-register skew 65.0 ps at SS against 50 ps on 2 registers | sign-off F2 `sdc`, `clocks` | open |
| Vt mix | SLVT at most 35% of cells | 9.5% | own Vt check on the final database of K1 | met |
| Flops behind clock gates | at least 92% | 98.5% | own clock check on the final database of K1 | met |
| Idle standard-cell power | at most 15% of full load | 2.2% (0.702 against 31.393 mW, TT) | own power check on the final netlist of K1, beside F2 | met |
| Full-load power | none | 143.3 mW (estimate, typical-only macro views) | sign-off F2 `power` | recorded |
| Static IR drop | 3% per rail, 3 mW per macro | 1.79% VDD, 1.56% VSS | sign-off F2 `ir` | met |
| Outline | 1.4:1 taller than wide, 46% | core 121.66 x 170.37 um, 1.400:1, 46.0% | floorplan check in CI | met |
| Pin edges and layers | TL west, AXI east, rest south; signals M2 to M7 | 719 west, 662 east, 111 south; none above M7 | floorplan check, sign-off F2 `routing` | met |
| Scan | 16 chains, one clock each | 16 chains of 147 to 824 flops, each shifts its length on the final netlist | floorplan check; own scan-shift check on K1 | met |
| Routing, DRC, LVS | no violation | 5,542 routing violations and 796 shorts, 192 DRC markers, 346 LVS shorts, no open | sign-off F2 | open |
| RTL against netlist | equal | 76 of 11,224 registers differ, 16 macro inputs undecided; outputs, clocks and resets equal | sign-off F2 `rtl` | open |

Sign-off F2 is `signoff run signoff/wcb.toml -j 10 --record` of 2026-12-25
15:50 to 16:17 on the final database of run K1, started by `make signoff`.
Its figures are in `runs/signoff.csv`.

## What is closed and what is open

The block is not signed off. In sign-off F2 these checks pass: design,
bench, coverage, mutants, gatesim, size, equiv, structure, crossings,
placement, macros, grid, power, corners, parasitics, sdc, constrained,
exceptions and goals (lock, frozen, antenna, rebuilt, levels and faults do
not apply). Of the own checks run beside it by `make signoff`, scan-shift,
xcheck, vt-mix, idle-power and reset-bypass pass, and clock-tree fails on
skew; ir and record failed only on their stale pending rows, with
every other item passing. Against F1, IR drop now meets its limit with the
macro grids (1.79% against 6.93%), hold passes at every corner (+5.2 ps against -8.0 ps), and
setup misses by 7.9 ps on 3 endpoints instead of 23.9 ps on 40. CI (`bash
.ci/run`) passes from a fresh clone of commit `797a03a` with an empty HOME
(4 passed, 0 failed): the sources checks with coverage and mutants, the flow
to global placement, the early sign-off and the floorplan check.

Open:

- Detailed routing does not converge on the layout of K1. The first attempt
  went from 37,246 markers to 588 in nine passes, each of the last four
  removing 5 to 18% in 13 to 19 minutes, and was stopped (runs/r06). The
  router's marker report of the first three passes puts 56% of the markers
  in the two channels west of line columns 0 and 1 (10 and 14 um wide),
  which carry the macros' pin wires, and 27% in the hazard region.
  Sign-off F2 ran on the routing stopped after three passes, so routing, drc
  and lvs fail, and clock slew, electrical slew and skew read the detours of
  the unfinished nets. The routed figures of the tree are not measured.
- `rtl`: the netlist names u_slot_ctl.line_q as line_q[0][n] and
  line_q[1][n] since the drain change, 1,279 RTL registers find no partner
  and 76 registers' next states differ. F1 passed this check on the netlist
  of R1. Bench, gatesim and equiv pass on the same netlist. The cause is not
  yet found.
- Setup misses by 7.9 ps at SS on u_lookup.s2_match_slot[0] to
  u_hazard.ready_q[24]; the ECO's threshold swaps took the flow's figure
  from -31.8 to -21.8 ps.
- Port-register skew is 65.0 ps at SS on 2 of 2,576 registers.
- The ECO stage has a buffer round for hold and clock-pin slew
  (`ECO_FIX=1`), off by default; K1 did not use it. Its picks match sign-off
  F1's figures on the routed database of R1, but its detailed route there
  reached 2,000 markers in the first pass and 1,277 in the third (about 26
  minutes a pass) and then stopped with DRT-1231 on a pin of an untouched
  net (runs/r06). It is not usable as it stands.
- Two starts of the same commit at the same thread count placed the design
  differently (runs/r06, run K2), so runs do not repeat exactly here.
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
- Two runs stay out of the gate-level power run: both resets runs fail there
  at their first check, because the power shim's 50 ps port delays move the
  outputs past the bench's sample point.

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
| `make flow-final` | the whole flow, with the threshold-swap ECO (`ECO_FIX=1` adds the buffer round), to the final database, DEF, netlist and SPEF |
| `make flow-gds` | the GDS |
| `make signoff` | every stage, then the whole sign-off run and the project's own checks side by side (`SIGNOFF_ARGS=--record` records the figures) |
| `make handoff` | GDS, LEF, timing models at SS, TT and FF, netlist, SPEF and SDC of the base revision in build/handoff/base |
| `bash .ci/run` | the CI test command: sources checks, flow to placement, early sign-off, floorplan check |
