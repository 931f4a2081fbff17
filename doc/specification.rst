=================================
Skylark-WCB Block Specification
=================================

1 Design
========

The write combining buffer (WCB) takes posted memory writes from the
transaction layer of the PCIe Gen5 x16 controller, merges writes to the same
64-byte line while that line is open, and drains each closed line to the NoC
as one AXI4 write of 64 bytes with strobes. Ordering between lines follows the
PCIe rules for posted writes (PCI Express Base Specification, section 2.4) and
is kept by a 56 x 56 dependency matrix with an age triangle. The block is one
flat level named ``wcb`` in ASAP7, clocked at 1.0 GHz, with a 100 MHz register
port on its own clock.

One beat of up to 64 bytes within a line is accepted, and one line is drained,
in every cycle. At 1.0 GHz this is 64 GB/s, which covers the roughly 63 GB/s
of the link. The number of line slots is the parameter ``SLOTS``, which is 56.
The plan allows 48 to 64 with throughput unchanged, and the value was set by
trial synthesis (section 9.1). The memories do not change with it.

The block contains the units below. Memories, clock gates and synchronizers
are placed behind wrappers, and each unit is one module.

============  ================================================================
Unit          Function
============  ================================================================
wcb_ingress   Two-entry skid buffer with tl_ready from a flop, header decode,
              line address of each beat, credit return
wcb_lookup    Four skewed hashes, reads of the four tag banks, way compare,
              bypass of allocations in flight, choice of a free way
wcb_slot_ctl  Slot state, owner and line address (56 x 38 flops placed beside
              the drain), free-slot choice, combining timers, byte-valid
              update, writes of the line macros
wcb_hazard    Dependency matrix, age triangle, ready vector, oldest-ready pick
              and column clear
wcb_drain     Reads of the line macros, two-entry AW and W buffer, B
              tracking, fence and flush completion
wcb_csr       Register file on cfg_clk and the handshake crossings to core_clk
Wrappers      wcb_ram_tag, wcb_ram_line, wcb_icg, wcb_sync, wcb_rst_sync
============  ================================================================

The ports, register map and outcomes seen at the ports are given in the
Skylark-WCB Interface Specification.

2 Pipeline
==========

The ingress pipeline has three stages (S0 to S2) and the drain four (P0 to P3).
Every change of slot state made by a beat is decided in S2, so a close, a
merge and an allocation of one slot are seen in a single order. The pick in P0
is the only other writer of slot state. The stages are listed below, counted
from the edge that accepts the beat (edge 0), for a beat that closes its line
and meets no contention.

=====  =====  ===============================================================
Stage  Cycle  Work
=====  =====  ===============================================================
S0     0      Beat in the skid buffer, line address and four hashes, tag bank
              read addresses
S1     1      Tag data out, compare of four ways, live bits from flops, bypass
              compare against S2 and against the allocation written in the
              previous edge
S2     2      Merge or allocate, write of the tag bank, line macros (masked)
              and bitmap, slot state, dependency row and age row
P0     3      Slot ready from the registered vector, oldest ready slot
              picked, its column cleared
P1     4      Grant registered and encoded to the read address of the line
              and bitmap macros
P2     5      Read data on the macro outputs, AW formed from the slot's line
              address flops
P3     6      AW and W held in the drain buffer, axi_awvalid and
              axi_wvalid high
=====  =====  ===============================================================

A closed line therefore reaches the AXI port six cycles after its closing beat
is accepted, against a limit of ten in the specification. The drain holds AW
and W in one two-entry buffer shared by both channels, so the two valids of a
line rise together. A granted flush passes P1 without a macro read, and
tl_flush_done is loaded at the edge that ends P1.

2.1 Lookup, bypass and replay
-----------------------------

The tag macros have one write port, which is used only at allocation. Liveness
is held in flops as a 4 x 32 array of live bits, and each slot records its
owner (bank and index). The drain frees a slot by clearing its owner's live
bit, so no unit other than S2 writes a tag macro. The 2-bit state field in
each tag entry is written at allocation only, and the live state is always
taken from the flops. Every write beat that allocates takes a tag entry, and a
flush takes none.

