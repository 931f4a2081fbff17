=====================================
Skylark-WCB Interface Specification
=====================================

1 Overview
==========

The block ``wcb`` accepts posted memory writes and flush reads from the
transaction layer of the PCIe controller, combines writes to each 64-byte
line, and issues every line as one AXI4 write to the NoC. A register port on
its own clock holds the controls and status. Every signal port is on core_clk
except the register port, which is on cfg_clk, and the clock, reset and scan
ports.

Cycle counts in this document are core_clk cycles counted from the edge that
accepts a beat (edge 0). A latency of n cycles means that the output is high
in the cycle that follows edge n.

2 Ports
=======

The ports of ``wcb`` are listed below, grouped by the edge on which they are
placed.

================  ===  =====  =====  ===============================================
Port              Dir  Width  Clock  Meaning
================  ===  =====  =====  ===============================================
tl_valid          in   1      core   Beat valid
tl_ready          out  1      core   Beat accepted when tl_valid and tl_ready are
                                     high at a rising edge
tl_hdr            in   128    core   TLP header, valid on the first beat (tl_sop),
                                     ignored on later beats
tl_data           in   512    core   Beat data, byte k of the line on
                                     tl_data[8k+7:8k]
tl_be             in   64     core   Byte enables, bit k enables byte k of the line
tl_sop            in   1      core   First beat of a TLP
tl_eop            in   1      core   Last beat of a TLP
tl_ph_credit      out  1      core   One-cycle pulse, one posted header credit
                                     returned
tl_pd_credit      out  9      core   Posted data credits (16-byte units) returned
                                     with tl_ph_credit, 0 otherwise
tl_flush_done     out  1      core   One-cycle pulse, the oldest outstanding flush
                                     has completed
axi_awvalid       out  1      core   AW valid
axi_awready       in   1      core   AW ready
axi_awid          out  4      core   CTRL.AXI_ID in force
axi_awaddr        out  44     core   Line address, bits [5:0] zero
axi_awlen         out  8      core   0
axi_awsize        out  3      core   6 (64 bytes)
axi_awburst       out  2      core   1 (INCR)
axi_awlock        out  1      core   0
axi_awcache       out  4      core   4'b0011 (bufferable, modifiable)
axi_awprot        out  3      core   3'b000
axi_awqos         out  4      core   0
axi_wvalid        out  1      core   W valid
axi_wready        in   1      core   W ready
axi_wdata         out  512    core   Line data
axi_wstrb         out  64     core   Byte-valid bitmap of the slot
axi_wlast         out  1      core   1
axi_bvalid        in   1      core   B valid
axi_bready        out  1      core   B ready, 1 except in reset
axi_bid           in   4      core   Ignored
axi_bresp         in   2      core   A non-zero value is counted in BRESP_ERRORS
csr_req           in   1      cfg    Request, held until csr_ack
csr_we            in   1      cfg    1 for a write, 0 for a read
csr_addr          in   6      cfg    Word address
csr_wdata         in   32     cfg    Write data
csr_rdata         out  32     cfg    Read data, valid while csr_ack is 1
csr_ack           out  1      cfg    One-cycle acknowledge
core_clk          in   1             1.0 GHz core clock
cfg_clk           in   1             100 MHz register clock, asynchronous to
                                     core_clk
core_rst_n        in   1      async  Core reset, active low
cfg_rst_n         in   1      async  Register reset, active low
scan_en           in   1             Scan shift enable, 0 in functional mode
scan_mode         in   1             Test mode, bypasses the reset synchronizers,
                                     0 in functional mode
scan_in           in   16            Scan chain inputs
scan_out          out  16            Scan chain outputs
================  ===  =====  =====  ===============================================

The ``tl_`` ports (719 pins) are on the west edge, the ``axi_`` ports (662) on the
east edge, and all others (111) on the south edge, 1,492 signal pins in all.
The scan chains are stitched after synthesis, so scan_out is 0 in RTL
simulation.

3 Transaction layer
===================

3.1 Handshake
-------------

A beat is accepted at a rising edge of core_clk at which tl_valid and tl_ready
are both high. tl_ready comes from a flop and does not depend on tl_valid in
the same cycle. The controller keeps a beat and its side signals stable while
tl_valid is high and tl_ready is low. tl_ready is low while CTRL.ENABLE is 0,
during a core reset and until the configuration has landed after it, and while
the pipeline stalls for a free slot or a free tag way. A TLP may be
interrupted by tl_ready low between any two beats. tl_valid may be low between
the beats of a TLP.

3.2 Header
----------

Every memory request is presented in the 4-DW form with a 64-bit address. DW
n of the header is tl_hdr[32n+31:32n], with PCIe bit numbering inside the DW.
The fields used are listed below. All other fields are ignored.

