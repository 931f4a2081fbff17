# Skylark-WCB

Skylark-WCB is the posted-write combining buffer of a PCIe Gen5 x16
accelerator: it merges posted writes to one 64-byte line while the line is
open, keeps PCIe posted-write order with a 56 x 56 hazard matrix and an age
triangle, and drains each closed line to the NoC as one AXI4 write with
strobes. One flat block, `wcb`, in ASAP7 at 1.0 GHz: 56 line slots, 13
register-file macros, a 100 MHz register port.

<img src="doc/images/layout.png" width="240" alt="wcb layout">

## Targets and results

Base: sign-off of clean run Q11 at commit `01e29a8` (release 1.0.1; the
same databases as release 1.0's). ECO'd: eco2, which holds both late
changes, sign-off G10 of the same run. Setup and skew at SS with 5% OCV;
runs in `runs/runs.rst`. Rows marked est. are estimates: every path through
a register file is timed on its typical-only Liberty with a 10% derate.

| Target | Limit | Base | ECO'd | Source |
|---|---|---|---|---|
| Ingress, drain throughput | 0.99 per cycle | 1.0, 1.0 | 1.0, 1.0 | bench |
| Closed line to AXI | 10 cycles | 6 | 6 | bench |
| Cells | about 48,000 | 48,114 | 48,421 | `size` |
| Setup, 1.0 GHz (est.) | 0 ps | +13.9 ps | +13.4 ps | `slack` |
| Hold FF / TT (est.) | 0 ps | +4.0 / +13.6 ps | +4.1 / +13.8 ps | `slack` |
| Scan, 100 MHz, setup / hold (est.) | 0 ps | +775.6 / +4.0 ps | +762.5 / +4.1 ps | `slack` |
| core_clk skew SS / FF | 80 ps | 69.5 / 62.0 ps | 70.1 / 61.9 ps | own check |
| Clock-pin slew, TT | 60 ps | 50.6 ps | 50.5 ps | `clocks` |
| Electrical slew | 320 ps | 296.4 ps | 297.0 ps | `electrical` |
| SLVT share | 35% | 8.6% | 8.6% | own check |
| Gated flops | 92% | 98.5% | 98.5% | own check |
| Idle power | 15% of load | 2.4% | 2.4% | own check |
| IR drop | 3% | 1.60% | 1.60% | `ir` |
| Outline | 1.4:1 | 1.3995:1 | frozen | `size` |
| Starting utilization | 46% | 49.8%, missed (U1) | frozen | own check |
| Route, DRC, LVS | clean | clean | clean | `routing`, `drc`, `lvs` |
| RTL = netlist | equal | equal | equal | `rtl`, `equiv` |
| Change size | 150 added, 2% moved | - | eco1 124 / 45, eco2 30 / 0 (limits 150, 1,325) | `goals` |

## Status

Not met: starting utilization, 49.8% against the specification's 46% (run
U1, runs/r21). The core was sized from the synthesized netlist, whose flops
are plain; the scan swap before placement enlarges 12,495 of them, and the
outline stays frozen. The miss stands in `signoff/pending`, so the block is
not signed off at every target.

The sign-off command passes release 1.0.1: release commit `01e29a8`, tag
`release-1.0.1` on the commit that records it. One `make signoff
FLOW_THREADS=8 SIGNOFF_ARGS=--record` from an empty build folder in a fresh
clone of `01e29a8` (clean run Q11, 4 ECO and 6 sign-off threads, 3 h 42 min)
built base, eco1 and eco2 and gave SIGNOFF PASS on all three with every own
check passing; the `--release` runs W8, W9 and W10 passed on its databases
and `make handoff` wrote base and eco views (runs/r20). The base and eco1
are release 1.0's databases (same bytes). Each late change ends with the
clock restore, and its recipe fails on a rewired clock net without a listed
release. DRC: base seeds 1 to 72 pass, every seed run on the revisions
passes (runs/r19, r20). CI passes from a fresh clone of `2037be7` (5 of 5).
History of release 1.0: runs/r18.

Open, each with its record:

- The clock tree is put back after the change's route, not held during
  it (the held route did not converge, runs/r19, section 3); eco2's clock
  root `clknet_0_cfg_clk_regs` stays rewired as a listed release: the new
  flop's SE pin lies under its M2 wire, and the release comes from the
  router's checker, since the router reports no marker against held
  wiring (runs/r20, section 2).
- ECO route rewires untouched signal nets: eco1 73 (within 11.4 um), eco2
  15 (within 1.4 um) (runs/r20, section 3).
- Base buffer round rewires 2 untouched signal nets (runs/r19, section 4).
- DRC windows never drawn: 12 of the base's 234 (11 without standard cells
  or under line macros, and (9, 0) with 7 cells), and (9, 0) of eco2's 70
  routed-wire windows; eco1's 96 all drawn (runs/r19, r20).
- Skew met by post-route threshold swaps, not by the tree stage (runs/r15, section 3).
- Flow reads -2.3 ps on the `u_drain.u_icg` gating check that sign-off passes (runs/r15, section 4).
- Short core resets rest on the rule of specification section 12.3 (runs/r18, section 3).
- Lock check is N/A in the patched copies of the late changes (runs/r18, section 3).
- Release 1.1 (spare cells, metal-only eco2m) deferred: `flow/spare_cells.tcl`
  is tried on the base's placement, not in the flow (runs/r20, section 9).

## Tools

The `signoff` command (the project's sign-off; only SIGNOFF PASS is signed
off), OpenROAD with OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus
Verilog, KLayout with its Python module, SymbiYosys with ABC, rumur
(`make model` only), patch, NumPy, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

## Commands

| Command | Does |
|---|---|
| `bash .ci/run` | the test command: sources checks, flow to placement, early sign-off, floorplan and clock-hold checks |
| `make signoff` | base flow, its sign-off and own checks, then eco1 and eco2 with their sign-offs and own checks (`FLOW_THREADS`, `SIGNOFF_ARGS=--record`) |
| `make flow-final`, `make flow-gds` | the base flow to the final database; the GDS |
| `make eco-flow-eco1`, `make eco-flow-eco2` | the scripted late changes (`eco/eco.mk`) |
| `make handoff` | views of a revision (`HANDOFF_REV`, default base) in build/handoff |
| `make bench`, `make eco-bench`, `make model` | bench runs, on the patched copies too; the Murphi models |