S1 reports only whether the line has a live entry, with that entry's slot and
way. S2 decides from the registered state of that slot. An open slot takes the
beat as a merge. A closed slot gives a new slot that depends on it. A draining
or free slot gives a plain miss with no dependency, because a draining slot has
already been granted and is ahead of any later grant. A new slot for a line
that already has a live entry reuses that entry, in the same bank and index
with the new slot number. The old slot loses ownership, so freeing it does not
clear the live bit, and a line has at most one live entry. A line with no live
entry takes the lowest free slot, in the lowest bank whose hashed entry is not
live. The bypass in S1 covers the entry that S2 is allocating in the same cycle
and the one written in the previous edge, which a macro read in that edge
returns with its old contents.

A beat that needs a slot when none is free, or a write with no live entry and
no free way in any bank, waits in S2 and checks again in every cycle (the
free-slot flag, and the live bits of its four hashed entries). S0 and S1 hold
behind it, and the held S1 beat reads its tag entries again in every cycle
with both bypasses applied. A fence that waits for a free slot still closes
every open slot while it waits.

2.2 The pick as second writer
-----------------------------

S2 decides from the registered slot state. A slot granted in cycle t is
draining from cycle t+1, the grant is registered at edge t+1, and the macros
are read at edge t+2. Every merge that S2 decided up to cycle t has been
written by edge t+1, and from cycle t+1 on S2 sees the slot as draining and
makes no further merge into it. The macros therefore return the final contents
of the slot. The drain marks the slot free no earlier than the cycle after its
read edge.

3 Ordering and combining
========================

Each slot is in one of four states, set as listed below.

=========  ===================================================================
State      Entered
=========  ===================================================================
FREE       After reset, and in the cycle after the drain has read a granted
           slot or taken a granted flush through P1
OPEN       When a relaxed beat that does not close its line is allocated a
           slot
CLOSED     At allocation for a fence, a full-line beat or any beat while
           CTRL.COMBINE is 0, and from OPEN on a closing event below
DRAINING   From CLOSED when the slot is granted (from OPEN as well under the
           early close change of section 11)
=========  ===================================================================

3.1 Rules
---------

A relaxed write beat (Attr RO set) merges into the open slot of its line if
there is one, and the bytes whose enables are set overwrite the slot's bytes.
Otherwise it allocates a new slot. If its line has a closed slot that has not
been granted, the new slot depends on that slot. Any one closed slot of the
line serves, because the pick takes the oldest ready slot and so keeps the
slots of one line in allocation order. A draining slot is not merged into.

A strict write beat (RO clear) and a flush are fences. Each beat of a strict
TLP takes a new slot that is closed at once. A fence closes every open slot,
depends on every slot not yet granted, and every slot allocated after it
depends on it until it is granted. A strict write is then ordered by pick
order and by the single AXI ID, so it costs no round trip to the NoC. A flush
is ready only when no write granted before it still lacks its B response, and
its grant issues nothing on AXI and pulses tl_flush_done.

An open slot closes on the first of these events:

* a beat that enables all 64 bytes is written to it,
* a fence reaches S2, also while the fence waits for a free slot,
* CTRL.COMBINE is 0, which closes every open slot at once,
* its combining timer expires.

The timer starts when the slot is allocated and is not restarted by merges.
Each slot holds a close deadline, loaded at allocation from a shared 8-bit
cycle counter plus TIMEOUT, and closes when the counter reaches it. A slot
allocated at edge n is therefore closed at edge n + TIMEOUT (a TIMEOUT of 0
acts as 1), counted with the value in force at allocation, and a merge decided
in S2 in the cycle that ends at that edge is still written into the slot. A
timer restarted by each write would leave a line rewritten more often than the
timeout open indefinitely, so a stream of writes to one line every 20 cycles
with the default of 32 would never reach memory. The default of 32 cycles also
keeps lines that unaligned streams leave partly written from using up the
slots. A line is not closed when it becomes complete through several beats,
because the bitmap macro's read port belongs to the drain.

3.2 AXI identifier
------------------

All writes carry the AXI ID held in CTRL.AXI_ID, and the NoC is required to
keep writes of one ID in order to any address. The order of AW and W on the
port is then the ordering guarantee. When the core takes a new AXI_ID it stops
picking until no granted write awaits its B response, and only then adopts
the new ID. Without this wait a write with the new ID could pass an earlier
strict write that still travels with the old ID.

4 Hazard matrix and pick
========================

4.1 Structure
-------------

The matrix is held in flops. Its sizes and flop counts are listed below.

============================  ======  ======================================
Array                         Flops   Content
============================  ======  ======================================
Dependency matrix             3,080   dep[r][c] set when slot r must follow
                                      slot c, 56 x 56 with no bit on the
                                      diagonal