================  ===============  ==============================================
Field             Bits             Use
================  ===============  ==============================================
Fmt               tl_hdr[31:29]    3'b011 memory write, 3'b001 memory read (flush)
Type              tl_hdr[28:24]    5'b00000, memory request
Attr[1] (RO)      tl_hdr[13]       1 relaxed, 0 strict (a fence)
Length            tl_hdr[9:0]      Payload in DW, 0 means 1024
Address[63:32]    tl_hdr[95:64]
Address[31:2]     tl_hdr[127:98]
================  ===============  ==============================================

A request whose Fmt is neither value is treated as a write. Such requests are
not expected and are not tested.

3.3 Beats and lines
-------------------

Beat i of a write TLP, counting from 0 at tl_sop, covers line
Address[63:6] + i. The controller aligns the data to the line, so byte k of
tl_data is byte k of that line, and tl_be marks the bytes written in any
pattern, none included. The first and last beats may be partial, and a TLP
covers at most 64 lines (4 KB). A beat with no byte enabled is handled like
any other beat, and a slot that it allocates drains as an AXI write with all
strobes 0.

A flush is a memory read request. It arrives as a single beat with tl_sop and
tl_eop high and tl_be zero, and tl_data is ignored. Its address is not
checked.

3.4 Address check
-----------------

A write TLP whose first line has any bit of Address[63:44] set is dropped
whole, because a posted request cannot be refused. It allocates nothing, has
no ordering effect (a dropped strict write is not a fence), adds one to
DROPPED and returns its credits as usual. A TLP that starts below 2^44 and
crosses it is not expected.

3.5 Credits
-----------

When the last beat (tl_eop) of a write TLP is accepted, tl_ph_credit pulses
for one cycle with tl_pd_credit equal to ceil(Length / 4) in the same cycle
(256 for a Length of 0). Both come from flops and rise exactly 1 cycle
after the accepting edge. Dropped writes
return credits in the same way. A flush is non-posted and returns no posted
credit.

3.6 Flush completion
--------------------

tl_flush_done pulses for one cycle when a flush completes. Flushes complete in
arrival order. A flush completes only after every write accepted before it has
been issued on AXI and has received its B response, and no write accepted
after it is issued on AXI before its tl_flush_done.

4 AXI write master
==================

Each drained line is one AXI write of one 64-byte beat. The AW and W of a
write are presented in the same cycle from one two-entry buffer shared by
both channels, and each channel completes on its own handshake, so AW may be
accepted before, with or after W. The next write is presented once both
handshakes of the current one have completed. Writes are presented in grant
order, and a valid stays high until its handshake. The ready inputs drive
only the control flops of the buffer.

axi_wstrb is the slot's byte-valid bitmap, which holds the bytes written since
the slot was allocated. Bytes not written have strobe 0 and undefined data.
axi_bready is 1 except in reset. A non-zero axi_bresp is counted in
BRESP_ERRORS and the write is not repeated. At most 255 writes await B at a
time, and the block grants no further write while 255 are waiting.

All writes carry one AXI ID, CTRL.AXI_ID. The NoC must keep writes of one ID
in order to any address, because the ordering rules of section 5 are met by
issue order. When the core takes a new AXI_ID, it grants no further slot
until every granted write has its B response, and then uses the new ID
(section 5.2 gives the cycle). A write to CTRL that leaves AXI_ID unchanged
does not pause the grants.

5 Ordering and combining
========================

5.1 Rules
---------

A relaxed write beat (RO 1) merges into the open slot of its line if there is
one, and its enabled bytes overwrite the slot's bytes. Otherwise it takes a
new slot, which drains after any closed slot of the same line. A strict write
beat (RO 0) and a flush are fences. Each beat of a strict TLP takes its own
slot, closed at once. A fence closes every open slot, drains after every slot
that has not yet been granted, and every later slot drains after it.

An open slot closes when a beat with all 64 enables is written to it, when a
fence reaches S2, when CTRL.COMBINE is 0, or when its combining timer expires.
While COMBINE is 0 every beat takes its own slot, closed at once. The timer
starts when the slot is allocated and is not restarted by merges. The slot is
closed TIMEOUT cycles after the edge that allocated it (a TIMEOUT of 0 acts as
1). Among ready slots the oldest by allocation is drained first.

The testbench checks the rules below on the issue order of AW and W pairs.

1. Of two writes to the same line, the bytes of the later accepted beat are
   never overwritten in memory by the earlier one. They land in the same AXI
   write, or the earlier write is issued first.
2. Every write accepted before a strict write is issued on AXI before the
   strict write's own AXI write. Every write accepted before a flush has its
   B response before the flush's tl_flush_done.
3. Every write accepted after a strict write is issued after that write's AXI
   write, and every write accepted after a flush is issued after its
   tl_flush_done.
