#!/usr/bin/env python3
# ==============================================================================
# def_net_diff.py  Nets and instances that a late change touched, from two DEFs
# ==============================================================================
#
# Usage: python3 scripts/def_net_diff.py BEFORE.def AFTER.def [--lef FILE ...]
#                                        [--clock-held RELEASES] [--list FILE]
#                                        [--rewired-clock FILE]
#
# Reads the COMPONENTS and NETS sections of two routed DEF files of the same
# block (a revision's start and its result) and counts:
#   - nets whose connections changed, added or removed (the change's own nets),
#   - nets whose connections are the same but whose wiring changed (the same
#     wiring statements in another order count as the same), and of
#     those the ones with no instance that was added, moved or swapped
#     (wiring that the route changed on a net the change did not touch).
# Each such untouched net is listed as a clock net (USE CLOCK) or a signal
# net, with the distance from its changed wiring (the wiring statements that
# are in one file and not in the other) to the nearest changed instance
# (added, removed, moved or swapped), in um, and the distance from it to the
# nearest changed wiring of the change's own nets (those whose connections
# changed or that were added). With --lef, an instance is its outline from
# the LEF's SIZE; without, its placement point alone.
# Where several instances or nets lie at the same distance, the first in
# name and statement order is named, so that the report is the same from
# run to run.
# Without --clock-held it is a report: it judges nothing and exits 0 when
# both files were read. With --clock-held it also judges the hold of the clock
# tree during a late change's route (flow/eco_lroute.tcl): it prints FAIL and
# exits 1 when the wiring of a clock net that the change did not connect
# changed, unless the route released that net (a line 'release NAME: ...' in
# the file RELEASES, which flow/eco_lroute.tcl writes), and PASS otherwise.
# --list writes the name of every net of AFTER whose wiring or connections
# differ from BEFORE's, one a line (for scripts/drc_windows.py need).
# --rewired-clock writes the name of every clock net that the change did not
# connect and whose wiring changed, one a line, as in the DEF (for
# flow/eco_restore.tcl, which puts back their start wiring).
# A file without a COMPONENTS or NETS section, an unread entry or an instance
# whose master no LEF names stops it with an error (exit 2).

import re
import sys

def stop(message):
    """An input that can't be read: exit 2, apart from a FAIL's exit 1."""
    print(message, file=sys.stderr)
    sys.exit(2)


PHYSICAL = re.compile(r'^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_ASAP7')


def sections(path):
    """Return ({component: (master, placement)}, {net: (connections, wiring)}, units)."""
    comps, nets = {}, {}
    units = None
    state, buf = None, []
    seen = set()
    with open(path) as f:
        for line in f:
            if state is None:
                if line.startswith('UNITS DISTANCE MICRONS'):
                    units = int(line.split()[3])
                elif line.startswith('COMPONENTS '):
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
                stop(f'def_net_diff: {path}: unread entry: {entry[:80]}')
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
            stop(f'def_net_diff: {path}: no {"COMPONENTS" if name == "comp" else "NETS"} section')
    if units is None:
        stop(f'def_net_diff: {path}: no UNITS DISTANCE MICRONS line')
    return comps, nets, units


def lef_sizes(paths):
    """{macro: (width, height)} in um from the SIZE lines of LEF files."""
    sizes, macro = {}, None
    for path in paths:
        with open(path) as f:
            for line in f:
                words = line.split()
                if len(words) >= 2 and words[0] == 'MACRO':
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == 'SIZE' and words[2] == 'BY':
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(';')))
    return sizes


def outline(comp, sizes, units):
    """(x0, y0, x1, y1) in um of a component's outline, or its point without sizes."""
    master, placement = comp
    m = re.search(r'\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)', placement)
    if not m:
        stop(f'def_net_diff: unread placement: {placement[:80]}')
    x, y, orient = int(m.group(1)) / units, int(m.group(2)) / units, m.group(3)
    if sizes is None:
        return (x, y, x, y)
    if master not in sizes:
        stop(f'def_net_diff: no LEF size for {master}')
    w, h = sizes[master]
    if orient in ('E', 'W', 'FE', 'FW'):
        w, h = h, w
    return (x, y, x + w, y + h)


def statements(wiring):
    """The wiring statements of a net, as a set of strings."""
    text = wiring.replace('+ ROUTED', 'NEW', 1).rstrip(' ;')
    return {t.strip() for t in text.split('NEW') if t.strip()}


def points(statement, units):
    """The points of a wiring statement in um ('*' repeats the last value)."""
    out, last = [], (None, None)
    for m in re.finditer(r'\( (\S+) (\S+)(?: \S+)? \)', statement):
        x = last[0] if m.group(1) == '*' else int(m.group(1))
        y = last[1] if m.group(2) == '*' else int(m.group(2))
        if x is None or y is None:
            stop(f'def_net_diff: unread point in: {statement[:80]}')
        if 'RECT' in statement and out:
            break
        last = (x, y)
        out.append((x / units, y / units))
    if not out:
        stop(f'def_net_diff: no point in: {statement[:80]}')
    return out


def distance(point, box):
    x, y = point
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return (dx * dx + dy * dy) ** 0.5


