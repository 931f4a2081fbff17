=========================================
R04 Routing and the first sign-off run
=========================================

1 Global route
==============

``flow/route.tcl`` on the clock-tree database of run C4 (2026-12-25 02:25,
eight threads, adjustment 0.25 on M2 to M7). Global routing left no overflow
on any layer:

::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2      469456     180389   38.43%      0 / 0 / 0
   M3      673576     289239   42.94%      0 / 0 / 0
   M4      519043     150893   29.07%      0 / 0 / 0
   M5      524464      97517   18.59%      0 / 0 / 0
   M6      367534      98969   26.93%      0 / 0 / 0
   M7      380570      14646    3.85%      0 / 0 / 0
   [INFO GRT-0018] Total wirelength: 585852 um

Repair on global-route parasitics then gave setup +0.084 ps (221 buffers,
11 resizes) and hold +2.0 ps (250 HB cells), both as estimated by the flow.
The macro columns carried no overflow on M6, which settles DR-11 for this
floorplan.

2 Detailed route
================

The first detailed-route pass of the same run failed at once
(``DRT-0509 -bottom_routing_layer is deprecated``), so the layer options
moved to ``set_routing_layers`` alone and a database is now written after
global routing. The second pass converged in 1 h 43 min on eight threads, mostly
on M2 end-of-line keep-outs and shorts between pins in the dense rows:

=========  ==========  =======
Iteration  Violations  Minutes
=========  ==========  =======
0          19,694      22
1           2,856      37
2           1,948      24
3              43      10
4               4       1
5               4       0.3
6               0       3.6
=========  ==========  =======

The routed design has 480,157 um of signal wire and 646,767 vias. The final
stage (fill, extraction, timing) then read, at the slow corner with the
flow's own extraction:

::

   Startpoint: u_drain.p1_slot_q[29]$_DFF_P_
   Endpoint: u_drain.p2_line_q[22]$_DFF_P_
           -23.9   slack (VIOLATED)
   u_slot_ctl.gate_8474/A1               320.00  322.60   -2.60 (VIOLATED)

The worst path is the drain's read of the line-address flops: the one-hot
grant register P1 selects one of 56 line addresses through a 56-input
multiplexer in the slot controller and a wire back to the drain. Four pins
in the slot controller miss the 320 ps slew limit by up to 2.6 ps.

3 Sign-off on the globally routed database
==========================================

So that every check without wires had a verdict, the global-route database
was filled, written and streamed into ``build/flow_gr`` and judged whole
(``signoff run signoff/wcb.toml -D flow=build/flow_gr``, 2026-12-25 03:36
to 03:50, six cores). The table below gives the outcome of each check.

================================  =========================================
Outcome                           Checks
================================  =========================================
Passed                            lock, design, bench, coverage (100% lines,
                                  99.6% branches), mutants (96.7% and 90.0%),
                                  gatesim, size (49,141 cells), equiv,
                                  structure, crossings (97), placement,
                                  macros, grid, antenna, drc (0 violations,
                                  23,074 markers in stock rules)
Open, no wires                    routing, lvs, parasitics, slack, clocks,
                                  electrical, sdc, constrained, exceptions,
                                  corners, power, ir
Open, netlist against RTL         rtl
Open, no recorded figures         record
================================  =========================================

The ``rtl`` check failed on the combining deadlines: 92 of 12,391 registers
differ, all ``u_slot_ctl.deadline_q``. Synthesis flattened the unpacked array
``deadline_q [SLOTS]`` into one 448-bit vector named ``deadline_q[0]``, so
the netlist's register names no longer match the RTL's and the check pairs
the wrong registers (111 RTL registers and 117 netlist registers have no
partner). ``equiv``, which compares the final netlist with the synthesized
one, passed. Each slot's deadline is to become a register of its own in a
generate loop, as the line addresses already are, at the next synthesis.

4 Sign-off on the routed database
=================================

The routed database was filled, extracted and streamed by ``flow/final.tcl``
and the stream commands of ``flow/flow.mk``, then judged whole
(``signoff run signoff/wcb.toml``, run F1, 2026-12-25 04:30 to 04:53, eight
cores). Every check that had failed before only for want of wires passed:
routing (0 router violations), lvs, drc (0 violations), parasitics, corners,
power, sdc, constrained and exceptions. ``rtl`` passed too, with the per-slot
deadline registers in the RTL. The open checks, with their figures:

===========  ==================================================================
Check        Figure
===========  ==================================================================
slack        setup -23.9 ps at SS (40 endpoints, -0.19 ns in all); hold -8.0 ps
             at FF (44 endpoints) and -2.8 ps at TT; removal -120 ps in scan
             mode at the reset synchronizer flops
clocks       clock-pin slew 116 ps at TT against 60 ps (68 pins); port skew
             52.3 ps against 50 ps on 3 port registers
electrical   10 pins over the 320 ps slew limit, worst 325 ps
ir           6.93% on VDD and 7.19% on VSS against 3%, at the tag banks
record       no recorded figures yet
===========  ==================================================================

Full-load power on the workload window is 144.9 mW, of which 111.5 mW is
in the macros (their typical-only views plus 3 mW each), 12.6 mW in the
clock network and 1.8 mW leakage, so the standard-cell figures are estimates
for the macros' share. The project's clock check on this database reads
core_clk skew 127.6 ps at SS and 83.2 ps at FF, against 80 ps, with 98.5% of
flops behind a gate. SLVT is 8.3% of cells.

5 Next steps
============

The next run fixes these from the routed database as scripted ECOs where the
netlist allows it, and from the clock tree where it does not:

* Setup on the drain read: a register on the one-hot grant's encoded slot
  before the 56-way line-address multiplexer, or useful skew on P2.
* Hold at FF on macro pins: hold repair at the fast corner with the
  extracted parasitics.
* Skew and clock slew: the leaf clusters under the row gates of the hazard
  matrix and under the slot controller's groups get their own balancing, and
  early leaves get delay buffers.
* IR drop: more M8/M9 supply pins and denser M5 straps over the tag banks.
* Scan-mode removal: the reset synchronizer flops are bypassed in scan mode,
  which is to be shown by a proof before any exception is written.
