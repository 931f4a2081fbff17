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

2 Outline
=========

The block is a rectangle with its origin at the lower left corner of the die.
Its outline is listed below. The core was sized at RTL freeze for 46%
utilization of the synthesized netlist and 1.4 times as high as wide, and the
north and south margins were then widened to 11 rows so that the die, too, is
1.4:1. The netlist that is placed holds scan flops in place of the plain ones
and starts at 49.8% (run U1), which misses the specification's 46%.

================  ==========================  ===========
Item              Size (um)                   Area (um2)
================  ==========================  ===========
Die               125.982 x 176.310           22,212
Core              121.662 x 170.370           20,728
Core origin       (2.160, 2.970)
Core margins      2.160 west and east,
                  2.970 (11 rows) south
                  and north
Aspect ratio      1.3995:1, height to width
================  ==========================  ===========

The rows are 0.270 um high on a 0.054 um site. The thirteen register-file
macros stand inside the core and have no layout in the kit, so they are empty
cells in the GDS. Their obstructions are in the LEF abstract.

3 Pins and layers
=================

Every signal pin is on the die edge, with its centre on the positions below.
West and east pins are 0.192 um long into the die and 0.024 um wide, and
south pins are the same turned by a quarter.

=====  ======================================  =====  =====  ====================  =====
Edge   Ports                                   Pins   Layer  Centres (um)          Pitch
=====  ======================================  =====  =====  ====================  =====
West   ``tl_``                                 719    M4     y 6.160 to 109.552    0.144
East   ``axi_``                                662    M4     y 6.160 to 101.344    0.144
South  Clocks, resets, ``csr_`` and ``scan_``  111    M5     x 41.679 to 83.919    0.384
=====  ======================================  =====  =====  ====================  =====

The pins follow each other in the order below, from the south end of the
west and east edges and from the west end of the south edge.

* West: tl_data with tl_be by byte lane (tl_data[0] to tl_data[7],
  tl_be[0], tl_data[8] to tl_data[15], tl_be[1] and so on), then tl_hdr,
  tl_sop, tl_eop, tl_valid, tl_ready, tl_ph_credit, tl_pd_credit and
  tl_flush_done, each bus from bit 0.
* East: axi_wdata with axi_wstrb by byte lane in the same order, then
  axi_wlast, axi_wvalid, axi_wready, axi_awvalid, axi_awready, axi_awaddr,
  axi_awid, axi_awlen, axi_awsize, axi_awburst, axi_awlock, axi_awcache,
  axi_awprot, axi_awqos, axi_bvalid, axi_bready, axi_bid and axi_bresp, each
  bus from bit 0.
* South: scan_in, scan_en, scan_mode, csr_addr, csr_wdata, csr_req, csr_we,
  core_rst_n, core_clk, cfg_clk, cfg_rst_n, csr_ack, csr_rdata and scan_out,
  each bus from bit 0.

Pin placement snaps each centre to the nearest track, which moves it by up
to 4 nm. No pin is on the north edge. Signals route on M2 to M7 inside the
block, and M8 and M9 are reserved for its power mesh.

4 Power
=======

The supply pins VDD and VSS are the straps of the block's M8 and M9 mesh, so
the chip grid connects on M9 or M8 above the block, at the strap positions
listed below. Positions are strap centres in die
coordinates, and each VDD strap lies 2.400 um beyond the VSS strap of its
pair.

=====  ==========  ======  =======  ===================  ===================
Layer  Direction   Width   Pitch    VSS centres (um)     VDD centres (um)
=====  ==========  ======  =======  ===================  ===================
M8     horizontal  1.600   10.800   y 6.160 to 168.160,  y 8.560 to 170.560,
                                    16 straps            16 straps
M9     vertical    1.600   10.800   x 8.160 to 116.160,  x 10.560 to 118.560,
                                    11 straps            11 straps
=====  ==========  ======  =======  ===================  ===================

