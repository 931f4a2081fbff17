#!/usr/bin/env python3
# ==============================================================================
# xcheck.py  Four-state RTL simulation of control outputs after reset
# ==============================================================================

import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CHECKS, ROOT, Report

report = Report("xcheck")
work = os.path.join(CHECKS, "xcheck")
os.makedirs(work, exist_ok=True)

report.need_tool("iverilog")
report.need_tool("vvp")
design = json.load(open(report.need_file(os.path.join(ROOT, "design.json"))))

# XCHECK_FILES replaces the RTL list of design.json, for the negative case.
if os.environ.get("XCHECK_FILES"):
    sources = os.environ["XCHECK_FILES"].split()
else:
    sources = [os.path.join(ROOT, name) for name in design["files"]]
macros = [os.path.join(ROOT, "rtl", "macros", name) for name in sorted(os.listdir(os.path.join(ROOT, "rtl", "macros")))]
bench = os.path.join(ROOT, "tests", "xcheck_tb.sv")
for source in macros + sources + [bench]:
    report.need_file(source)
report.note("RTL: %s" % " ".join(os.path.relpath(source, ROOT) for source in sources))

# ------------------------------------------------------------------------------
# Compile
# ------------------------------------------------------------------------------

# Concurrent assertions are left out, as Icarus does not support them; the
# main bench runs them under Verilator.
simulation = os.path.join(work, "xcheck.vvp")
log_file = os.path.join(work, "compile.log")
command = ["iverilog", "-g2012", "-gsupported-assertions", "-o", simulation, "-s", "xcheck_tb"] + macros + sources + [bench]
with open(log_file, "w") as channel:
    channel.write("# " + " ".join(command) + "\n")
    channel.flush()
    try:
        status = subprocess.run(command, cwd=ROOT, stdout=channel, stderr=subprocess.STDOUT, timeout=600).returncode
    except subprocess.TimeoutExpired:
        status = None
if status is None:
    report.stop("compile", "iverilog timed out after 600 s, log %s" % log_file)

# Each error is quoted with its source line.
if status != 0:
    errors = []
    for line in open(log_file):
        found = re.match(r"(\S+?):(\d+): (syntax error|error: .*)", line)
        if found is None or len(errors) == 6:
            continue
        path = os.path.join(ROOT, found.group(1))
        number = int(found.group(2))
        text = open(path).read().splitlines()[number - 1].strip() if os.path.isfile(path) else ""
        errors.append("%s:%d %s (%s)" % (os.path.relpath(path, ROOT), number, found.group(3), text))
    report.stop("compile", "Icarus cannot read the RTL: %s; log %s" % ("; ".join(errors) or "exit %d" % status, log_file))
report.item("compile", True, "iverilog -g2012 read %d RTL files" % len(sources))

# ------------------------------------------------------------------------------
# Simulate
# ------------------------------------------------------------------------------

log = report.run("simulate", ["vvp", "-n", simulation], os.path.join(work, "simulate.log"), timeout=600)
if "XCHECK DONE" not in log:
    report.stop("simulate", "the bench did not finish (%s)" % ("watchdog" if "XCHECK TIMEOUT" in log else "no XCHECK DONE"))

signals = {}
traffic = None
for line in log.splitlines():
    if line.startswith("XCHECK signal"):
        fields = line.split()
        if len(fields) != 6:
            report.stop("simulate", "unparsed line: %s" % line)
        signals[fields[2]] = (int(fields[3]), int(fields[4]), float(fields[5]))
    elif line.startswith("XCHECK traffic"):
        fields = line.split()
        if len(fields) != 10:
            report.stop("simulate", "unparsed line: %s" % line)
        traffic = [int(field) for field in fields[2:9]] + [fields[9]]

for name in ("tl_ready", "tl_ph_credit", "tl_pd_credit", "tl_flush_done", "axi_awvalid",
             "axi_wvalid", "axi_bready", "csr_ack", "csr_rdata"):
    if name not in signals:
        report.item(name, False, "not reported by the bench")
        continue
    samples, unknown, first = signals[name]
    where = "first at %.3f ns" % first if unknown else "none"
    report.item(name, samples > 0 and unknown == 0,
                "%d samples after reset, %d unknown (%s)" % (samples, unknown, where))

# The window must hold the writes, or the check says little about them.
if traffic is None:
    report.stop("traffic", "no traffic line")
aw, w, b, headers, data, flushes, acks, block = traffic
report.item("traffic", aw == 3 and w == 3 and b == 3 and headers == 3 and data == 12 and flushes == 1
            and acks == 2 and block.lower() == "57434201",
            "AXI writes %d AW, %d W, %d B (3 expected), header credits %d, data credits %d, "
            "flushes done %d, register acks %d, ID %s" % (aw, w, b, headers, data, flushes, acks, block))

report.finish()