4. Relaxed writes to different lines with no fence between them may be issued
   in any order.
5. Every accepted byte that is not dropped reaches AXI exactly once in the
   final memory image, which equals the reference model's.

5.2 Requests that meet
----------------------

The outcome wherever two requests meet on one line, slot or resource is given
below. The S2 edge of a beat accepted at edge a is edge a + 3 when the
pipeline does not stall.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Beats to one line in S0 to S2 together
     - The same as if the beats were spaced apart. A later relaxed beat merges
       into the slot that an earlier one opened. If the earlier beat closed
       its slot, the later one takes a new slot that drains after it.
   * - Merge against timeout close
     - A beat whose S2 edge is at or before the closing edge merges, and its
       bytes are in the slot's AXI write. Without a stall this holds for a
       beat accepted no more than TIMEOUT cycles after the beat that
       allocated the slot. A later beat takes a new slot that drains after
       the closed one. The memory image is the same either way.
   * - Fence against open slots
     - Every slot open at the fence's S2 edge closes in that edge, with every
       merge decided before it. Those slots drain before the fence. A relaxed
       beat after the fence to one of those lines takes a new slot that
       drains after the fence.
   * - Flush against outstanding writes
     - tl_flush_done follows the B response of every write accepted before
       the flush, including writes granted but not yet accepted on AW. It
       rises 3 cycles after the edge of the last such B handshake.
   * - Early pick against merge (early close revision only)
     - While no slot is free, an open slot may be granted. A beat whose S2
       cycle is at or before the grant cycle is in that slot's AXI write. A
       later beat to the line takes a new slot, waiting for a free one if
       needed, and is issued after it. In the base revision an open slot is
       not granted.
   * - Register write against core reset
     - The register takes the value at once. The write to CTRL or TIMEOUT is
       acknowledged after the first configuration transfer that carries it
       has landed in the core, which after a core reset is the reload
       transfer. The core then accepts its first beat with the written value.
       Reads are acknowledged during a core reset.
   * - AXI ID change against writes awaiting B
     - Writes granted before the core takes the new ID carry the old ID. No
       write with the new ID is granted until every earlier write has its B
       response. The first write with the new ID is presented 5 cycles after
       the edge of the last B handshake. csr_ack does not wait for those
       responses.
   * - Full-line relaxed beat to an open slot
     - It merges, overwriting all 64 bytes, and closes the slot. The slot's
       AXI write carries the beat's data with every strobe set.
   * - Strict beat to a line with an open slot
     - The open slot closes with its own bytes and drains first. The strict
       beat takes its own slot.
   * - Relaxed write to a line whose slot is closed
     - It takes a new slot that drains after the closed one.
   * - Relaxed write to a line whose slot is draining
     - It takes a new slot with no dependency. The draining slot was granted
       earlier, so its AXI write is issued first.
   * - Two TLPs covering the same line
     - The beats meet as single beats under the rows above, and the bytes of
       the later TLP win. Beats of one TLP cover different lines.
   * - Write dropped for its address
     - No slot, no merge and no fence, as in section 3.4. Writes to other
       lines and later writes are handled as if it had not arrived.
   * - Two flushes
     - They complete in arrival order, the later one after the earlier one's
       tl_flush_done.
   * - Beat with no free slot or no free tag way
     - The beat waits in S2 and checks for a free slot or way in every
       cycle, and the beats behind it hold. tl_ready falls once the skid
       buffer is full. tl_ready is high again from the edge at which the
       waiting beat leaves S2. A fence that waits still closes every open
       slot.
   * - ENABLE cleared
     - tl_ready falls after the core takes the value, also within a TLP.
       Accepted beats and slots in use drain as usual.
   * - COMBINE cleared
     - Every open slot closes at the first edge after the core takes the
       value, and while COMBINE is 0 each beat takes its own slot, closed at
       once.
   * - TIMEOUT changed
     - Slots allocated after the core takes the value use it. A slot already
       open keeps the value that it was allocated with.
   * - Status read against events
     - The value is the last one sampled by the status handshake and is at
       most 12 cfg_clk cycles old, except after a reset (section 6.1).

6 Registers
===========

6.1 Map
-------

The registers are on cfg_clk and csr_addr is a word address. The map is
listed below. Bits not named read 0 and ignore writes.

====  ============  ======  ===========  =========================================
Addr  Name          Access  Reset        Bits
====  ============  ======  ===========  =========================================
0x00  CTRL          RW      0x0000_0003  [0] ENABLE (1 accept beats), [1] COMBINE
                                         (1 combining on), [7:4] AXI_ID
0x01  TIMEOUT       RW      0x0000_0020  [7:0] combining timeout in core cycles
0x02  STATUS        RO      0x0000_0000  [0] IDLE (no slot in use), [1]
                                         NONE_FREE (no free slot), [2] 0,
                                         [15:8] SLOTS_USED (0 to 56)
