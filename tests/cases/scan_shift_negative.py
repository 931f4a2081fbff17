#!/usr/bin/env python3
# ==============================================================================
# scan_shift_negative.py  Netlist with one flop cut out of chain 3
# ==============================================================================

# The SI of the 101st flop of chain 3 takes the net of the 100th flop's SI, so
# the chain loses that flop. scan_shift.py must fail on chain_3 and scan_flops.

import re
import sys

netlist_file, chains_file, output_file = sys.argv[1:4]

chain = [line.split()[1].replace("\\", "") for line in open(chains_file) if line.split()[:1] == ["3"]]
skipped, next_flop = chain[99], chain[100]
text = open(netlist_file).read()

def instance(name):
    found = re.search(r"^\s*\S+\s+\\?%s\s+\((.*?)\);" % re.escape(name), text, re.M | re.S)
    if found is None:
        sys.exit("no instance %s" % name)
    return found

skipped_si = re.search(r"\.SI\(([^()]*)\)", instance(skipped).group(1)).group(1)
target = instance(next_flop)
patched = re.sub(r"\.SI\([^()]*\)", ".SI(%s)" % skipped_si, target.group(0), count=1)
open(output_file, "w").write(text[:target.start()] + patched + text[target.end():])
print("chain 3: %s now shifts from the input of %s" % (next_flop, skipped))
