#!/usr/bin/env python3
# ==============================================================================
# reset_bypass.py  Proof that scan mode bypasses the reset stages
# ==============================================================================

import os
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CHECKS, ROOT, Report

report = Report("reset_bypass")
source = os.environ.get("BYPASS_RTL", os.path.join(ROOT, "rtl", "wcb_rst_sync.sv"))
proof = os.path.join(ROOT, "tests", "formal", "rst_sync_bypass.sby")
wrapper = os.path.join(ROOT, "tests", "formal", "rst_sync_bypass.sv")

report.need_tool("sby")
report.need_tool("yosys-abc")
for path in (source, proof, wrapper):
    report.need_file(path)
report.note("synchronizer %s" % source)

# sby works in a folder of its own, with the design copied beside the proof.
work = os.path.join(CHECKS, "reset_bypass")
shutil.rmtree(work, ignore_errors=True)
os.makedirs(work)
shutil.copy(source, os.path.join(work, "rst_sync.sv"))
shutil.copy(wrapper, work)
shutil.copy(proof, work)

# sby exits non-zero on a failed proof, so its verdict line decides.
log_path = os.path.join(CHECKS, "reset_bypass.log")
try:
    with open(log_path, "w") as channel:
        status = subprocess.run(["sby", "-f", "rst_sync_bypass.sby"], cwd=work, stdout=channel,
                                stderr=subprocess.STDOUT, timeout=600).returncode
except subprocess.TimeoutExpired:
    report.stop("scan_bypass", "sby timed out after 600 s")
verdicts = [line for line in open(log_path, errors="replace") if "DONE (" in line]
if len(verdicts) != 1:
    report.stop("scan_bypass", "no verdict in the sby log (exit %d), log %s" % (status, log_path))
if ("DONE (PASS" in verdicts[0]) != (status == 0):
    report.stop("scan_bypass", "verdict and exit status %d disagree, log %s" % (status, log_path))
report.item("scan_bypass", "DONE (PASS" in verdicts[0],
            "scan_mode = 1 gives rst_n_out = rst_n_in in every state: %s" % verdicts[0].split("DONE")[1].strip())
report.finish()