Age triangle                  1,540   One bit per pair of slots, set at
                                      allocation (a new slot is youngest)
Pending, fence, flush, ready    224   One of each per slot
Total                         4,844   About 4,900 with grant and control
============================  ======  ======================================

At allocation the new row is every pending slot for a fence, and otherwise the
pending fences together with the closed slot of the line when there is one.
Pending is set at allocation and cleared at grant. In one edge the column
clear of the granted slot wins over a set, so a dependency on a slot granted
in that cycle is not left behind.

4.2 Ready and grant
-------------------

The ready vector is registered. It is formed from the state after this
cycle's grant: a slot is ready when it is closed after the edge, is not being
granted, has no dependency left after the column clear, and, for a flush, the
count of granted writes awaiting B will be zero after the edge. The grant is
the ready slot that no other ready slot is older than, and a grant is made
only while the drain has room. Because the granted slot is removed from the
next ready vector in the same edge, no slot is granted twice and a line can be
drained in every cycle. The flag ``slot_none_free`` is also registered.

The count of writes awaiting B rises at each write grant and falls one cycle
after each B handshake, which is registered first, and it saturates at zero.
It is 8 bits wide, and no write is granted while it stands at 255. It runs
from the grant rather than from the AW handshake, so a flush right behind a
write cannot complete while that write is still in P1 to P3.

4.3 Loop budget
---------------

The pick and its column clear are fixed to one cycle, so the loop from the
ready flops through the pick, the column clear and the row reduction back to
the ready flops cannot be pipelined. Its budget at the slow corner is derived
below from planning values of the standard-cell Liberty.

==============================================  ============
Item                                            ps
==============================================  ============
Period of core_clk                              1,000
Clock to output of the ready flop               50
Setup of the ready flop                         30
Setup uncertainty                               30
Local skew inside the hazard region             40
Left before derate                              850
Left after 5% derate (850 / 1.05)               about 810
Held for the early close change                 40
Logic and wire of the base loop                 about 770
==============================================  ============

The loop holds two 56-input reductions (the age compare of the pick and the
row OR) and the distribution of the one-hot grant across the 75 um height of
the region. The 40 ps held back covers the one AND-OR level that the early
close change adds in front of the ready flops. The slack of this loop is read
at every placement and recorded in the run table.

5 Memories
==========

The thirteen macros are the register-file abstracts of the ASAP7 platform.
They have separate read and write clocks, a bit-write mask and all pins on one
edge (the west edge in R0), and they obstruct M1 to M4. The instances are
listed below.

==================  =================  ============  ============================
Instances           Macro              Size (um)     Holds
==================  =================  ============  ============================
u_tag_bank 0 to 3   fakeregfile_32x46  6.08 x 16.80  Line address [43:6] (38
                                                     bits), slot index (6),
                                                     state (2)
u_line_ram 0 to 7   fakeregfile_64x64  8.36 x 28.00  Bytes 8k to 8k+7 of each
                                                     slot, for macro k
u_valid_ram         fakeregfile_64x64  8.36 x 28.00  Byte-valid bitmap of each
                                                     slot
==================  =================  ============  ============================

Reads are synchronous. The output changes after the read-clock edge at which
the read enable was high, to the word held before that edge's write, so a read
and a write of one address in the same edge return the old word. The output
holds while the read enable is low. Both clocks of every macro are tied to
core_clk and hang on the register tree.

The line and bitmap macros are 64 words deep and word s holds slot s, so
words 56 to 63 are unused. A slot's first write writes the whole bitmap word,
which clears the bits left by its previous owner. Later merges write only the
bitmap bits of the enabled bytes.

The platform's Verilog for these macros does not match the LEF pins, so the
project simulates them with its own models built from the LEF pin list. The
Liberty of the macros is typical only, so every figure that rests on it is an
estimate. The macros carry a 10% derate in timing, and each input is taken to
need about 50 ps of hold (estimate).

6 Clocks, resets and modes
==========================

6.1 Clocks and port budgets
---------------------------

The two clocks enter on the south edge and are asynchronous to each other.
Their figures are listed below.

=========  ===========================  =========================  ==========
Clock      Period                       Uncertainty (setup, hold)  Skew limit
=========  ===========================  =========================  ==========
core_clk   1.0 ns (func), 10 ns (scan)  30 ps, 8 ps                80 ps
cfg_clk    10 ns                        30 ps, 8 ps                80 ps
=========  ===========================  =========================  ==========

