=============================
Skylark-WCB Integration Notes
=============================

1 Design
========

``wcb`` is a flat ASAP7 block that sits between the transaction layer of the
PCIe controller (west) and a NoC router port (east). It takes posted memory
writes, combines them into 64-byte lines and issues each line as one AXI4
write. Its ports and their behaviour are given in the Skylark-WCB Interface
Specification, and its structure in the Skylark-WCB Block Specification. The
notes below are the conditions that the chip must meet around it.

2 Resets
========

core_rst_n must be asserted together with the reset of the NoC router port
and of the controller's transaction-layer interface. AXI has no reset of one
end of a link, and a core reset alone would drop a W beat whose AW was
already accepted. The common reset also restarts the posted credit count,
because a TLP cut by the reset returns no credit. cfg_rst_n may be applied on
its own at any time, and traffic continues through it.

Each reset is asynchronous, active low, and must be held low for at least
40 ns. Both are released inside the block through its own synchronizers, so
no release timing is required at the ports.

3 NoC
=====

The NoC must keep the writes of one AXI ID in order to any address, from the
AW channel to memory. The block issues every write with the single ID in
CTRL.AXI_ID and relies on that order for strict-ordered writes and for its
latency, so it does not wait for a B response before issuing a later
write. Only a flush waits for B responses. The ID may be changed at run time,
and the block then pauses until every earlier write has its response.

Every write is one 64-byte beat (awlen 0, awsize 6, INCR) with strobes. The
block keeps axi_bready high outside reset and holds at most 255 writes
awaiting B.

4 Transaction layer
===================

The controller presents every memory request in the 4-DW header form with a
64-bit address, also for addresses below 4 GB. It aligns each beat to its
64-byte line and sends a flush as a memory read with a single beat and no
byte enabled. The block returns posted header and data credits on the last
beat of each write and tl_flush_done for each flush. The non-posted credit
and the completion to the host for a flush remain with the controller.
Addresses are 44 bits, and a write at or above 2^44 is dropped and counted.

The controller abuts the block. Its inputs arrive 350 ps into the cycle and
its outputs are taken 400 ps before the edge, and the block places the flops
of these ports within 20 um of their pins.

5 Pins and layers
=================

The pin sides and layers are listed below. The outline is fixed at RTL
freeze: the die is 125.98 um wide and 174.69 um high, and the core 121.66 um by
170.37 um (46% starting utilization, 1.4:1 height to width).

=======  ===========================================  =====  ======
Edge     Ports                                        Pins   Layer
=======  ===========================================  =====  ======
West     ``tl_``, ordered by byte lane                719    M4
East     ``axi_``, ordered by byte lane               662    M4
South    Clocks, resets, ``csr_`` and ``scan_``       111    M5
=======  ===========================================  =====  ======

Signals route on M2 to M7 inside the block. M8 and M9 carry the power mesh, and
the supply pins VDD and VSS are on that mesh, so the chip grid connects on M9
or M8 above the block. The static IR drop inside the block is held to 3% on
each rail, so the chip grid must keep its own share of the drop outside it.

6 Clocks and constraints
========================

The clocks and budgets that the block is timed to are listed below. The SDC
is delivered for each mode, ``func`` and ``scan``.

=================  ==============================================================
Item               Value
=================  ==============================================================
core_clk           1.0 ns in func, 10 ns in scan, south edge
cfg_clk            10 ns, asynchronous to core_clk, south edge
Uncertainty        30 ps setup, 8 ps hold, on both clocks
Skew               80 ps inside the block
Corners            SS 0.63 V 100 C with 5% OCV, hold also at FF
Transaction layer  350 ps input, 400 ps output, driver BUFx4, 5 fF load
AXI                500 ps each way, driver BUFx4, 10 fF load
Register port      4 ns each way
Scan mode ports    2 ns each way
Crossings          1.0 ns maximum delay between the clocks, no hold check
=================  ==============================================================

The crossings between the two clocks are bounded by a maximum delay rather
than cut, and chip-level constraints should keep that bound. In scan mode both
clocks run at 100 MHz, scan_mode is 1 and the reset ports drive the logic
directly.

7 Hand-off views
================

Both revisions are to be delivered, the base and the revision with the late
changes. ``make handoff`` builds the views of the base revision below into
build/handoff/base. The revision with the late changes is not built yet.

=========  ===================================================================
View       Content
=========  ===================================================================
GDS        Layout of the block
LEF        Abstract with pins, obstructions and the M8 and M9 supply pins
Liberty    Timing model at the SS, TT and FF corners
Netlist    Verilog netlist of the routed block
SPEF       Extracted parasitics, one file for every corner, since the kit
           has a single set of extraction rules
SDC        Constraints for func and scan
=========  ===================================================================

The Liberty model includes paths through the register-file macros, whose own
Liberty is typical only, so its figures for those paths are estimates. Each
model is written in a session that loads only its own corner, and without the
driving cell of the SDC, so its arcs leave the input drive to the chip.

8 Late changes
==============

Two changes follow netlist freeze, each applied to the frozen routed
database. The early close change lets open slots drain while no slot is free,
which ends combining early under load and awaits customer approval.
It changes no port. The status change adds a sticky no-free-way
flag in STATUS bit 2, which reads 0 in the base revision. Pins, outline,
macro placement and clock tree are the same in both revisions, so the
revisions can be exchanged without changing the floorplan of the chip.
