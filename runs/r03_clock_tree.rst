===========================
R03 Clock tree and hold
===========================

1 Runs
======

Three clock-tree runs started from the repaired placement of R02
(2026-12-25, eight threads). Each ran ``flow/cts.tcl``: the tree, setup
repair, hold repair and legalization.

2 First run: macros on the nearest register leaf
================================================

The register files were taken off the tree before it was built and joined
to the leaf net of the nearest flop afterwards. Setup repair reached
+0.07 ps, but hold failed at the macros:

::

   [INFO RSZ-0046] Found 8853 endpoints with hold violations.
       0 | ... | -267.096 | -152124.953 | u_lookup.u_tag_bank_1.u_macro/wdata_in[35]
   final | ... | -156.119 |  -20641.584 | u_lookup.u_tag_bank_1.u_macro/raddr_in[2]
   [INFO RSZ-0032] Inserted 4189 hold buffers.
   [ERROR DPL-0036] Detailed placement failed.

A tree built without repair showed the cause. The tag banks were clocked at
620 to 680 ps at the slow corner, the flops at 360 to 450 ps, because the
chosen leaf lay far from the macro pins. Legalization failed separately:
clock buffers and dummy loads placed inside the hazard fence did not belong
to its group, and the fence is exclusive.

3 Second run: a buffer per macro on the leaf's parent net
=========================================================

Each macro got its own buffer on the net that fed the leaf buffer, and new
cells inside the fence joined its group before every legalization
(``join_hazard_group`` in ``flow/setup.tcl``). The tag banks improved, the
line macros did not, and hold repair stopped at its buffer limit:

::

       0 | ... | -116.081 | -94887.906 | u_slot_ctl.u_line_ram_0.u_macro/wdata_in[33]
   final | ... |  -53.403 | -20640.674 | u_slot_ctl.u_line_ram_0.u_macro/wdata_in[2]
   [INFO RSZ-0032] Inserted 11490 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

4 Third run: macros left on the tree builder's macro branch
===========================================================

The macro clock pins stayed connected, and ``-balance_levels`` was added.
The tree's latencies at the slow corner, by unit, from
``/opt/signoff/sdc.tcl`` on the tree before repair:

===========  ======  ========  ========  ========
Unit         Pins    Min (ps)  Med (ps)  Max (ps)
===========  ======  ========  ========  ========
ingress      2,522   362       381       416
lookup       308     333       375       419
tag banks    4       405       412       420
slot_ctl     3,159   356       400       435
line macros  9       392       416       425
hazard       4,844   393       408       440
drain        1,354   374       382       397
csr (core)   160     432       442       447
===========  ======  ========  ========  ========

Setup repair reached +0.82 ps. The macros no longer failed hold, but 3,610
endpoints still did at the fast corner (1,551 scan inputs, 1,304 data inputs,
the rest macro pins), because a flop-to-flop hop there has only 30 ps of
clock-to-output against 8 ps of uncertainty, 5 ps of hold time and the local
skew. Hold repair with a 10 ps margin stopped at its limit again:

::

       0 | ... | -81.199 | -64307.691 | u_hazard.g_dep_row[51].row_q[44]$_DFF_P_/SI
   final | ... | -27.940 |  -3165.184 | u_csr.core_axi_id[3]$_SDFFE_PN0P_/SI
   [INFO RSZ-0032] Inserted 11506 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

5 Fix for the next run
======================

The platform's hold buffers (HB1xp67 to HB4xp67) are freed for repair, the
hold margin is cut from 10 to 2 ps, and the buffer limit is raised to 40%.
Reordering the scan chains by clock arrival would remove most of the scan-input
repairs; it is not done yet.