Timing is closed at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF. The
port budgets outside the block are 350 ps for transaction-layer inputs and
400 ps for its outputs, because the controller abuts the block. Those ports go
straight to or from flops placed within 20 um of their pins. The AXI ports
have 500 ps each way because the NoC router is across the die, and the AXI
ready inputs drive only the control flops of the drain buffer. The register
port has 4 ns each way. Every crossing between the clocks is bounded by a maximum
delay of 1.0 ns with clock latency ignored, and its hold check is removed.
SLVT cells are held to 35% of all cells, and LVT is the main flavour.

6.2 Resets
----------

Each clock domain has its own active-low reset port. It is asserted
asynchronously and released through a two-flop reset synchronizer in its own
domain. The logic behind it uses synchronous reset from the synchronizer
output, because no ASAP7 scan flop has an asynchronous reset. Each reset also
forces its domain's clock gates on, so that the synchronous reset reaches
every flop from any start state. tl_ready, axi_awvalid, axi_wvalid, axi_bready
and csr_ack are gated by the synchronizer output, which falls asynchronously,
so each of them falls in the cycle in which its reset is asserted and no port
completes a handshake while the logic behind it is in reset.

The effect of each reset is listed below.

==========  ==================================================================
Reset       Effect
==========  ==================================================================
core alone  Every slot is freed and the data held is discarded. Counters, the
            count of writes awaiting B and the configuration shadow return to
            their reset values. tl_ready stays low until the first
            configuration transfer after the reset has landed, which carries
            the registers as programmed. The registers keep their values.
cfg alone   The registers return to their defaults, and the core takes the
            defaults through a fresh transfer at once while traffic
            continues. A change of AXI_ID follows the rule of section 3.2.
both        Both of the above. The core runs with the defaults once the
            first transfer has landed.
==========  ==================================================================

AXI allows no reset of one end of a link, so core_rst_n must be applied
together with the reset of the NoC port and of the controller's
transaction-layer interface, which also restarts the credit count.

Each reset must be held low for at least four cfg_clk periods (40 ns at
100 MHz), for the reasons given below. Both resets may be applied alone,
together or overlapping, at any time.

==========  ====================================================================
Reset       Reason for the minimum
==========  ====================================================================
core_rst_n  The core itself needs four core_clk cycles (synchronizer and one
            reset edge with its gates on). The cfg_clk half of the crossings
            must also see a core reset, through a two-flop synchronizer that
            can need three cfg_clk periods in the worst phase. A shorter reset
            can begin and end between two cfg_clk edges and leave the two
            halves of a handshake in different states.
cfg_rst_n   The cfg_clk synchronizer and one reset edge need three cfg_clk
            periods, and the fourth is margin. The core sees a cfg reset
            through the fresh transfer that follows.
==========  ====================================================================

6.3 Crossings
-------------

The crossings are two handshakes, a reload request and the two reset
synchronizers. Configuration goes from cfg to core as a held-data four-phase
handshake carrying {CTRL[7:0], TIMEOUT[7:0]}. Status goes from core
to cfg by the same handshake, running continuously, carrying IDLE, NONE_FREE,
SLOTS_USED, DROPPED, BRESP_ERRORS and LINES. A reload request level goes from
core to cfg, held from the end of a core reset until a configuration transfer
has landed.

In each handshake the requester holds the bundle stable in a register and
raises req. The responder synchronizes req in two flops, captures the bundle
and raises ack. The requester synchronizes ack, drops req, and the responder
then drops ack. A requester raises req only while its synchronized ack is 0,
so a reset of either side at any length leaves the handshake able to restart.
The core keeps a shadow of the whole configuration, reloaded after either
reset ends and after every register write. A write to a register that the
core uses is acknowledged on csr_ack only after the core has taken the value.

6.4 Modes
---------

There are two modes. In ``func`` scan_en and scan_mode are 0. In ``scan`` both
clocks run at 100 MHz for shift, scan_mode is 1, and scan_en is 1 during
shift. scan_mode bypasses both reset synchronizers so that the tester drives
reset straight from the ports, and scan_en drives the test pin of every clock
gate.

7 Clock gating
==============

