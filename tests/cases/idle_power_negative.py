#!/usr/bin/env python3
# ==============================================================================
# idle_power_negative.py  Netlist with every clock gate held open
# ==============================================================================

# SE of each ICG is tied high, so gated flops load on every edge. The
# enables that the gates stood for are lost, and idle_power.py must fail.

import re
import sys

netlist_file, output_file = sys.argv[1:3]
text = open(netlist_file).read()

def open_gate(found):
    return re.sub(r"\.SE\([^()]*\)", ".SE(1'b1)", found.group(0), count=1)

text, gates = re.subn(r"^\s*ICG\w+\s+\S+\s+\(.*?\);", open_gate, text, flags=re.M | re.S)
if gates == 0:
    sys.exit("no clock gate in %s" % netlist_file)
open(output_file, "w").write(text)
print("%d clock gates held open" % gates)
