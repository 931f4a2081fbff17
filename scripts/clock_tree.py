#!/usr/bin/env python3
# ==============================================================================
# clock_tree.py  Skew, insertion delay and gated share of the clock tree
# ==============================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CHECKS, ROOT, Report, THREADS

report = Report("clock_tree")
skew_limit_ps = 80.0
gated_limit_pct = 92.0
database = os.environ.get("TREE_ODB", "build/flow/final.odb")

# The routed database is timed with its extracted parasitics, earlier ones with
# estimates from placement.
if "TREE_SPEF" in os.environ:
    parasitics = os.environ["TREE_SPEF"]
elif os.path.basename(database) == "final.odb":
    parasitics = os.path.join(os.path.dirname(database), "final.spef")
else:
    parasitics = ""

report.need_tool("openroad")
report.need_file(database)
if parasitics:
    report.need_file(parasitics)
for mode in ("func", "scan"):
    report.need_file(os.path.join(ROOT, "constraints", "wcb_%s.sdc" % mode))
report.note("database %s, parasitics %s" % (database, parasitics or "estimated from placement"))

gating = None
for corner in ("slow", "fast"):
    for mode in ("func", "scan"):
        environment = dict(os.environ, TREE_CORNER=corner, TREE_MODE=mode, TREE_ODB=database, TREE_SPEF=parasitics,
                           FLOW_OUT=os.environ.get("FLOW_OUT", "build/flow"),
                           FLOW_LIB=os.environ.get("FLOW_LIB", "build/flow/lib"))
        log = report.run("openroad_%s_%s" % (mode, corner),
                         ["openroad", "-threads", THREADS, "-no_init", "-no_splash", "-exit", "scripts/clock_tree.tcl"],
                         os.path.join(CHECKS, "clock_tree_%s_%s.log" % (mode, corner)), timeout=1800, env=environment)
        arrivals = {}
        for line in log.splitlines():
            fields = line.split()
            if line.startswith("TREE arrival") and len(fields) == 9:
                arrivals[fields[2]] = [int(value) for value in fields[3:6]] + [float(value) for value in fields[6:9]]
            elif line.startswith("TREE arrival"):
                report.stop("skew_%s_%s" % (mode, corner), "unparsed line: %s" % line)
            elif line.startswith("TREE gating") and len(fields) == 5:
                gating = [int(value) for value in fields[2:5]]

        for clock in ("core_clk", "cfg_clk"):
            if clock not in arrivals:
                report.stop("skew_%s_%s" % (mode, corner), "no arrivals for %s" % clock)
            flops, macros, missing, earliest, latest, mean = arrivals[clock]
            text = ("%s: %d flops and %d macro clock pins, %d without arrival, insertion min %.1f, mean %.1f, "
                    "max %.1f ps, skew %.1f ps" % (clock, flops, macros, missing, earliest, mean, latest, latest - earliest))
            if clock == "core_clk":
                report.item("skew_%s_%s" % (mode, corner), missing == 0 and flops > 0 and latest - earliest <= skew_limit_ps,
                            text + " (limit %.0f)" % skew_limit_ps)
            else:
                report.note("      %-22s %s (no limit)" % ("skew_%s_%s" % (mode, corner), text))

if gating is None:
    report.stop("gated_flops", "no gating line in the logs")
gated, free, other = gating
total = gated + free + other
share = 100.0 * gated / total if total else 0.0
report.item("gated_flops", total > 0 and share >= gated_limit_pct,
            "%.1f%% of %d flops behind a clock gate (%d gated, %d on the bare clock, %d through other cells), "
            "limit %.0f%%" % (share, total, gated, free, other, gated_limit_pct))
report.finish()
