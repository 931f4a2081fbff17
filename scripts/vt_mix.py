#!/usr/bin/env python3
# ==============================================================================
# vt_mix.py  SLVT share of the standard cells
# ==============================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CHECKS, Report, THREADS

report = Report("vt_mix")
limit_pct = 35.0
database = os.environ.get("VT_ODB", "build/flow/final.odb")

report.need_tool("openroad")
report.need_file(database)
report.note("database %s" % database)

log = report.run("openroad", ["openroad", "-threads", THREADS, "-no_init", "-no_splash", "-exit", "scripts/vt_mix.tcl"],
                 os.path.join(CHECKS, "vt_mix.log"), timeout=600, env=dict(os.environ, VT_ODB=database))

lines = [line.split() for line in log.splitlines() if line.startswith("VT counts")]
if len(lines) != 1 or len(lines[0]) != 6:
    report.stop("openroad", "no counts in the log")
slvt, lvt, other, physical = (int(field) for field in lines[0][2:])
cells = slvt + lvt + other
share = 100.0 * slvt / cells if cells else 100.0
report.item("other_flavour", other == 0, "%d cells of another flavour" % other)
report.item("slvt_share", cells > 0 and share <= limit_pct,
            "%.1f%% SLVT (%d SLVT, %d LVT of %d cells, %d fill, tap and decap left out), limit %.0f%%"
            % (share, slvt, lvt, cells, physical, limit_pct))
report.finish()