Clock gates are integrated gates (ICG) with scan_en on their test pin. There
are two levels. One gate per unit sits high in the tree, enabled while the
unit has work, has input arriving or is in reset. Below it, gates on register
groups (each pipeline stage, each group of matrix rows, the line address flops
and the timers) come from registers written only under an enable, which
synthesis turns into gates. At least 92% of flops sit behind a gate, because
the card's idle budget allows standard-cell power at idle of at most 15% of
full load.

The flops left free-running are the synchronizers, the skid buffer and
drain buffer control, the credit and flush pulses and the status crossing,
a few hundred of the 12,498 flops of the trial synthesis. The tree is built
with the gates as tree elements and without non-default rules. A leaf behind a
slot gate can spread its flops over most of the gate's region, so a leaf wider
than 44 um (half-perimeter) gets a buffer below it for each group of flops
within 40 um, which keeps the clock-pin slew near the 60 ps limit at TT. The
tree builder balances the branches behind two levels of gates coarsely, so
after it the flow times the tree and puts a buffer in front of each group of
loads whose whole fan-out arrives more than 40 ps before the latest register,
as high in the tree as possible, until none is left. That brings gated and
free-running branches inside the 80 ps skew limit.

8 Scan
======

Scan has sixteen chains, fifteen on core_clk and one on cfg_clk. A chain holds
one clock domain only. With about 12,350 core flops the core chains hold
about 820 flops each, which is about 8.2 us per load at 100 MHz. The cfg_clk
chain holds the roughly 150 flops of that domain. Scan flops are swapped in
after synthesis and stitched in placement order, so that the chain wiring
stays local.

No chain ends on the first stage of a synchronizer. That flop drives only the
second stage, with a short wire, to keep its settling time, and a chain end
would add the scan_out route to its load. The macros are not scanned.

9 Floorplan
===========

9.1 Area budget and slot count
------------------------------

The estimates below, made for 64 slots, set the first floorplan and are
checked at the first synthesis and placement. SLOTS is set within 48 to 64 so
that the synthesized cell count comes nearest 48,000. Flop area is taken as
0.36 um2 (scan flop). Other cells are taken as 0.10 um2 in the hazard matrix,
which is made of small AND-OR gates, and as 0.165 um2 in the data path, which
holds wide muxes, hash XORs and the buffers that fan the 512-bit bus out to
eight macros.

========================  ======  ======  ==========  ==========  ===========
Unit                      Flops   Cells   Flop area   Other area  Total (um2)
                                          (um2)       (um2)
========================  ======  ======  ==========  ==========  ===========
wcb_hazard                6,400   22,000  2,304       1,560       3,864
wcb_ingress               2,650   9,000   954         1,048       2,002
wcb_lookup, wcb_slot_ctl  3,580   10,500  1,289       1,142       2,431
wcb_drain                 1,300   4,000   468         446         914
wcb_csr                   400     1,500   144         182         326
Total                     14,330  47,000  5,159       4,378       about 9,550
========================  ======  ======  ==========  ==========  ===========

The 64 x 38 line address flops (2,432) are counted in wcb_slot_ctl. Hold,
repair and clock tree add 5,000 to 13,000 cells in the flow, of which about
400 um2 of hold buffers are budgeted in the area. The macros take 4 x 102.1
plus 9 x 234.1, or 2,515 um2.

Trial synthesis with the flow's own synthesis script (yosys, ASAP7 LVT and
SLVT cells at the SS corner) gave the totals below.

=====  ======  ===================================
SLOTS  Cells   Run
=====  ======  ===================================
52     44,228  2026-12-24 23:53, earlier RTL
56     49,306  2026-12-25 00:12
60     53,595  2026-12-25 00:12
64     56,471  2026-12-24 23:54, flow run
=====  ======  ===================================

SLOTS is therefore 56, the value in the range nearest 48,000 cells. The counts
by unit at 56 slots are listed below.

==============  ======
Unit            Cells
==============  ======
wcb_hazard      23,068
wcb_slot_ctl    12,434
wcb_ingress      6,083
wcb_drain        3,606
wcb_lookup       2,929
wcb_csr          1,146
Top level           40
Total           49,306
==============  ======

The same run gave 12,498 flops and 9,410 um2 of cell area. The area is close
to the estimate, so the outline of section 9.2 is kept until the first
placement.

9.2 Outline
-----------

The core area follows from the cell and macro area at 46% utilization.

* Cell and macro area: 9,550 + 400 + 2,515 = 12,465 um2.
* Core area at 46%: 12,465 / 0.46 = 27,100 um2.
* Width at 1.4:1 (height to width): sqrt(27,100 / 1.4) = 139 um.
* Height: 1.4 x 139 = 195 um.

