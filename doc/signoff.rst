====================================
Skylark-WCB Sign-off Checks
====================================

1 Own checks
============

The block ``wcb`` is signed off by the sign-off command and by five checks
that the project keeps for what the command does not measure. They read the
final database (``final.odb``), its netlist (``final.v``) and its parasitics
(``final.spef``) from the flow's build folder. Each check prints one PASS or
FAIL line per item with its figure, keeps the same lines in
``build/checks/NAME.txt``, and exits non-zero on any FAIL. A check that cannot
run, because a file or tool is missing, a tool stops or times out, or a line
that it needs cannot be parsed, fails.

``make own-checks`` runs all six, and ``make check-NAME`` runs one of them
(scan-shift, xcheck, clock-tree, vt-mix, idle-power, reset-bypass). Each input can be set on
the command line, so that an earlier database can be checked during
development, for example ``TREE_ODB=build/flow/7_cts.odb``. The tools run on
four threads.

2 Scan shift
============

The scan-inserted netlist is simulated in Icarus with the kit's cell models
(renamed from RVT to the LVT and SLVT cells) and the register file models,
with scan_mode and scan_en at 1 and both clocks at the 100 MHz shift clock.
Random bits are shifted into all sixteen chains for the length of the longest
chain and 256 cycles more. Each chain is first traced in the netlist from
scan_out back to scan_in through buffers and inverters, and its flops must
match the chain report of the stitching step in number and order. The SDFHx1
flop has only QN, so every flop inverts, and the traced count of flops and
inverters gives the chain's polarity. A chain passes when its output equals
its input delayed by exactly its flop count, with that polarity and no unknown
bit, and when no other delay fits. The check fails on a broken or reordered
chain, a scan flop left off every chain, a delay or polarity other than the
traced one, or an unknown output bit. The run takes about two and a half
minutes.

3 Unknown values after reset
============================

A short four-state simulation of the RTL in Icarus (``iverilog -g2012``) uses
its own testbench. Both resets are held low together for 50 ns, longer than
the minimum that the Skylark-WCB Block Specification gives in section 6.2,
and released. From then on
tl_ready, tl_ph_credit, tl_pd_credit, tl_flush_done, axi_awvalid, axi_wvalid
and axi_bready are sampled at every core_clk cycle, and csr_ack, with
csr_rdata while csr_ack is 1, at every cfg_clk cycle. The run covers 300 idle
cycles, two relaxed writes, a strict write, a flush, a register write and a
register read, and 300 cycles after them. An item fails when its output is
unknown or high-impedance in any sample. The check also fails when Icarus
cannot read the RTL, and then names the file and line, or when the writes,
credits, flush completion and acknowledges do not all appear.

4 Clock tree
============

The routed database is timed with the flow's libraries and its extracted
parasitics, at the slow (SS) and the fast (FF) corner, in functional and in
scan mode with each mode's constraints, one OpenROAD session for each. The
late rising-edge arrival of the propagated clock is read at every register
clock pin, register file clock pins included and clock gates left out. For
core_clk the check gives the minimum, mean and maximum insertion delay, and
fails when the spread between the earliest and the latest pin is over 80 ps or
when any register pin has no clock arrival. cfg_clk is reported without a
limit. In scan mode the gates are held open through their test pin, and
OpenSTA then passes no clock edge through them, so the case on scan_en is
lifted for this measurement alone. The share of flops behind a clock gate is
counted by following each flop's clock pin back through buffers and
inverters, and fails below 92%.

5 Threshold voltage mix
=======================

Every standard cell of the final database is counted by its threshold
flavour, with fill, tap and decap cells left out. The check fails when SLVT
cells are more than 35% of the count, or when a cell has neither the LVT nor
the SLVT suffix.

6 Idle power
============

Every run of the main testbench, the workload run (``+test=workload``) and
the nine others, is simulated in Verilator on the final netlist, with the
kit's combinational cell models, the register file models and the project's
own models of the sequential cells (``tests/cells_seq.v``). The own models
have the kit's pin names and functions, and cover the cells below in both
threshold flavours.

===============  =======================================================
Cell             Function
===============  =======================================================
SDFHx1, x2, x4   QN = !(SE ? SI : D), loaded on the rising edge of CLK
DFFASRHQNx1      QN = !D, loaded on the rising edge of CLK, QN = 1
                 while RESETN is low, QN = 0 while SETN is low (SETN
                 wins when both are low)
ICGx1            GCLK = CLK & (ENA | SE), the enable held in a latch
                 that is transparent while CLK is low
===============  =======================================================

A flop output changes 10 ps after the clock edge that loads it, and at once
when an asynchronous set or reset acts (the check rewrites its copy of
DFFASRHQNx1 to do so). Because the netlist has no delays,
each clock edge then reaches every flop through the clock gates and buffers
before any captured data changes. The netlist is connected to the testbench
without port delays. The testbench drives its inputs 100 ps after the rising
clock edge and sees the outputs 50 ps late, and it checks that the outputs
are low 60 ps after it asserts a reset. tl_ready, axi_awvalid, axi_wvalid,
axi_bready and csr_ack are gated by the last stage of their domain's reset
synchronizer, so a reset must reach them in under 10 ps. A delay on the reset
ports or the outputs, or the 10 ps of the clocked path on that stage, would
move them onto or past that check.

Each run is an item (``gate_workload``, ``gate_latency_2`` and so on) and must
end with BENCH PASS. The workload run prints the start and end of the load
window and of the idle window (clocks on, no writes), and each window is
simulated again with a value change dump of the netlist. OpenROAD reads the
database, the parasitics, the functional constraints and each dump at the
typical (TT) corner, and report_power gives the standard-cell power
(sequential, combinational and clock groups, macros left out). The check fails
when the idle power is more than 15% of the load power, when under 95% of the
pins take their activity from the dump, or when any run fails on the netlist.
A Verilator build of the netlist takes nine to nineteen minutes and 3.5 GB.
The runs go three at a time and take about seven minutes (test=soak alone
nearly five), and the two windows with their power about three more.

