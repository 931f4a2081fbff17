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
each row, on the RTL and flow of commit `229a12c`. Open items stand in
`signoff/pending`.

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that produced it. Runs are described in
`runs/runs.rst`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Ingress throughput | at least 0.99 beats per cycle | 1.0 | bench `test=workload`, sign-off of 2026-12-25 03:36 | met |
| Drain throughput | at least 0.99 lines per cycle | 1.0 | same | met |
| Closed line to AXI, uncontended | at most 10 cycles | 6 | bench `test=latency`, same | met |
| Synthesized cells | about 48,000 (56 slots chosen from 48 to 64) | 49,141 | sign-off `size`, same | met |
| Outline | 1.4:1 taller than wide, 46% | 121.66 x 170.37 um core, 1.400:1, 46.0% | floorplan check in CI | met |
| Pin edges and layers | TL west, AXI east, rest south; signals M2 to M7 | 719 west, 662 east, 111 south, none above M7 | floorplan check in CI | met |
| Scan | 16 chains, one clock each | 16 chains, 147 to 824 flops | floorplan check, scan shift check (R02 database) | met |
| Flops behind clock gates | at least 92% | 98.5% | own clock check, clock-tree run C4 | met |
| SLVT share | at most 35% | 8.2% | own Vt check, run C4 | met |
| Idle standard-cell power | at most 15% of full load | 2.0% (0.66 against 32.6 mW, TT, parasitics from placement) | own power check, run C4 | met, estimate |
| core_clk skew at registers | at most 80 ps | 115 ps at SS, 75 ps at FF | own clock check, run C4 | open |
| Setup at SS, 5% OCV, 30 ps uncertainty | 1.0 GHz | +0.08 ps at global route (flow estimate) | route run R1 | open: no detailed route yet |
| Hold at FF, 8 ps uncertainty | no negative slack | +2.0 ps at global route (flow estimate) | route run R1 | open: no detailed route yet |
| Port budgets | 350/400 ps TL, 500 ps AXI, 4 ns register port | constrained and checked by `sdc` at placement | early sign-off in CI | open: judged on the routed layout |
| Static IR drop | 3% per rail, 3 mW per macro | not measured | | open |
| Routing, DRC, LVS | no violation | DRC 0 on the stream of the global-route database, detailed route not finished | sign-off of 2026-12-25 03:36 | open |

## What is closed and what is open

These sign-off checks pass in the run of 2026-12-25 03:36 (`build/so_gr`,
on the globally routed database): lock, design, bench, coverage (100% of
lines, 99.6% of branches), mutants (29 of 30, 18 of 20), gatesim, size, equiv,
structure, crossings, placement, macros, grid, antenna and drc. CI
(`bash .ci/run`) passes from a fresh clone: the sources checks, the flow to
global placement, the early sign-off (sdc, constrained, exceptions, taps)
and the floorplan check.

Open, each with its row in `signoff/pending`:

- Detailed routing had not converged when these figures were taken
  (1,948 violations after the third pass), so routing, LVS, extraction and
  every timing, power and IR check have no verdict on a routed layout.
- `rtl`: the combining deadlines `deadline_q` lose their per-slot names in
  synthesis, so the netlist's registers do not pair with the RTL's (runs/r04).
- Clock skew at the slow corner is 115 ps against 80 ps. Gated branches
  under two levels of clock gates are balanced coarsely by the tree builder.
- `record`: no whole run on a routed layout has been recorded yet.
- The two late changes (early close and the no-free-way flag) are not built.
- The pipeline model checks a variant of the lookup that differs from the
  RTL in three details (doc/models.rst, section 6.2): the RTL's strict
  writes take a tag entry, its last-allocation register follows the previous
  edge, and its flush completes one edge later. The bench covers the RTL as
  built.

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