The first core was therefore about 139 um wide and 195 um high. It was
recomputed from the first synthesized cell area at 56 slots and is fixed at RTL
freeze, which is declared with the first routed run (runs/r04), keeping 46% and
1.4:1.

* Cell and macro area (flow synthesis of 2026-12-25 01:20): 7,013.9 + 2,515.3
  = 9,529.2 um2.
* Core area at 46%: 9,529.2 / 0.46 = 20,716 um2.
* Core: 121.66 um wide and 170.37 um high (1.400:1, 20,727 um2).
* Starting utilization of the netlist that is placed, after the scan swap of
  section 8 and before repair: 49.8% (run U1), which misses the
  specification's 46%. The core was sized from the synthesized netlist, whose
  flops are plain DFFHQNx1 (0.29 um2); the swap makes 12,495 of them SDFHx1
  (0.36 um2). The outline stays frozen.
* Die: 125.982 um wide and 176.310 um high (22,212 um2, 1.3995:1), with
  margins of 2.160 um east and west and 2.970 um (11 rows) north and south.
  The die is the outline that chip integration places, so it carries the
  1.4:1 of the requirements; the first margins of 2.16 um on every side gave
  1.387:1 and were widened north and south after freeze. Pins and macros keep
  their die positions, because the track grid repeats every 2.16 um in y.

Later RTL changes need a reason from a report, a review or a failing test,
and leave this outline as it is. The changes made since freeze are listed in
the table below.

=================================  ==========================================
Change                             Reason
=================================  ==========================================
The drain selects the line         Sign-off run F1 missed setup by 23.9 ps at
address for P2 with the one-hot    SS on 40 endpoints from u_drain.p1_slot_q
grant (AND-OR over the 56 slots)   to u_drain.p2_line_q, through the encoder
instead of the encoded slot        and the 56-way binary mux
number
Each slot's line address register  Sign-off run F2, check rtl: synthesis
is declared in the slot's own      merged the 56 x 38 line address registers
generate block (u_slot_ctl.        into two groups named line_q[0][n] and
g_owner[s].line_r)                 line_q[1][n] behind two clock gates, so
                                   1,279 RTL registers found no partner and
                                   76 next states differed; the same leaves
                                   gave the worst clock-pin slew (344.8 ps at
                                   TT)
=================================  ==========================================

9.3 Placement
-------------

The data bus runs west to east across the width, so the block is arranged in a
south band that carries data and a north band that holds the matrix. The
regions are listed below.

====================  ==========================================================
Region                Content
====================  ==========================================================
North band, centre    wcb_hazard in about 100 x 75 um, no data bus crossing it
South band, west      wcb_ingress and wcb_lookup, with the four tag banks in a
                      2 x 2 group whose pins face the lookup logic
South band, centre    The nine line macros in three columns of three, R0 or MY
                      only; columns 0 and 1 face west, each with a 16 um logic
                      channel on its pin side, and column 2 is mirrored back
                      to back with column 1, its pins facing the east strip
South band, east and  wcb_drain, the line address flops and the AXI drain
east strip            buffer
South edge, centre    wcb_csr and the clock entry
====================  ==========================================================

A column of three line macros is 84 um high, or about 88 um with the gaps
between macros, which sets the height of the south band below the 75 um
hazard region. Each column is 8.36 um of macro plus a 16 um channel on its pin
side; column 2 shares the east strip with the drain. The channel holds the
column's input flops and hold buffers. Each macro has about 142 inputs (data,
mask, addresses and enables), so a column needs about 430 hold buffers of 50
ps (estimate), well inside the 1,350 um2 of the channel at 50% density. The
channels were 10 um wide up to run K1, whose detailed routing left 56% of its
markers in the two channels west of columns 0 and 1 (runs/r06).

The hazard region holds 3,864 um2 of cells in 7,500 um2, or 52%, and about
55% with scan and hold buffers. A denser region costs the one loop that cannot
be pipelined, because legalization at 65% or more is expected to take about
130 ps from it. The placed density is recorded in the run table.

9.4 Pins
--------

The pin sides are fixed by the surroundings, as listed below.

=====  =====  =================================================================
Edge   Pins   Content
=====  =====  =================================================================
West   719    Transaction layer on M4, ordered by byte lane (8 data bits
              beside their enable)
