#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py  Scan chain trace and shift simulation
# ==============================================================================

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CHECKS, ROOT, Report, cell_models

report = Report("scan_shift")

netlist_file = os.environ.get("SCAN_NETLIST", "build/flow/final.v")
chains_file = os.environ.get("SCAN_CHAINS", "build/flow/reports/scan_chains.txt")
chain_count = 16
margin_cycles = 256
work = os.path.join(CHECKS, "scan_shift")
os.makedirs(work, exist_ok=True)

report.need_tool("iverilog")
report.need_tool("vvp")
report.need_file(netlist_file)
report.need_file(chains_file)
report.note("netlist %s, chain report %s" % (netlist_file, chains_file))

# ------------------------------------------------------------------------------
# Cell pin directions
# ------------------------------------------------------------------------------

models = cell_models(report, os.path.join(CHECKS, "cells"))
outputs_of = {}
for name, body in re.findall(r"^module\s+(\w+)\s*\((.*?)^endmodule", open(models).read(), re.M | re.S):
    outputs_of[name] = set()
    for declaration in re.findall(r"^\s*output\s+([^;]+);", body, re.M):
        outputs_of[name].update(port.strip() for port in declaration.split(","))

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


text = open(netlist_file).read()
body = re.search(r"^module\s+wcb\b.*?\);(.*)^endmodule", text, re.M | re.S)
if body is None:
    report.stop("netlist", "no module wcb in %s" % netlist_file)

instances = {}
drivers = {}
for statement in body.group(1).split(";"):
    statement = statement.strip()
    if not statement or re.match(r"(input|output|inout|wire)\b", statement):
        continue
    found = re.match(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
    if found is None:
        report.stop("netlist", "unparsed statement: %s" % statement[:80])
    cell, name, connections = found.group(1), plain(found.group(2)), found.group(3)
    pins = {pin: value for pin, value in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections)}
    instances[name] = (cell, {pin: plain(value) for pin, value in pins.items() if not value.strip().startswith("{")})
    if cell in outputs_of:
        for pin in outputs_of[cell]:
            if pin in pins and pins[pin].strip():
                drivers[plain(pins[pin])] = (name, pin)

scan_flops = sorted(name for name, (cell, pins) in instances.items() if cell.startswith("SDFH"))

# ------------------------------------------------------------------------------
# Chains from scan_out back to scan_in
# ------------------------------------------------------------------------------

# A chain may pass buffers and inverters between flops. Each SDFH inverts from
# SI to QN, so the parity of flops and inverters gives the chain's polarity.
def trace(index):
    net = "scan_out[%d]" % index
    flops = []
    inverters = 0
    for step in range(200000):
        if net == "scan_in[%d]" % index:
            return list(reversed(flops)), inverters, ""
        if net not in drivers:
            return list(reversed(flops)), inverters, "net %s has no driver" % net
        name, pin = drivers[net]
        cell, pins = instances[name]
        if cell.startswith("SDFH") and pin == "QN":
            flops.append(name)
            net = pins.get("SI", "")
        elif re.match(r"(BUF|HB|INV)", cell) and pin == "Y":
            inverters += cell.startswith("INV")
            net = pins.get("A", "")
        else:
            return list(reversed(flops)), inverters, "net %s is driven by %s %s/%s" % (net, cell, name, pin)
    return list(reversed(flops)), inverters, "no end after 200000 steps"


listed = {}
for line in open(chains_file):
    fields = line.split()
    if not fields:
        continue
    if len(fields) != 2 or not fields[0].isdigit():
        report.stop("chain_report", "unparsed line: %s" % line.strip())
    listed.setdefault(int(fields[0]), []).append(plain(fields[1]))

chains = {}
for index in range(chain_count):
    chains[index] = trace(index)

on_chain = set(flop for flops, inverters, broken in chains.values() for flop in flops)
report.item("scan_flops", len(on_chain) == len(scan_flops) and len(scan_flops) > 0,
            "%d of %d scan flops on the traced chains" % (len(on_chain), len(scan_flops)))
report.item("chain_count", sorted(listed) == list(range(chain_count)),
            "%d chains in the report, %d expected" % (len(listed), chain_count))

# ------------------------------------------------------------------------------
# Shift simulation
# ------------------------------------------------------------------------------

longest = max([len(flops) for flops, inverters, broken in chains.values()] + [1])
cycles = longest + margin_cycles
simulation = os.path.join(work, "shift.vvp")
macro_models = [os.path.join(ROOT, "rtl", "macros", name) for name in sorted(os.listdir(os.path.join(ROOT, "rtl", "macros")))]
report.run("compile", ["iverilog", "-g2012", "-o", simulation, "-s", "scan_shift_tb",
                       os.path.join(ROOT, "tests", "scan_shift_tb.sv"), netlist_file, models] + macro_models,
           os.path.join(work, "compile.log"), timeout=900)
log = report.run("simulate", ["vvp", "-n", simulation, "+cycles=%d" % cycles, "+seed=1"],
                 os.path.join(work, "simulate.log"), timeout=1200)

applied = []
sampled = []
for line in log.splitlines():
    if not line.startswith("SHIFT"):
        continue
    fields = line.split()
    if fields[1] == "DONE":
        break
    if len(fields) != 4 or len(fields[2]) != chain_count or len(fields[3]) != chain_count:
        report.stop("simulate", "unparsed line: %s" % line)
    applied.append(fields[2][::-1])
    sampled.append(fields[3][::-1])
if len(applied) != cycles:
    report.stop("simulate", "%d of %d shift cycles printed" % (len(applied), cycles))

# Delays at which the output repeats the input, straight or inverted
def matching_delays(index):
    found = []
    for delay in range(1, cycles - margin_cycles // 2):
        for inverted in (0, 1):
            if all(sampled[k][index] == str(int(applied[k - delay][index]) ^ inverted)
                   for k in range(delay, cycles)):
                found.append((delay, inverted))
    return found


for index in range(chain_count):
    flops, inverters, broken = chains[index]
    expected_inverted = (len(flops) + inverters) % 2
    listed_flops = listed.get(index, [])
    if broken:
        report.item("chain_%d" % index, False, "trace stops after %d flops: %s" % (len(flops), broken))
        continue
    delays = matching_delays(index)
    unknown = sum(sampled[k][index] not in "01" for k in range(len(flops), cycles))
    ok = (flops == listed_flops and delays == [(len(flops), expected_inverted)] and unknown == 0)
    measured = ", ".join("%d%s" % (delay, " inverted" if inverted else "") for delay, inverted in delays) or "none"
    if flops == listed_flops:
        agreement = ""
    else:
        agreement = " (%d of them on another chain or none, order differs)" % len(set(listed_flops) - set(flops))
    report.item("chain_%d" % index, ok,
                "%d flops traced, %d in the report%s, %d inverters, expected delay %d%s, measured %s, "
                "%d bits compared, %d unknown"
                % (len(flops), len(listed_flops), agreement, inverters, len(flops),
                   " inverted" if expected_inverted else "", measured, cycles - len(flops), unknown))

report.finish()
