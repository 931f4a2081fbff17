#!/usr/bin/env python3
# ==============================================================================
# idle_power.py  Idle against full-load standard-cell power, gate level
# ==============================================================================

import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CHECKS, PLATFORM, ROOT, Report, THREADS, cell_models

report = Report("idle_power")
limit_pct = 15.0
annotated_limit_pct = 95.0
netlist_file = os.environ.get("POWER_NETLIST", "build/flow/final.v")
database = os.environ.get("POWER_ODB", "build/flow/final.odb")
parasitics = os.environ.get("POWER_SPEF", os.path.join(os.path.dirname(database), "final.spef"))
if not os.path.isfile(parasitics):
    parasitics = ""
work = os.path.join(CHECKS, "idle_power")
os.makedirs(work, exist_ok=True)

for tool in ("verilator", "openroad"):
    report.need_tool(tool)
report.need_file(netlist_file)
report.need_file(database)
design = json.load(open(report.need_file(os.path.join(ROOT, "design.json"))))
bench = design["bench"]
workload = next((entry for entry in bench["plusargs"] if "+test=workload" in entry.split()), None)
if workload is None:
    report.stop("inputs", "design.json has no +test=workload run")
period_ns = design["clocks"][0]["period_ns"]
report.note("netlist %s, database %s, parasitics %s" % (netlist_file, database, parasitics or "estimated from placement"))

# ------------------------------------------------------------------------------
# Gate-level bench
# ------------------------------------------------------------------------------

# The netlist's module is renamed so that the port shim can take its place.
netlist = os.path.join(work, "netlist.v")
text = open(netlist_file).read()
text, renamed = re.subn(r"^module\s+wcb\s*\(", "module wcb_netlist (", text, count=1, flags=re.M)
if renamed != 1:
    report.stop("netlist", "no module wcb in %s" % netlist_file)
if not os.path.isfile(netlist) or open(netlist).read() != text:
    open(netlist, "w").write(text)

# Own flop and clock gate models with a clock-to-Q delay replace the kit's.
# The kit's zero-delay flops race across the clock tree, where a flop can
# capture data that another flop updated in the same time step.
# Asynchronous set and reset are made to reach QN at once, because the bench
# checks the outputs 60 ps after it asserts a reset and sees them 50 ps late.
# With the 10 ps of the clocked path, the reset synchronizer's output flop
# would change the gated outputs on that very sample.
sequential = os.path.join(work, "cells_seq.v")
cells = open(report.need_file(os.path.join(ROOT, "tests", "cells_seq.v"), "cell_models")).read()
flop = re.search(r"^module DFFASRHQNx1_ASAP7_75t_R\b.*?^endmodule", cells, re.M | re.S)
patched, count = re.subn(r"^([ \t]*)assign #\(`CELLS_SEQ_CLK_TO_Q\) QN = state;$",
                         r"\1wire loaded;\n\1assign #(`CELLS_SEQ_CLK_TO_Q) loaded = state;\n"
                         r"\1assign QN = !SETN ? 1'b0 : !RESETN ? 1'b1 : loaded;",
                         flop.group(0) if flop else "", flags=re.M)
if count != 1:
    report.stop("cell_models", "no clock-to-Q assignment of QN in DFFASRHQNx1 of tests/cells_seq.v")
cells = cells[:flop.start()] + patched + cells[flop.end():]
if not os.path.isfile(sequential) or open(sequential).read() != cells:
    open(sequential, "w").write(cells)
models = cell_models(report, os.path.join(work, "cells"), sequential)
macros = [os.path.join(ROOT, "rtl", "macros", name) for name in sorted(os.listdir(os.path.join(ROOT, "rtl", "macros")))]
sources = ([models] + macros + [netlist, os.path.join(ROOT, "tests", "power_shim.sv")]
           + [os.path.join(ROOT, name) for name in bench["files"]] + [os.path.join(ROOT, "tests", "power_dump.sv")])
for source in sources:
    report.need_file(source)
# OpenSTA takes activity from the cell pins in the dump, not from the nets
# between them, so the cells are traced.
binary = os.path.join(work, "obj", "gates")
stamp = os.path.join(work, "obj", "command.txt")
command = (["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
            "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
            "-Wno-SPECIFYIGN", "--x-initial", "unique", "--x-assign", "unique", "--trace-vcd",
            "--top-module", "power_dump", "--Mdir", os.path.join(work, "obj"), "-o", "gates",
            "-j", THREADS, "--output-split", "20000", "--output-split-cfuncs", "2000"]
           + ["-I" + os.path.join(ROOT, folder) for folder in ("model", "tb")] + sources)
if (not os.path.isfile(binary) or not os.path.isfile(stamp) or open(stamp).read() != " ".join(command)
        or os.path.getmtime(binary) < max(map(os.path.getmtime, sources))):
    report.run("build", command, os.path.join(work, "build.log"), timeout=3600)
    open(stamp, "w").write(" ".join(command))

