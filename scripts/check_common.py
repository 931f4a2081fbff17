# ==============================================================================
# check_common.py  Result lines, tool runs and cell models for own checks
# ==============================================================================

import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECKS = os.environ.get("CHECKS_OUT", os.path.join(ROOT, "build", "checks"))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
THREADS = os.environ.get("CHECK_THREADS", "4")


class Report:
    """PASS or FAIL lines of one check, echoed to build/checks/NAME.txt."""

    def __init__(self, name):
        self.name = name
        self.failed = 0
        self.items = 0
        os.makedirs(CHECKS, exist_ok=True)
        self.figures = open(os.path.join(CHECKS, name + ".txt"), "w")

    def item(self, item, ok, text):
        line = "%s  %-22s %s" % ("PASS" if ok else "FAIL", item, text)
        print(line, flush=True)
        self.figures.write(line + "\n")
        self.items += 1
        if not ok:
            self.failed += 1

    def note(self, text):
        print(text, flush=True)
        self.figures.write(text + "\n")

    def stop(self, item, text):
        self.item(item, False, text)
        self.finish()

    def finish(self):
        if self.items == 0:
            self.item("run", False, "no item was measured")
        self.figures.close()
        sys.exit(1 if self.failed else 0)

    def need_file(self, path, item="inputs"):
        if not os.path.isfile(path):
            self.stop(item, "missing file %s" % path)
        return path

    def need_tool(self, tool):
        if shutil.which(tool) is None:
            self.stop("tools", "missing tool %s" % tool)

    def run(self, item, command, log, timeout, cwd=ROOT, env=None):
        """Run a command to a log; a non-zero status or time-out stops the check."""
        with open(log, "w") as channel:
            channel.write("# " + " ".join(command) + "\n")
            channel.flush()
            try:
                status = subprocess.run(command, cwd=cwd, env=env, stdout=channel,
                                        stderr=subprocess.STDOUT, timeout=timeout).returncode
            except subprocess.TimeoutExpired:
                self.stop(item, "timed out after %d s, log %s" % (timeout, log))
        if status != 0:
            self.stop(item, "%s exited with %d, log %s" % (command[0], status, log))
        return open(log, errors="replace").read()


# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

KIT_COMBINATIONAL = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
]
KIT_SEQUENTIAL = "asap7sc7p5t_SEQ_RVT_TT_220101.v"


def cell_models(report, folder, sequential=None):
    """The kit's RVT models renamed for the LVT (_L) and SLVT (_SL) cells.

    The kit ships Verilog for RVT only, and the cells of one function share it
    across threshold flavours. A sequential file given, with RVT names, takes
    the place of the kit's flops and clock gates. The renamed copy stays in the
    build folder.
    """
    os.makedirs(folder, exist_ok=True)
    target = os.path.join(folder, "asap7_cells.v")
    kit = os.path.join(PLATFORM, "verilog", "stdcell")
    sources = ([os.path.join(kit, name) for name in KIT_COMBINATIONAL]
               + [sequential or os.path.join(kit, KIT_SEQUENTIAL), os.path.join(kit, "empty.v")])
    for source in sources:
        report.need_file(source, "cell_models")
    heading = "// " + " ".join(sources) + "\n"
    if (os.path.isfile(target) and os.path.getmtime(target) > max(map(os.path.getmtime, sources))
            and open(target).readline() == heading):
        return target
    with open(target + ".part", "w") as channel:
        channel.write(heading)
        for flavour in ("L", "SL"):
            for source in sources:
                text = open(source).read()
                channel.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, text))
                channel.write("\n")
    os.replace(target + ".part", target)
    return target
