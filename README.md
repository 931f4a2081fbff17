# Skylark-WCB

Skylark-WCB is the posted-write combining buffer of a PCIe Gen5 x16 inference
accelerator. It takes posted memory writes from the controller's transaction
layer, merges writes to the same 64-byte line while the line is open, keeps
PCIe posted-write ordering with a dependency matrix and an age triangle, and
drains each closed line to the NoC as one AXI4 write with strobes. It is one
flat block, `wcb`, in ASAP7 at 1.0 GHz, with 56 line slots, 13 register-file
macros and a 100 MHz register port.

<img src="doc/images/layout.png" width="300" alt="wcb layout">

The picture is the final layout of run L1 from the final stage of sign-off
run F4 (F5's final stage gave the same figures), made by `flow/image.tcl`
(`make flow-image`, cut to 400 pixels). The hazard matrix fills the north; the tag banks and the three line-macro
columns sit in the south (column 2 mirrored, back to back with column 1),
with the transaction-layer pins on the west edge and AXI on the east.

**Status: not signed off.** Run L1 went from an empty build folder at commit
`cdab28e` through synthesis, placement, clock tree, global and detailed
routing (clean after six passes, 1 h 41 min) to sign-off run F3, unattended
by `make signoff SIGNOFF_ARGS=--record` (2 h 39 min). The latest verdict is
sign-off run F5: `make signoff SIGNOFF_ARGS=--record` at commit `ecb68ad` on
L1's routed database (every stage up to routing kept its checksum; the ECO
stage's threshold swaps, the final stage with its supply via clean-up, the
stream, the sign-off and the own checks ran again). F5's verdict is SIGNOFF
OPEN: 25 checks pass, and clocks and electrical stay open on clock-pin slew
at TT (11 pins) and data slew (63 pins at SS), each covered by its row in
`signoff/pending`. Each row below names the run behind its figure.

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that produced it. Runs are described in
`runs/runs.rst`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Ingress throughput | at least 0.99 beats per cycle | 1.0 | bench `test=workload`, sign-off F5 | met |
| Drain throughput | at least 0.99 lines per cycle | 1.0 | same | met |
| Closed line to AXI, uncontended | at most 10 cycles | 6 | bench `test=latency`, sign-off F5 | met |
| Synthesized cells | about 48,000 (56 slots chosen from 48 to 64) | 48,114 | sign-off F5 `size` (48,127 in the flow's count) | met |
| Placed setup slack at SS | within 50 ps of the period at placement | -1.8 ps | run L1 repair stage (runs/r07) | met |
| Setup at SS, 5% OCV, 30 ps uncertainty | 1.0 GHz | +22.1 ps | sign-off F5 `slack` | met |
| Hold at FF and TT, 8 ps uncertainty | no negative slack | +8.4 ps FF, +19.3 ps TT, both modes | sign-off F5 `slack` | met |
| Scan mode at 100 MHz | no negative slack | setup +827.6 ps, hold +8.4 ps | sign-off F5 `slack` | met |
| core_clk skew at registers | at most 80 ps | 86.1 ps SS (macro read clock at 481.0 ps), 58.8 ps FF | own clock check beside F5 | open |
| Clock-pin slew (TT) | at most 60 ps | 95.2 ps on 11 of 12,499 pins | sign-off F5 `clocks` | open |
| Port budgets | 350/400 ps TL, 500 ps AXI, 4 ns register port | constrained as specified; port-register skew 33.2 ps against 50 ps | sign-off F5 `sdc`, `clocks` | met |
| Electrical slew | 320 ps | 393 ps at SS on 63 pins, 411 ps at FF on 82 pins | sign-off F5 `electrical` | open |
| Vt mix | SLVT at most 35% of cells | 8.3% | own Vt check beside F5 | met |
| Flops behind clock gates | at least 92% | 98.5% | own clock check beside F5 | met |
| Idle standard-cell power | at most 15% of full load | 2.1% (0.665 against 31.622 mW, TT) | own power check on the final netlist of L1, beside F5 | met |
| Full-load power | none | 143.1 mW (estimate, typical-only macro views) | sign-off F5 `power` | recorded |
| Static IR drop | 3% per rail, 3 mW per macro | 1.60% VDD, 1.56% VSS | sign-off F5 `ir` | met |
| Outline | 1.4:1 taller than wide, 46% | core 121.66 x 170.37 um, 1.400:1, 45.4% at floorplan | floorplan check in CI | met |
| Pin edges and layers | TL west, AXI east, rest south; signals M2 to M7 | 719 west, 662 east, 111 south; none above M7 | floorplan check, sign-off F5 `routing` | met |
| Scan | 16 chains, one clock each | 16 chains of 147 to 824 flops, each shifts its length on the final netlist | floorplan check; own scan-shift check beside F5 | met |
| Routing, DRC, LVS | no violation | 0 router violations, 0 DRC violations (31,929 markers in rules that stock blocks break, not judged), LVS clean | sign-off F5 `routing`, `drc`, `lvs` | met |
| RTL against netlist | equal | equal (7 of 7 items) | sign-off F5 `rtl` | met |

Sign-off F5 is `signoff run signoff/wcb.toml -j 10 --record` of 2026-12-25
22:33 to 23:04 on the final database of run L1, started by `make signoff
SIGNOFF_ARGS=--record` at commit `ecb68ad`. Its figures are in
`runs/signoff.csv`. Sign-off F4 (commit `8b9282f`, `ECO_FIX=0`) gave the
same figures; it failed slack only on a stale pending row (runs/r07).

## What is closed and what is open

The block is not signed off. In sign-off F5 these checks pass: design,
size, structure, bench, placement, grid, crossings, equiv, macros,
parasitics, slack, corners, coverage, lvs, power, routing, ir, gatesim, drc,
mutants, rtl, constrained, exceptions, sdc and goals (lock, frozen, antenna,
rebuilt, levels and faults do not apply); clocks and electrical are open.
Of the own checks run beside it, scan-shift, xcheck, vt-mix, idle-power
(2.1%) and reset-bypass pass, and clock-tree fails on skew at SS. CI (`bash
.ci/run`) passes from a fresh clone of commit `ecb68ad` with an empty HOME (4 passed, 0 failed, 10 min 56 s at 4 threads): the
sources checks with coverage and mutants, the flow to global placement, the
early sign-off and the floorplan check.

Against F2, run L1 routes clean unattended: 16 um channels on the pin side
of the line columns (column 2 mirrored), lower layers derated more at global
route, and per-slot line address registers (which also made the rtl check
pass) took the router's first pass from 37,246 markers to 24,799 and its
end from 588 markers after nine passes to none after six (runs/r07).

Open:

- Clock-pin slew at TT: 95.2 ps on 11 pins of three clock leaves, whose
  flops of a slot's line address spread over up to 52 um (sign-off F5).
- Data slew: 63 pins over 320 ps at SS (82 at FF), on the loads of two
  buffers that placement repair put on nets of 84 and 77 loads in
  u_ingress, of one 56-load net to the line address registers, and of one
  long single-load net (sign-off F5).
- The ECO stage's buffer round (`ECO_FIX=1`; off by default again after
  run E1) picks copies of the drivers for those leaves and nets and a repeater for
  the single-load net (11 cells on L1). Its detailed route on L1's routed
  database (run E1, runs/r07, section 6) kept about 1,150 M1 and M2 spacing
  markers from its first pass on (3,129, 1,306, then 1,279) and was stopped
  in its third pass; the cause is not found. With the default `ECO_FIX=0`,
  `make signoff` runs F4's flow.
- core_clk skew at SS: 86.1 ps against 80 ps in the own clock check; line
  macro 7's read clock arrives at 481.0 ps behind four delay cells of the
  tree builder's macro branch, the latest flops at 474.8 ps and the earliest
  at 394.9 ps (runs/r07).
- `flow/pdn.tcl` places via stacks over the line columns that reach the
  other net's M7 straps; the final stage removes them (21 stacks, 63 vias on
  L1) and checks that the grid stays connected. The source of the stacks is
  not yet changed.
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
the two made since are listed with their reasons in the specification,
section 9.2.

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
| `make flow-final` | the whole flow, with the threshold-swap ECO (`ECO_FIX=1` adds the buffer round, not yet routed clean), to the final database, DEF, netlist and SPEF |
| `make flow-gds` | the GDS |
| `make signoff` | every stage, then the whole sign-off run and the project's own checks side by side (`SIGNOFF_ARGS=--record` records the figures) |
| `make handoff` | GDS, LEF, timing models at SS, TT and FF, netlist, SPEF and SDC of the base revision in build/handoff/base |
| `bash .ci/run` | the CI test command: sources checks, flow to placement, early sign-off, floorplan check |