def bench_runs(runs):
    """Run the bench once for each (name, plusargs), THREADS at a time; {name: (status, log)}."""
    waiting, running, results = list(runs), {}, {}
    while waiting or running:
        while waiting and len(running) < int(THREADS):
            name, plusargs = waiting.pop(0)
            log = os.path.join(work, name + ".log")
            command = [binary, "+verilator+seed+1"] + plusargs + ["+period_ns=%g" % period_ns]
            channel = open(log, "w")
            channel.write("# " + " ".join(command) + "\n")
            channel.flush()
            process = subprocess.Popen(command, cwd=ROOT, stdout=channel, stderr=subprocess.STDOUT)
            running[name] = (process, channel, log, time.time())
        time.sleep(1)
        for name, (process, channel, log, started) in list(running.items()):
            if process.poll() is None and time.time() - started < 1800:
                continue
            if process.poll() is None:
                process.kill()
                process.wait()
                status = "timed out after 1800 s"
            else:
                status = "exit %d" % process.returncode if process.returncode else ""
            channel.close()
            results[name] = (status, open(log, errors="replace").read())
            del running[name]
    return results


# Every run of the bench, each an item. The workload's run also gives the windows.
runs = []
for entry in bench["plusargs"]:
    fields = dict(field.lstrip("+").split("=", 1) for field in entry.split() if "=" in field)
    runs.append(("gate_" + fields.get("test", "run") + ("_" + fields["seed"] if "seed" in fields else ""), entry.split()))
    if entry == workload:
        workload_run = runs[-1][0]
if len(set(name for name, _ in runs)) != len(runs):
    report.stop("inputs", "two bench runs in design.json share a test and seed")
results = bench_runs(runs)
for name, plusargs in runs:
    status, log = results[name]
    passed = (not status and any(line.strip() == "BENCH PASS" for line in log.splitlines())
              and "BENCH FAIL" not in log)
    errors = ([status] if status else []) + [line for line in log.splitlines() if "ERROR" in line or "BENCH FAIL" in line]
    report.item(name, passed, "%s on the netlist: %s" % (" ".join(plusargs), (
        "BENCH PASS" if passed else "; ".join(errors[:3]) or "no BENCH PASS")))

log = results[workload_run][1]
figures = dict(re.findall(r"^FIGURE (\w+) ([-\d.]+)$", log, re.M))
windows = {}
for window in ("load", "idle"):
    try:
        windows[window] = (float(figures[window + "_start_ns"]), float(figures[window + "_end_ns"]))
    except KeyError:
        report.stop(window + "_power", "the workload printed no %s_start_ns and %s_end_ns" % (window, window))

# ------------------------------------------------------------------------------
# Power of each window
# ------------------------------------------------------------------------------

dumps = bench_runs([("dump_" + window, workload.split() + ["+vcd=" + os.path.join(work, window + ".vcd"),
                                                            "+vcd_from_ns=%.3f" % start, "+vcd_to_ns=%.3f" % end])
                     for window, (start, end) in windows.items()])
powers = {}
for window, (start, end) in windows.items():
    dump = os.path.join(work, window + ".vcd")
    status, log = dumps["dump_" + window]
    if status or "POWER window" not in log:
        report.stop(window + "_power", "no dump of the window, log %s" % os.path.join(work, "dump_" + window + ".log"))
    environment = dict(os.environ, POWER_ODB=database, POWER_SPEF=parasitics, POWER_VCD=dump,
                       POWER_SCOPE="power_dump/u_bench/dut/u_netlist")
    log = report.run(window + "_power", ["openroad", "-threads", THREADS, "-no_init", "-no_splash", "-exit",
                                         "scripts/idle_power.tcl"],
                     os.path.join(work, window + "_power.log"), timeout=1800, env=environment)

    # Rows of report_power: group, internal, switching, leakage, total (W), share
    groups = {}
    for line in log.splitlines():
        found = re.match(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+([-\d.eE+]+)\s+([-\d.eE+]+)"
                         r"\s+([-\d.eE+]+)\s+([-\d.eE+]+)", line)
        if found:
            groups[found.group(1)] = float(found.group(5))
    if set(groups) != {"Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"}:
        report.stop(window + "_power", "report_power rows not found, log %s" % os.path.join(work, window + "_power.log"))

    # Pins by activity source from report_activity_annotation (vcd, unannotated, ...)
    origins = dict((name, int(count)) for name, count in re.findall(r"^(vcd|unannotated|user|input|clock|constant|"
                                                                     r"saif|propagated|default)\s+(\d+)$", log, re.M))
    if "vcd" not in origins:
        report.stop(window + "_power", "report_activity_annotation gave no vcd count")
    pins = sum(origins.values())
    share = 100.0 * origins["vcd"] / pins if pins else 0.0
    cells = groups["Sequential"] + groups["Combinational"] + groups["Clock"]
    powers[window] = cells
    report.item(window + "_power", cells > 0 and share >= annotated_limit_pct,
                "%.3f mW standard cells over %.1f to %.1f ns (sequential %.3f, combinational %.3f, clock %.3f; "
                "macros %.3f left out), %.1f%% of %d pins annotated from the VCD"
                % (cells * 1e3, start, end, groups["Sequential"] * 1e3, groups["Combinational"] * 1e3,
                   groups["Clock"] * 1e3, groups["Macro"] * 1e3, share, pins))

ratio = 100.0 * powers["idle"] / powers["load"]
report.item("idle_ratio", ratio <= limit_pct,
            "idle %.3f mW is %.1f%% of load %.3f mW, limit %.0f%%" % (powers["idle"] * 1e3, ratio,
                                                                       powers["load"] * 1e3, limit_pct))
report.finish()
