=================================
R02 First placement at 56 slots
=================================

1 Run
=====

Flow stages synthesis to repair on the RTL of commit 952b3bc, 2026-12-25
01:20 to 01:30, eight threads. The floorplan is sized from the synthesized
cell area (7,013.9 um2) and the macros (2,515.3 um2) at 46% and 1.4:1.

=============  =====  =======================================================
Stage          Time   Result
=============  =====  =======================================================
synthesis       87 s  49,255 cells, 12,498 flops, 193 clock gates
floorplan       19 s  core 121.66 x 170.37 um, gated flops 98.5%
power grid      59 s  rails M1 M2, straps M5 M6 M7, mesh M8 M9
scan swap        7 s  12,494 flops to SDFHx1, 188 gate test pins on scan_en
placement      453 s  53,009 instances, 16 chains stitched
repair          75 s  50,196 cells, 52.6% utilization, hazard region 54.0%
=============  =====  =======================================================

2 Timing
========

Placed timing at the slow corner with 5% derates and 30 ps of uncertainty,
ideal clocks, from ``build/flow/reports/place_timing.rpt``:

::

   u_lookup.s2_match_slot[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   ...
   u_slot_ctl.gate_6293/Y (AND2x4_ASAP7_75t_SL)        697.9
   u_hazard.gate_3298/Y (OA21x2_ASAP7_75t_SL)          732.3
   ...
   u_hazard.ready_q[3]$_SDFF_PN0_/D                    978.4
   REPAIR WNS -32.2 ps, TNS -784.6 ps

The worst path starts at the S1 match register in the south-west, crosses
the S2 decision in the slot controller and ends on the ready vector in the
hazard region in the north. It is 23 logic levels long. The pick loop
inside the hazard region has 152 ps of slack, which keeps the 40 ps held
for the early-close change.

3 Result
========

Worst setup slack is within the 50 ps allowed at placement, so the
floorplan was kept. The hazard region (94.7 x 71.3 um) is 54.0% dense after
repair, inside the 50 to 55% planned (DR-10). The picture is
``doc/images/placement.png``.