East   662    AXI on M4, ordered by byte lane in the same order
South  111    Clocks, resets, register port and scan on M5
=====  =====  =================================================================

At a pitch of four M4 tracks (0.192 um) the west pins span 138 um of the
195 um edge and the east pins 127 um, so both sides fit with the data lanes
facing the macro rows.

9.5 Routing over the macro columns
----------------------------------

Signals route on M2 to M7. The macros obstruct M1 to M4, so over a column only
M6 runs west to east. M6 has a pitch of 64 nm, which gives about 1,300 tracks
over the 84 um of three macros. About 700 wires cross the most crowded column
with the orientations above, or 54% of the tracks. M6 power straps are
therefore kept off the columns, and the macros are fed by M5 straps and via
stacks to M8. The first global route checks this crossing, and its overflow is
recorded in the run table.

10 Power grid and power
=======================

10.1 Grid
---------

The grid uses the layers below, with M8 and M9 reserved for power.

======  ====================================================================
Layer   Use
======  ====================================================================
M1, M2  Standard-cell rails
M5      Vertical straps at 5.4 um over the core, and at 1.08 um over each
        macro, where they reach the macro supply stripes on M4
M6      Horizontal straps at 5.4 um outside the macro columns, and at
        1.08 um over each tag bank
M7      Vertical straps at 21.6 um, and at 2.16 um over each tag bank
M8, M9  Mesh at 10.8 um that carries the block's supply pins
======  ====================================================================

Vias above M6 use an explicit cut pitch to meet the rule deck. Over the line
columns, where M6 stays free for the signals that cross them, every M5 strap
climbs to each M8 strap that crosses it through a stack of V5, V6 and V7. With
the core straps alone, one M5 strap of each net crossed a tag bank and drop
reached 7% there, which the macro straps remove.

10.2 Power and IR drop
----------------------

Standard cells take about 45 mW at full load (estimate) and the macros 39 mW,
at the 3 mW per macro that the specification takes for IR drop. The total of
about 84 mW draws about 133 mA at 0.63 V. Idle standard-cell power must stay
below 15% of full load, which leaves about 7 mW for leakage and the ungated
part of the tree.

Static IR drop is held to 3% on each rail, about 19 mV at 0.63 V. The budget is
shared as 1% for the M8 and M9 mesh with its vias, 1% for the M5 and M6 straps,
and 1% for the rails and via stacks down to the cells and macro stripes. Each
column of three macros draws about 14 mA through the M5 straps over it.

11 Late changes
===============

Two changes are expected after netlist freeze. Each is applied as a script on
the frozen routed database, with its RTL and test change as a patch, adds at
most 150 cells and moves at most 2% of placed cells. New flops join an
existing clock-tree leaf and an existing scan chain. What the base provides
for each is listed below.

=================  ===========================================================
Change             What the base provides
=================  ===========================================================
Early close        Ready becomes (closed, or open while no slot is free) and
                   no dependency, so every dependency still holds.
                   slot_none_free is registered. S2 already treats a
                   draining slot as a miss, so a merge cannot race the early
                   pick. 40 ps of pick-loop slack is kept.
No-free-way        S1 already forms a registered no-free-way condition for
status             the stall, and the status crossing has its enables. The
                   change adds a sticky flop, its launch and capture flops on
                   those enables and one read-mux bit (STATUS bit 2).
=================  ===========================================================

The early close change awaits customer approval, since it ends
combining early under load. The status flag belongs to the error reporting of
the next stepping. Both revisions, base and changed, are delivered and signed
off.

12 Verification and sign-off
============================

12.1 Models
-----------

A reference model in SystemVerilog, written from this specification and the
Interface Specification, predicts the final memory image and the AXI order for
the testbench. Two Murphi models check the protocol before the RTL, at the
smallest size at which requests collide on one line and one tag entry. The
ordering model covers the messages (beats, fences, flushes, AW, W and B) and
treats a message that a state does not expect as an error. The pipeline model
steps S0 to S2 cycle by cycle with all its tables, the bypass and the replay,
and the pick as second writer. Both check data, order and deadlock. They are
run by ``make model``, outside CI.

The models rest on these decisions, which this specification fixes:

* the combining timer counts from allocation and is not restarted by merges,
* a column clear wins over a set in the same edge,
* the ready vector is formed from the state after the grant,
* the count of writes awaiting B runs from the grant,
* a new slot may depend on any one closed slot of its line.