USAGE = ('usage: def_net_diff.py BEFORE.def AFTER.def [--lef FILE ...] [--clock-held RELEASES] [--list FILE] '
         '[--rewired-clock FILE]')


def main():
    args = sys.argv[1:]
    lefs = []
    releases = None
    listing = None
    clock_listing = None
    if '--rewired-clock' in args:
        i = args.index('--rewired-clock')
        if i + 1 >= len(args):
            stop(USAGE)
        clock_listing = args[i + 1]
        del args[i:i + 2]
    if '--list' in args:
        i = args.index('--list')
        if i + 1 >= len(args):
            stop(USAGE)
        listing = args[i + 1]
        del args[i:i + 2]
    if '--clock-held' in args:
        i = args.index('--clock-held')
        if i + 1 >= len(args):
            stop(USAGE)
        releases = args[i + 1]
        del args[i:i + 2]
    while '--lef' in args:
        i = args.index('--lef')
        if i + 1 >= len(args):
            stop(USAGE)
        lefs.append(args[i + 1])
        del args[i:i + 2]
    if len(args) != 2:
        stop(USAGE)
    comps_a, nets_a, units_a = sections(args[0])
    comps_b, nets_b, units = sections(args[1])
    if units_a != units:
        stop('def_net_diff: the two files have different units')
    sizes = lef_sizes(lefs) if lefs else None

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
        elif statements(nets_a[name][1]) == statements(nets_b[name][1]):
            # The same wiring statements in another order
            same += 1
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
    if listing is not None:
        # Every net of the result whose wiring or connections differ
        with open(listing, 'w') as f:
            for name in sorted(n for n in nets_b if n not in nets_a or nets_a[n][0] != nets_b[n][0]
                               or statements(nets_a[n][1]) != statements(nets_b[n][1])):
                f.write(name + '\n')

    boxes = [(n, outline(comps_b[n] if n in comps_b else comps_a[n], sizes, units)) for n in sorted(touched_insts)]
    rows = []
    for name in untouched:
        kind = 'clock' if '+ USE CLOCK' in nets_b[name][0] else 'signal'
        changed = statements(nets_a[name][1]) ^ statements(nets_b[name][1])
        best, near = None, '-'
        for statement in sorted(changed):
            for point in points(statement, units):
                for inst, box in boxes:
                    d = distance(point, box)
                    if best is None or d < best:
                        best, near = d, inst
        rows.append((kind, best, name, near))
    # Wiring of the change's own nets (connections changed or added), as the
    # boxes of its statements, for the second distance
    own = []
    for name in nets_b.keys():
        if name in nets_a and nets_a[name][0] == nets_b[name][0]:
            continue
        before = statements(nets_a[name][1]) if name in nets_a else set()
        for statement in sorted(statements(nets_b[name][1]) ^ before):
            pts = points(statement, units)
            own.append((name, (min(p[0] for p in pts), min(p[1] for p in pts),
                               max(p[0] for p in pts), max(p[1] for p in pts))))
    wired = {}
    for kind, best, name, near in rows:
        changed = statements(nets_a[name][1]) ^ statements(nets_b[name][1])
        best_w, near_w = None, '-'
        for statement in sorted(changed):
            for point in points(statement, units):
                for other, box in own:
                    d = distance(point, box)
                    if best_w is None or d < best_w:
                        best_w, near_w = d, other
        wired[name] = (best_w, near_w)
    clocks = [r for r in rows if r[0] == 'clock']
    if clock_listing is not None:
        with open(clock_listing, 'w') as f:
            for r in sorted(clocks, key=lambda r: r[2]):
                f.write(r[2] + '\n')
    far = [r for r in rows if r[1] is None or r[1] > 20.0]
    print(f'wiring only, on nets with no added, moved or swapped instance: {len(untouched)} '
          f'({len(clocks)} clock, {len(untouched) - len(clocks)} signal; {len(far)} farther than 20 um '
          f'from a changed instance)')
    print(f'distances from {"outlines" if sizes else "placement points"} of {len(boxes)} changed instances')
    for kind, best, name, near in sorted(rows, key=lambda r: (r[0], r[1] if r[1] is not None else 1e9, r[2])):
        where = 'no changed instance' if best is None else f'{best:8.2f} um from {near}'
        best_w, near_w = wired[name]
        wire = 'no changed net' if best_w is None else f'{best_w:.2f} um from the wiring of {near_w}'
        print(f'  {kind:6s} {name}  {where}; {wire}')

    if releases is not None:
        released = set()
        with open(releases) as f:
            for line in f:
                if line.startswith('release '):
                    released.add(line.split()[1].rstrip(':').replace('\\', ''))
        plain = lambda n: n.replace('\\', '')
        rewired = sorted(r[2] for r in clocks if plain(r[2]) not in released)
        listed = sorted(r[2] for r in clocks if plain(r[2]) in released)
        if rewired:
            print(f'FAIL  clock hold: {len(rewired)} clock nets that the change did not connect were rewired '
                  f'without a release: {" ".join(rewired)}')
            sys.exit(1)
        print(f'PASS  clock hold: no clock net that the change did not connect was rewired '
              f'({len(listed)} released and rewired: {" ".join(listed) or "none"})')


if __name__ == '__main__':
    main()
