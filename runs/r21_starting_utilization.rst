=========================================
Starting utilization after the scan swap
=========================================

Run U1 built the flow to global placement (``make ci-flow FLOW_THREADS=8``)
from an empty build folder on the sources of commit ``318fa66``,
2026-12-28 20:16 to 20:31. Synthesis, floorplan, power grid, scan swap and
placement scripts are the same at the commit that records this run.

1 What the floorplan check measured
===================================

The floorplan check in CI (``scripts/check_floorplan.tcl``) judged the
specification's 46% starting utilization on the floorplan database. Its
version at ``318fa66``, read on U1's databases, printed::

    45.4% at floorplan, 6905 um2 of cells and 2515 um2 of macros in 20728 um2 (target 46 +- 1)

and passed within its margin of one point. The floorplan database holds the
synthesized netlist, whose flops are plain DFFHQNx1 (0.29 um2). The scan
swap that follows the power grid prints, in ``4_scan.log``::

    SCAN 12495 flops swapped to SDFHx1
    SCAN 4 DFFASRHQNx1_ASAP7_75t_L left without scan
    SCAN 188 clock gates joined to scan_en, 188 tie cells removed

Each SDFHx1 is 0.36 um2, so the netlist that is placed is larger than the one
that was measured. Cells and macros over the core, taps aside, read off U1's
databases:

===============  ======  ==========  ==========  ==========  ===========
Database         Cells   Cell area   Macro area  Core area   Utilization
                         (um2)       (um2)       (um2)
===============  ======  ==========  ==========  ==========  ===========
2_floorplan.odb  48,114  6,904.8     2,515.3     20,727.6    45.45%
4_scan.odb       47,926  7,807.4     2,515.3     20,727.6    49.80%
5_place.odb      46,844  7,811.9     2,515.3     20,727.6    49.82%
===============  ======  ==========  ==========  ==========  ===========

The placed database differs from the scan database by the timing-driven
placement's buffering (``5_place.log``: ``Inserted 283 buffers in 143
nets``, ``Resized 16 instances``) and the scan stitching.

The core was sized at RTL freeze from 7,013.9 um2 of synthesized cells, the
netlist of 2026-12-25 01:20, at 46% (Block Specification, section 9.2). With
the same swap, that netlist would start at about 50.4%, by arithmetic only.
The changes since freeze that the specification lists lowered the synthesized
cell area to 6,904.8 um2.

2 Change
========

The check now judges the netlist after the scan swap and before repair
(``4_scan.odb``, input ``SCAN_ODB``) and prints the figure before the swap
beside it. A scan database that still holds plain flops, or a missing
database, fails under an item of its own (``scan_database`` or
``floorplan_database``). On U1 it prints::

    OPEN  utilization        49.8% after the scan swap, 7807 um2 of cells and 2515 um2 of macros in 20728 um2 (target 46 +- 1; 45.4% before the swap) (pending: ...)

The miss stands in ``signoff/pending`` as ``floorplan/utilization``, so the
check and CI go on. Seen to fail:

* ``make check-floorplan-negative`` reads the check without the pending list
  and requires ``FAIL  utilization`` with the five other faults; it passed on
  U1 (8 of 9 items fail, the aspect of the core holding).
* With the floorplan database given as the scan database::

    FAIL  scan_database      build/flow/2_floorplan.odb holds 12495 plain flops, so it is not the netlist after the scan swap

* With a missing scan database: ``FAIL  scan_database      no scan database
  build/flow/missing.odb``, exit 1, although the utilization row is pending.

The outline is frozen and released, so it stays, and the target is listed as
missed in the README, in the Block Specification (section 9.2) and in the
Integration Notes (section 2). No flow stage, ECO or sign-off was run again.
