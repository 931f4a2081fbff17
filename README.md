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

**Status: not signed off.** The figures below come from the runs named in
each row. The routed database was built from the flow of commit `ff09bf6`
(clock tree) and `229a12c` (final stage); the README and records are of the
commit that adds them. Open items stand in `signoff/pending`.

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that produced it. Runs are described in
`runs/runs.rst`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Ingress throughput | at least 0.99 beats per cycle | 1.0 | bench `test=workload`, sign-off F1 | met |
| Drain throughput | at least 0.99 lines per cycle | 1.0 | same | met |
| Closed line to AXI, uncontended | at most 10 cycles | 6 | bench `test=latency`, sign-off F1 | met |
| Synthesized cells | about 48,000 (56 slots chosen from 48 to 64) | 49,141 | sign-off F1 `size` | met |
| Placed setup slack at SS | within 50 ps of the period at placement | -32.2 ps | run P1 (runs/r02) | met |
| Setup at SS, 5% OCV, 30 ps uncertainty | 1.0 GHz | -23.9 ps (40 endpoints) | sign-off F1 `slack` | open |
| Hold at FF and TT, 8 ps uncertainty | no negative slack | -8.0 ps FF, -2.8 ps TT | sign-off F1 `slack` | open |
| Scan mode at 100 MHz | no negative slack | setup +785.7 ps; removal -120 ps at the reset synchronizers | sign-off F1 `slack` | open |
| core_clk skew at registers | at most 80 ps | 127.6 ps SS, 83.2 ps FF | own clock check on the routed database | open |
| Clock-pin slew (TT) | at most 60 ps | 116 ps on 68 pins | sign-off F1 `clocks` | open |
| Port budgets | 350/400 ps TL, 500 ps AXI, 4 ns register port | constrained as specified; port-register skew 52.3 ps against 50 ps on 3 registers | sign-off F1 `sdc`, `clocks` | open |
| Vt mix | SLVT at most 35% of cells | 8.3% | own Vt check on the routed database | met |
| Flops behind clock gates | at least 92% | 98.5% | own clock check on the routed database | met |
| Idle standard-cell power | at most 15% of full load | 2.0% (0.66 against 32.6 mW, TT) | own power check, run C4 | estimate, see below |
| Full-load power | none | 144.9 mW, of which 111.5 mW in the macros (estimate, typical-only macro views) | sign-off F1 `power` | recorded |
| Static IR drop | 3% per rail, 3 mW per macro | 6.93% VDD, 7.19% VSS, at the tag banks | sign-off F1 `ir` | open |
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
constrained, exceptions and goals. CI (`bash .ci/run`) passes from a fresh
clone: the sources checks, the flow to global placement, the early sign-off
and the floorplan check.

Open, each with its figure in `signoff/pending`:

- `slack`: setup misses by 23.9 ps on the drain's 56-way read of the line
  addresses, hold by 8.0 ps at FF on macro data pins, and in scan mode the
  reset synchronizer flops, which scan_mode bypasses, miss removal.
- `clocks` and the own skew check: the tree builder balances the gated
  branches under two levels of clock gates coarsely (127.6 ps at SS against
  80 ps), and 68 leaf pins have slow clock edges.
- `electrical`: 10 pins over the slew limit by at most 5 ps.
- `ir`: 7.2% static drop at the tag banks against 3%.
- `record`: no passing whole run has been recorded yet.
- The own scan shift check shifts every chain correctly on the final netlist,
  but fails on membership, because the chain report in the build folder comes
  from a later placement run than the routed database.
- The own idle-power figure comes from a gate-level run with the kit's flop
  models, which Verilator orders so that some captures see new data, so it
  is not yet trusted.
- The two late changes (early close and the no-free-way flag) are not built.
- The pipeline model checks a variant of the lookup that differs from the
  RTL in three details (doc/models.rst, section 6.2): the RTL's strict
  writes take a tag entry, its last-allocation register follows the previous
  edge, and its flush completes one edge later. The bench covers the RTL as
  built.
- Each combining deadline became a register of its own in the RTL after the
  run on the globally routed database failed `rtl` on their names (runs/r04).
  With that change, sign-off F1 passes `rtl` on the routed database.

RTL freeze is declared with this outline: the die is 125.98 um by 174.69 um
(22,008 um2), the core 121.66 um by 170.37 um. Later RTL changes need a reason
from a report, a review or a failing test.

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
Verilator 5, Icarus Verilog, KLayout, rumur (Debian package, for `make model`
only) and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Commands

| Command | What it does |
|---|---|
| `make bench` | `signoff run signoff/wcb.toml --only lock,design,bench` |
| `make model` | the two Murphi models (outside CI) |
| `make flow-place` | synthesis to global placement |
| `make flow-final` | the whole flow to the final database, DEF, netlist and SPEF |
| `make flow-gds` | the GDS |
| `make signoff` | every stage, then the whole sign-off run and the project's own checks |
| `bash .ci/run` | the CI test command: sources checks, flow to placement, early sign-off, floorplan check |