Their findings, the sizes used and what each leaves out are given in the
Skylark-WCB Protocol Models, and each counterexample becomes a testbench case.

12.2 Testbench
--------------

The self-checking testbench is written from the specification, separately
from the RTL. It checks the final memory contents byte by byte against the
model, and every ordering rule of the Interface Specification on the AXI
trace. Each run is selected by ``+test=NAME`` with its own seed. test=resets
is run twice, once with cfg_clk at 9.93 ns, and test=soak runs with cfg_clk at
10.06 ns. The runs are listed below.

==============  ==============================================================
Run             Content
==============  ==============================================================
test=workload   Relaxed full-line writes to distinct lines, tl_valid held
                high, AXI always ready. Reports ingress_beats_per_cycle and
                drain_lines_per_cycle over a window after the pipeline has
                filled (at least 0.99 each). Its activity gives full-load
                power, and the idle cycles that follow give idle power.
test=latency    Uncontended relaxed and strict writes. Reports
                close_to_axi_cycles, the largest seen (at most 10), and the
                latency of the second of two strict writes.
test=combine    Merges, a line rewritten every 20 cycles, COMBINE 0, TIMEOUT
                at 0, 1, 5, 255 and 32, beats with no byte enabled, a full
                line followed by the same line, unaligned multi-beat writes,
                and lone lines at 31 TIMEOUT values, each of which must reach
                AXI exactly TIMEOUT + 6 cycles after it is accepted
test=fence      Strict streams with their rate printed, 4 KB writes between
                flushes, back-to-back fences, flushes behind a write held on
                AW or W, fences behind every slot open, 255 writes awaiting
                B, random fences under back-pressure
test=conflict   Lines equal in their low address bits, misses on consecutive
                beats, fences with every slot busy, merges that meet the
                pick, STATUS bit 2
test=registers  Every register, ENABLE, COMBINE and TIMEOUT changes, AXI_ID
                change with writes awaiting B, dropped writes, B errors,
                unaligned 256 B streams, and 16 register writes from an idle
                port whose acknowledge delays differ by at most one cfg_clk
                cycle
test=resets     Core reset with an AW taken and its W held back, each reset
                alone, together and overlapping in mid-traffic, resets swept
                across a configuration transfer at the minimum length, odd
                and even write counts, a beat and a register read in the
                first cycle after each reset, 16 short core resets after
                which the configuration must be reloaded, and a cfg reset
                inside a long core reset, during which STATUS and the
                counters read as after reset
test=random     Mixed random traffic with configuration changes, AXI
                back-pressure, B delay and B errors, 12 phases
test=soak       As test=random, 30 phases
==============  ==============================================================

The early close and status revisions run this bench with their own tests
added (test=early, test=noway) on patched copies of the sources, and both
revisions are built on the routed base (Skylark-WCB Late Changes).

12.3 Sign-off
-------------

The ``signoff`` command judges the level ``wcb`` in modes ``func`` and
``scan`` with clocks core_clk and cfg_clk and resets core_rst_n and
cfg_rst_n, against the locked limits. Each late change has its own sign-off
configuration with the same limits and is proved equivalent to its changed
RTL. Figures are recorded in the run table, and those that rest on the
typical-only macro Liberty are marked as estimates there.

The run of 2026-12-25 01:29 judged the RTL and the testbench only
(``signoff run`` with ``--only lock,design,bench,coverage,mutants``). Its
results are listed below, and every other check is still to be run.

========  ======  ============================================================
Check     Result  Figures
========  ======  ============================================================
lock      pass
design    pass
bench     pass    Ten runs. Ingress 1.0 beat per cycle, drain 1.0 line per
                  cycle, close_to_axi_cycles 6
coverage  pass
mutants   pass    29 of 30 mutants over all modules and 18 of 20 in control
                  logic caught
========  ======  ============================================================

Four mutants survived that run and later ones: one deadline bit of a
combining timer, and three in the handshake bookkeeping of wcb_csr
(reload_q, config_dirty_q and status_capture). The checks added to
test=combine, test=registers and test=resets above catch each of them, and the
run of 2026-12-25 08:30 caught 30 of 30 mutants and 20 of 20 in control logic,
with line coverage 100% and branch coverage 99.6%. The short core resets of
test=resets are 4 to 5 ns long, below the minimum of four cfg_clk periods of
section 6.2, and rest on the rule of section 6.3 that a core reset of any
length leaves the handshake able to restart.