6.1 Sign-off power and the idle check
-------------------------------------

Sign-off run F5 (2026-12-25 23:04, commit ``ecb68ad``, on the routed database
of layout run L1) gives 143.1 mW for the block, and the idle check that ran
beside it on the same database gives a load of 31.6 mW. Both take their
activity from the workload run (``+test=workload``, seed 1, core_clk at 1 ns,
cfg_clk at 10 ns) over the load window from 431 to 2,431 ns, and both use the
typical (TT) libraries at 0.7 V and 25 °C in functional mode. The sign-off
figure covers every instance of the block. To the Liberty power of each of the
13 register file macros it adds the 3.0 mW per macro that the sign-off limits
carry for IR drop (``power.macro_mw``). The idle check counts the standard
cells alone, because the idle limit of 15% applies to standard-cell power.
Only the idle check measures the idle window, from 2,502 to 2,902 ns.

The groups of both figures are listed below in mW.

=====================================  ============  ==================
Group                                  Sign-off F5   Idle check, load
=====================================  ============  ==================
Clock tree (buffers and clock gates)   11.50         11.50
Registers                              12.72         12.49
Logic                                  7.51          7.63
Standard cells                         31.72         31.62
Macros, Liberty power                  72.37         71.62, left out
Macros, 3.0 mW added to each           39.00         none
Figure reported                        143.10        31.62
=====================================  ============  ==================

Split by kind, both runs give the Liberty power of every instance, macros
included, in mW. The sign-off split leaves out the 39.0 mW added to the
macros.

=====================================  ============  ==================
Kind                                   Sign-off F5   Idle check, load
=====================================  ============  ==================
Internal                               90.60         90.49
Switching                              11.65         10.92
Leakage                                1.84          1.83
Sum                                    104.10        103.24
=====================================  ============  ==================

Macros make up 111.4 mW of the sign-off figure, and account for the whole
difference between the two figures but for 0.1 mW. Sign-off is told each
macro's power only through the register file Liberty views and the added
3.0 mW, so it calls its figure an estimate. The Liberty part differs by
0.76 mW, the switching power of the macros' read data nets. Sign-off reads
the macro views with their clocked output arcs made combinational and counts
it, while the idle check reads the views as the kit ships them and reports no
macro switching. The standard cells differ by 0.10 mW
(0.3%). The activity comes from different simulations (sign-off counts the
toggles of a zero-delay run of the netlist, the idle check reads a value
change dump of its own run), sign-off extracts its own parasitics where the
idle check reads the flow's, and sign-off takes only the port drivers and
loads from the constraints. These causes were not separated.

7 Reset bypass
==============

The scan SDC drops the removal check at the two stages of each reset
synchronizer, which is valid only if no stage reaches a load while scan_mode
is 1. SymbiYosys proves with ABC PDR that the output of wcb_rst_sync equals its
reset input in every state while scan_mode is 1 (``tests/formal``). The stages
have no other load in the RTL. The check fails when the proof fails, times out
or gives no verdict.

8 Negative cases
================

Each check is shown to fail on a bad input by ``make own-checks-negative``,
which passes only if every check exits non-zero with the expected FAIL lines.
The bad inputs are listed below.

===========  ===================================================  =========================
Check        Bad input                                            Expected FAIL items
===========  ===================================================  =========================
scan-shift   Netlist with one flop of chain 3 bypassed            chain_3, scan_flops
xcheck       RTL copy with tl_flush_done ORed with an unreset     tl_flush_done
             flop
clock-tree   Database with 1,200 flops tied to the bare           gated_flops,
             core_clk                                             skew_func_slow
vt-mix       Database with every second LVT cell made SLVT        slvt_share
idle-power   Netlist with every clock gate held open              gate_workload
reset-       Synchronizer whose output ignores scan_mode          scan_bypass
bypass
===========  ===================================================  =========================

9 Results
=========

The figures below come from the own checks that ``make signoff`` ran beside
sign-off Q8 (2026-12-27, from 03:43) on the final database, netlist and
parasitics of the clean run Q8, commit ``28f28f0`` (runs/r16). The own
checks beside sign-off Q6 (commit ``3d17f76``, runs/r15) gave the same
figures.

===================  ==================  ==============================  ====================
Check                Item                Limit                           Figure
===================  ==================  ==============================  ====================
scan-shift           chain_0 to 15       delay equal to chain length     16 of 16, 147 to 824
xcheck               control outputs     no unknown value after reset    0 unknown
clock-tree           core_clk skew SS    80 ps, each corner and mode     69.5 ps
clock-tree           core_clk skew FF    80 ps, each corner and mode     62.0 ps
clock-tree           insertion delay     none                            481.1 to 550.6 ps (SS),
                                                                         286.2 to 348.2 ps (FF)
clock-tree           gated flops         at least 92%                    98.5%
vt-mix               SLVT share          at most 35%                     8.6%
idle-power           load power          none                            32.0 mW (TT)
idle-power           idle power          at most 15% of load             0.778 mW, 2.4%
reset-bypass         scan_bypass         proof                           proved
===================  ==================  ==============================  ====================

The clock-tree check judges the 12,350 flops and 13 register-file clock pins
of core_clk in both modes; the figures of func and scan are equal. Before
the ECO stage's skew swaps (``flow/eco_skew.tcl``) the same tree read
113.6 ps at SS (runs/r14, run Q4).
