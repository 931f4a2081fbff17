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
global routing. The second pass converged slowly, mostly on M2 end-of-line
keep-outs and shorts between pins in the dense rows:

=========  ==========  =======
Iteration  Violations  Minutes
=========  ==========  =======
0          19,694      22
1           2,856      37
2           1,948      19
=========  ==========  =======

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
