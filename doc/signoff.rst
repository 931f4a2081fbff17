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

The workload run of the main testbench (``+test=workload``) is simulated in
Verilator on the final netlist, with the kit's combinational cell models, the
register file models and the project's own models of the sequential cells
(``tests/cells_seq.v``). The own models have the kit's pin names and
functions, and cover the cells below in both threshold flavours.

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

Every flop output changes 10 ps after the event that loads it. Because the
netlist has no delays, each clock edge then reaches every flop through the
clock gates and buffers before any captured data changes. The testbench drives
and samples its ports on the rising clock edge, and every port except the
clocks passes a 50 ps delay on its way to and from the netlist. The run must
end with BENCH PASS. It prints the start and end of the load window and of the
idle window (clocks on, no writes), and each window is simulated again with a
value change dump of the netlist. OpenROAD reads the database, the parasitics,
the functional constraints and each dump at the typical (TT) corner, and
report_power gives the standard-cell power (sequential, combinational and
clock groups, macros left out). The check fails when the idle power is more
than 15% of the load power, when under 95% of the pins take their activity
from the dump, or when the workload fails on the netlist. A Verilator build of
the netlist takes nine to seventeen minutes and 3.5 GB, and the workload run
under a minute.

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
sign-off run F5 (2026-12-25 23:04) on the final database, netlist and
parasitics of run L1, whose detailed routing ended clean (runs/r07). The
checks beside F4 gave the same figures.

===================  ==================  ==============================  ====================
Check                Item                Limit                           Figure
===================  ==================  ==============================  ====================
scan-shift           chain_0 to 15       delay equal to chain length     16 of 16, 147 to 824
xcheck               control outputs     no unknown value after reset    0 unknown
clock-tree           core_clk skew SS    80 ps, each corner and mode     86.1 ps (fails)
clock-tree           core_clk skew FF    80 ps, each corner and mode     58.8 ps
clock-tree           insertion delay     none                            394.9 to 481.0 ps (SS)
clock-tree           gated flops         at least 92%                    98.5%
vt-mix               SLVT share          at most 35%                     8.3%
idle-power           load power          none                            31.6 mW (TT)
idle-power           idle power          at most 15% of load             0.665 mW, 2.1%
reset-bypass         scan_bypass         proof                           proved
===================  ==================  ==============================  ====================