0x03  DROPPED       RO      0x0000_0000  [15:0] writes dropped for address,
                                         saturating, counted when the TLP's
                                         first beat leaves the skid buffer,
                                         so a stall delays the count
0x04  BRESP_ERRORS  RO      0x0000_0000  [15:0] B responses with a non-zero
                                         bresp, saturating
0x05  LINES         RO      0x0000_0000  [31:0] lines drained to AXI, wrapping,
                                         counted when both the AW and the W
                                         handshake of the write have completed
0x06  ID            RO      0x5743_4201  Block identifier
else  none          RO      0x0000_0000  Reads 0, writes ignored and acknowledged
====  ============  ======  ===========  =========================================

STATUS bit 2 is the no-free-way flag of the status revision. It is set when a
miss finds no free way in any tag bank, stays set until a cfg reset, and
reads 0 in the base revision.

The values of STATUS, DROPPED, BRESP_ERRORS and LINES are kept in the core
and sampled continuously by the status handshake. A core reset clears them
in the core. During a core reset, and until the first status transfer after
its release, they show the values sampled before the reset. After a cfg reset
alone they read 0 until the first status transfer lands, which may carry
values sampled before the reset; the next one shows the core's current
values.

6.2 Handshake
-------------

The host raises csr_req with csr_we, csr_addr and csr_wdata stable and holds
them until csr_ack has been 1 for one cycle. csr_req must then be low for at
least one cycle. csr_ack is a one-cycle pulse, and csr_rdata is valid while
it is 1. Reads, and writes to registers other than CTRL and TIMEOUT, are
acknowledged 1 to 3 cfg_clk cycles after csr_req rises. A write to CTRL or
TIMEOUT is acknowledged only after the core has taken the new value through
a full configuration transfer, within 16 cfg_clk cycles outside reset.

7 Resets at the ports
=====================

Both resets are asynchronous and active low. Each must be held low for at
least four cfg_clk periods (40 ns at 100 MHz), which lets both halves of
every crossing see it. They may be applied alone, together or overlapping, at
any time. No port completes a handshake while the logic behind it is in
reset, because tl_ready, axi_awvalid, axi_wvalid, axi_bready and csr_ack fall
in the cycle in which their reset is asserted. The port behaviour is listed
below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Ports during and after the reset
   * - core_rst_n
     - tl_ready, axi_awvalid, axi_wvalid and axi_bready are low. Every slot is
       freed and its data discarded, and the counters and the count of writes
       awaiting B return to 0. tl_ready rises after the first configuration
       transfer after the release has landed, within 20 cfg_clk cycles of the
       release (of the later release when both resets are applied), with
       ENABLE set, and the first beat offered is then accepted. The register
       port keeps working, except that a write to CTRL or TIMEOUT waits for
       that transfer.
   * - cfg_rst_n
     - csr_ack is low and the registers return to their reset values. The
       core takes the defaults through a fresh transfer at once and traffic
       continues. A request held on csr_req during the reset, or raised
       before the synchronizer releases, is carried out after the release and
       answered as in section 6.2, counted from the synchronizer's release.
   * - Both
     - Both of the above. The core runs on the defaults when tl_ready rises.

AXI has no reset of one end of a link, so core_rst_n must be applied
together with the reset of the NoC port and of the controller's
transaction-layer interface. That reset also restarts the credit count, and
no credit is returned for a TLP cut by the reset.

8 Latency and throughput
========================

The planned latencies are listed below, in core_clk cycles for the core paths
and in cfg_clk cycles for the register paths. Only the first has a limit in
the specification, and measured values are to be recorded in the run table.

=========================================================  ==========  =====
Path                                                       Planned     Limit
=========================================================  ==========  =====
Beat that closes its line accepted to axi_awvalid and      6           10
axi_wvalid high
Slot closed by timer or fence to axi_awvalid and           3
axi_wvalid high
Last beat of a TLP accepted to tl_ph_credit                1
Flush accepted to tl_flush_done, no write awaiting B       5
Last B handshake to tl_flush_done                          3
csr_req rising to csr_ack, read                            1 to 3
csr_req rising to csr_ack, write to CTRL or TIMEOUT        at most 16
Core reset released to tl_ready high, ENABLE set (the      at most 20
later release when both resets are applied)
=========================================================  ==========  =====

With tl_valid held high, distinct full-line relaxed writes and the AXI slave
always ready, one beat is accepted and one line drained in every cycle. The
testbench requires at least 0.99 of each over its window. The ingress stops
only for the causes in section 3.1, and the drain only while its buffer
is full, while an AXI_ID change waits for B responses, while 255 writes await
B, or while no slot is ready.
