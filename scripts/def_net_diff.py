#!/usr/bin/env python3
# ==============================================================================
# def_net_diff.py  Nets and instances that a late change touched, from two DEFs
# ==============================================================================
#
# Usage: python3 scripts/def_net_diff.py BEFORE.def AFTER.def
#
# Reads the COMPONENTS and NETS sections of two routed DEF files of the same
# block (a revision's start and its result) and counts:
#   - nets whose connections changed, added or removed (the change's own nets),
#   - nets whose connections are the same but whose wiring changed, and of
#     those the ones with no instance that was added, moved or swapped
#     (wiring that the route changed on a net the change did not touch).
# It is a report, not a check: it judges nothing and exits 0 when both files
# were read. A file without a COMPONENTS or NETS section stops it with an error.

import re
import sys

PHYSICAL = re.compile(r'^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_ASAP7')


def sections(path):
    """Return ({component: (master, placement)}, {net: (connections, wiring)})."""
    comps, nets = {}, {}
    state, buf = None, []
    seen = set()
    with open(path) as f:
        for line in f:
            if state is None:
                if line.startswith('COMPONENTS '):
                    state = 'comp'
                    seen.add(state)
                elif line.startswith('NETS '):
                    state = 'net'
                    seen.add(state)
                continue
            if line.startswith('END COMPONENTS') or line.startswith('END NETS'):
                state, buf = None, []
                continue
            text = line.strip()
            if not text:
                continue
            buf.append(text)
            if not text.endswith(';'):
                continue
            entry = ' '.join(buf)
            buf = []
            words = entry.split()
            if not words or words[0] != '-':
                sys.exit(f'def_net_diff: {path}: unread entry: {entry[:80]}')
            if state == 'comp':
                # Fill, decap and tap cells are left out: the fill is redone
                # around every change.
                if not PHYSICAL.search(words[2]):
                    comps[words[1]] = (words[2], ' '.join(words[3:]))
            else:
                cut = entry.find('+ ROUTED')
                nets[words[1]] = (entry[:cut] if cut >= 0 else entry,
                                  entry[cut:] if cut >= 0 else '')
    for name in ('comp', 'net'):
        if name not in seen:
            sys.exit(f'def_net_diff: {path}: no {"COMPONENTS" if name == "comp" else "NETS"} section')
    return comps, nets


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: def_net_diff.py BEFORE.def AFTER.def')
    comps_a, nets_a = sections(sys.argv[1])
    comps_b, nets_b = sections(sys.argv[2])

    changed_insts = {n for n in comps_a.keys() & comps_b.keys() if comps_a[n] != comps_b[n]}
    added_insts = comps_b.keys() - comps_a.keys()
    removed_insts = comps_a.keys() - comps_b.keys()
    touched_insts = changed_insts | added_insts | removed_insts

    same = conn = 0
    wiring = []
    for name in nets_a.keys() & nets_b.keys():
        if nets_a[name] == nets_b[name]:
            same += 1
        elif nets_a[name][0] != nets_b[name][0]:
            conn += 1
        else:
            wiring.append(name)
    untouched = []
    for name in wiring:
        insts = set(re.findall(r'\( (\S+) \S+ \)', nets_b[name][0]))
        if not insts & touched_insts:
            untouched.append(name)

    print(f'instances without fill, decap and tap cells: {len(comps_a)} -> {len(comps_b)}; added {len(added_insts)}, '
          f'removed {len(removed_insts)}, moved or swapped {len(changed_insts)}')
    print(f'nets: {len(nets_a)} -> {len(nets_b)}; same {same}, connections changed {conn}, '
          f'added {len(nets_b.keys() - nets_a.keys())}, removed {len(nets_a.keys() - nets_b.keys())}, '
          f'wiring only {len(wiring)}')
    print(f'wiring only, on nets with no added, moved or swapped instance: {len(untouched)}')
    for name in sorted(untouched):
        print(f'  {name}')


if __name__ == '__main__':
    main()