The straps run across the core, M8 from x 2.160 to 123.822 and M9 from the
south to the north edge of the core. The grid script offsets them from the
core origin by 3.190 um (M8) and 6.000 um (M9), so they keep the die positions
of the earlier 8-row outline, and the abstract of run L1 (174.690 um die) has
the same strap and pin positions. Below M8 the block has its own M7, M6 and
M5 straps and M1 and M2 rails, which the chip need not reach.

The static IR drop inside the block is held to 3% on each rail, so the chip
grid must keep its own share of the drop outside the block.

5 Clocks and constraints
========================

The clocks and budgets that the block is timed to are listed below. The SDC
is delivered for each mode, ``func`` and ``scan``.

=================  ==============================================================
Item               Value
=================  ==============================================================
core_clk           1.0 ns in func, 10 ns in scan, south edge
cfg_clk            10 ns, asynchronous to core_clk, south edge
Uncertainty        30 ps setup, 8 ps hold, on both clocks
Skew limit         80 ps inside the block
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

The port budgets count from the mean arrival of the clock at the block's
registers, so the chip must budget the insertion delay of the block's tree on
every port path.

The mean clock arrivals below, in ps, were measured by ``make handoff`` on the
routed database of the clean run Q8 (1.4:1 outline, 2026-12-27, commit
``28f28f0``), whose flow is that of the base revision. The earlier clean run
Q6 gave the same figures.

==========  ==========  ========  ========  ========
Mode        Clock       SS        TT        FF
==========  ==========  ========  ========  ========
func        core_clk    473.7     348.0     276.7
func        cfg_clk     123.2     89.9      70.4
scan        core_clk    483.2     353.4     279.7
scan        cfg_clk     119.9     87.8      68.9
==========  ==========  ========  ========  ========

The core_clk arrivals at the registers and register files spread over 69.5 ps
at SS on Q8 (481.1 to 550.6 ps, own clock-tree check) and 62.0 ps at FF
(286.2 to 348.2 ps), inside the 80 ps of the specification. The spread of the
port registers alone is 28.7 ps at SS (sign-off Q8).

Each hand-off revision lists the mean arrival of each clock at SS, TT and FF
for its own layout in its notes file (section 9).

6 Resets
========

Each reset is asynchronous and active low, and must be held low for at least
four cfg_clk periods (40 ns at 100 MHz). Each is released inside the block
through a two-flop synchronizer in its own clock domain, so no release timing
is required at the ports. The logic behind the synchronizers resets on clock
edges, so both clocks must run while a reset is held.

core_rst_n must be asserted together with the reset of the NoC router port
and of the controller's transaction-layer interface. AXI has no reset of one
end of a link, and a core reset alone would drop a W beat whose AW was
already accepted. The common reset also restarts the posted credit count,
because a TLP cut by the reset returns no credit. cfg_rst_n may be applied on
its own at any time, and traffic continues through it. The resets may
otherwise be applied alone, together or overlapping, in any order.

At power-up the order below applies.

1. Start core_clk and cfg_clk.
2. Assert core_rst_n, with the NoC port and transaction-layer resets, and
   cfg_rst_n, for at least four cfg_clk periods (40 ns at 100 MHz).
3. Release both, in any order. The registers hold their reset values
   (ENABLE and COMBINE set, AXI_ID 0).
4. tl_ready rises once the first configuration transfer has landed, within
   20 cfg_clk cycles of the release (of the later release when both resets
   are applied), with ENABLE set. The block then accepts traffic.

7 NoC and AXI ID
================

The NoC must keep the writes of one AXI ID in order to any address, from the
AW channel to memory. The block issues every write with the single ID in
CTRL.AXI_ID and relies on that order for strict-ordered writes and for its
latency, so it does not wait for a B response before issuing a later
write. Only a flush waits for B responses. The ID may be changed at run time,
and the block then pauses until every earlier write has its response.

Every write is one 64-byte beat (awlen 0, awsize 6, INCR) with strobes. The
block keeps axi_bready high outside reset and holds at most 255 writes
awaiting B.

8 Transaction layer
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

9 Hand-off views
================

