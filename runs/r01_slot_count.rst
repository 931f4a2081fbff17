=====================================
R01 Slot count from trial synthesis
=====================================

1 Purpose
=========

The specification sets ``SLOTS`` between 48 and 64 so that the synthesized
cell count comes nearest the planned 48,000 cells. The hazard matrix grows
with the square of the slot count and the slot controller linearly, so the
count was taken from trial synthesis rather than estimated.

2 Runs
======

Each trial used the flow's own synthesis script (ASAP7, LVT first with SLVT
allowed, slow corner) with the top-level parameter overridden on the
``read_slang`` command line. The table below gives the totals that Yosys
reported.

=====  ==================  ========  =======  ========  =========
SLOTS  Run                 Cells     Flops    Hazard    Slot ctl
=====  ==================  ========  =======  ========  =========
52     2026-12-24 23:53    44,228    11,615   18,773    11,512
56     2026-12-25 00:12    49,306    12,498   23,068    12,434
60     2026-12-25 00:12    53,595    13,383   26,615    13,173
64     2026-12-24 23:54    56,471    14,417       n/a        n/a
=====  ==================  ========  =======  ========  =========

The 52-slot trial ran on RTL of about 20 minutes earlier, before the lookup
was reworked, so its total is about 150 cells low against the others.

3 Decision
==========

``SLOTS`` is 56 (default in ``rtl/wcb.sv``), 1,306 cells above the plan.
The macros stay 64 words deep, and words 56 to 63 are never addressed. The
first flow synthesis at 56 slots (2026-12-25 01:20) gave 49,255 cells,
12,498 flops, 193 clock gates and SLVT at 17.3% of cells.