``make handoff`` writes the views of one revision into
build/handoff/REVISION, from the results of a flow folder. The base revision
is written by default from the project's own flow, and the changed revision
as ``make handoff HANDOFF_REV=eco FLOW_OUT=FOLDER`` from the flow folder in
which it was built. A flow folder named this way is read and never rebuilt.
The target fails when any view below is missing or empty. The base views
were written by ``make handoff`` at commit ``28f28f0`` (whose hand-off
recipe is that of later commits) from the routed layout of the clean run Q8 (1.4:1 outline, 176.310 um die), at 4 threads. Each
revision's notes (README.txt) also list, for each mode at SS, TT and FF, the
worst setup and hold slack and their endpoints as OpenSTA reads the shipped
netlist, SPEF and SDC alone, with one corner's libraries a session; for the
base, functional setup is +13.7 ps at SS and hold +4.0 ps at FF and
+13.6 ps at TT (runs/r16, section 7).

=============  ===================================================================
File           Content
=============  ===================================================================
wcb.gds        Layout of the block, with the register files as empty cells
wcb.lef        Abstract with pins, obstructions and the M8 and M9 supply pins
wcb_SS.lib     Timing model at SS, 0.63 V, 100 C
wcb_TT.lib     Timing model at TT, 0.70 V, 25 C
wcb_FF.lib     Timing model at FF, 0.77 V, 0 C
wcb.v          Verilog netlist of the routed block
wcb.spef       Extracted parasitics, one file for every corner, since the
               kit has a single set of extraction rules
wcb_func.sdc   Functional mode constraints, resolved
wcb_scan.sdc   Scan shift mode constraints, resolved
README.txt     Notes of the revision, with the mean clock arrival of its layout
=============  ===================================================================

The timing models rest on the register files' Liberty view, which is typical
only. Their paths through the register files are therefore estimates, at SS
and FF most of all, and the constraints derate the register files by 10% in
place of the missing corners. Each model is written in a session that loads
only its own corner, with the functional constraints and without their
driving cell, so its arcs leave the input drive to the chip.

The project's constraints compute the port budgets with the sign-off tool of
the design machine. The delivered SDC files are written out from them on the
routed block after the clock tree, so every value is a number and they read
no other file. Port delays count from the clock arrival at one named register
clock pin (-reference_pin), the register nearest the mean arrival at SS, TT
and FF. Each file is read back in OpenSTA with the netlist alone and must be
written again with the same commands (compared as sorted lists, since
OpenSTA writes the register files' derates in either order). The files are in ps and fF, which their
``set_units`` line states.

10 Revisions
============

Two revisions are delivered, the base and the changed revision (``eco``)
with the two late changes, each applied to the frozen routed database. Pins,
outline, macro placement and clock tree are the same in both, so the
revisions can be exchanged without changing the floorplan of the chip. Both
revisions are built on the routed block of the clean run Q8 and signed off
at the same targets (SIGNOFF PASS on wcb and on wcb_eco2, runs/r16); their
views were written by ``make handoff`` at commit ``c554373`` (the changed one
from the eco2 flow folder, mean core_clk arrival 474.3 ps at SS, 348.5 ps
at TT and 277.1 ps at FF in func; functional setup +13.9 ps at SS and hold
+4.1 ps at FF as OpenSTA reads its shipped files). What each revision has at the ports and registers is listed
below.

==================  ==============================  ==============================
Item                base                            eco
==================  ==============================  ==============================
Ports               As in the Interface             Unchanged
                    Specification, section 2
STATUS bit 2        Reads 0                         No-free-way flag, set when a
                                                    miss finds no free way in any
                                                    tag bank, held until a cfg
                                                    reset
Other registers     As in the Interface             Unchanged
                    Specification, section 6
Slot grant          Closed slots only               Early close: while no slot is
                                                    free, an open slot may be
                                                    granted
==================  ==============================  ==============================

Early close ends combining early under load and awaits customer approval. A
later beat to a line whose open slot was granted early takes a new slot and
is issued after it, as the Interface Specification gives in section 5.2.
