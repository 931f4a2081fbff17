#!/usr/bin/env python3
# ==============================================================================
# drc_windows.py  Which windows of the die sign-off's DRC runs drew
# ==============================================================================
#
# Sign-off's DRC on ASAP7 runs the deck on 47 of the die's 234 windows (13
# columns by 18 rows), drawn by its seed, and leaves each window's
# GDS in drc/windowN.gds of its folder. This report reads where those
# windows lie, so that the windows drawn by several seeds can be counted. It
# reads no marker and judges no rule: the DRC verdict is sign-off's.
#
#   drawn FOLDER...            one JSON line per folder: configuration, drc
#                              status, seed folder and windows (column, row)
#   need DEF NETS              the windows that hold a wire or via of the nets
#                              named in the file NETS (one name a line), from
#                              the routed DEF
#   cover DRAWN.jsonl NAME [NEED.json]
#                              windows of configuration NAME drawn at least
#                              once, against every window or against NEED
#
# A window's place is read from its vias: a column is die width / 13 and a
# row die height / 18 wide, and a window's file holds the shapes that reach
# into the window or into a margin of about 0.6 um around it, long wires
# whole. The vias from V0 to V3 (GDS layers 25, 35, 45 and 55) are small,
# so their centres lie within the window and its margin: the window is the
# one column and the one row whose span, widened by 0.8 um on each side,
# holds every via centre of the file. A file whose vias fit no window or
# more than one, two windows of one folder on one place, or a folder whose
# window count is not the report's stops the script (exit 2).
# 'drawn' needs KLayout's Python module (run it with $PYTHON_EXE).

import glob
import json
import os
import re
import sys
from collections import Counter

COLUMNS, ROWS, MARGIN, SLACK = 13, 18, 0.6, 0.2
LAYERS = (25, 35, 45, 55)


def stop(message):
    print(f'drc_windows: {message}', file=sys.stderr)
    sys.exit(2)


def die_of(report):
    """Die size in um from sign-off's routing shapes of the same folder."""
    path = os.path.join(os.path.dirname(report), 'routing', 'shapes.tsv')
    units = None
    with open(path) as f:
        for line in f:
            words = line.split()
            if words[:1] == ['units']:
                units = int(words[1])
            elif words[:1] == ['die'] and units:
                return int(words[3]) / units, int(words[4]) / units
    stop(f'{path}: no die line')


def place(path, width, height):
    import pya
    layout = pya.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs, ys = [], []
    for number in LAYERS:
        index = layout.find_layer(number, 0)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            centre = shape.dbbox().center()
            xs.append(centre.x)
            ys.append(centre.y)
    if not xs:
        stop(f'{path}: no via to place the window by')
    found = []
    for low, high, pitch, count in ((min(xs), max(xs), width / COLUMNS, COLUMNS),
                                    (min(ys), max(ys), height / ROWS, ROWS)):
        # The windows whose clip, with its margin, holds every via centre
        fits = [i for i in range(count)
                if low >= i * pitch - MARGIN - SLACK and high <= (i + 1) * pitch + MARGIN + SLACK]
        if len(fits) != 1:
            stop(f'{path}: via centres from {low:.3f} to {high:.3f} um fit windows {fits}')
        found.append(fits[0])
    return tuple(found)


def drawn(folders):
    for folder in folders:
        report = os.path.join(folder, 'report.json')
        with open(report) as f:
            data = json.load(f)
        check = data['checks'].get('drc')
        if check is None:
            stop(f'{report}: no drc check')
        note = [n for n in check.get('notes', []) if 'windows' in n]
        m = re.search(r'ran on (\d+) of the die', note[0]) if note else None
        if not m:
            stop(f'{report}: no note of the windows run')
        width, height = die_of(report)
        files = glob.glob(os.path.join(folder, 'drc', 'window*.gds'))
        if len(files) != int(m.group(1)):
            stop(f'{folder}: {len(files)} window files, the report says {m.group(1)}')
        places = [place(p, width, height) for p in files]
        if len(set(places)) != len(places):
            stop(f'{folder}: two windows on one place')
        print(json.dumps({'name': data['name'], 'drc': check['status'], 'folder': folder,
                          'windows': sorted(places)}))


def need(def_path, nets_path):
    names = {line.strip() for line in open(nets_path) if line.strip()}
    units = width = height = None
    windows, seen = set(), set()
    state, buf = None, []
    with open(def_path) as f:
        for line in f:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            elif line.startswith('DIEAREA'):
                v = [int(x) for x in re.findall(r'-?\d+', line)]
                width, height = v[2] / units, v[3] / units
            elif line.startswith('NETS '):
                state = 'net'
            elif line.startswith('END NETS'):
                state = None
            elif state == 'net':
                buf.append(line.strip())
                if not line.rstrip().endswith(';'):
                    continue
                entry, buf = ' '.join(buf), []
                name = entry.split()[1]
                if name not in names:
                    continue
                seen.add(name)
                wiring = entry[entry.find('+ ROUTED'):].replace('+ ROUTED', 'NEW', 1) if '+ ROUTED' in entry else ''
                pitch_x, pitch_y = width / COLUMNS, height / ROWS
                for statement in wiring.split('NEW'):
                    last, xs, ys = (None, None), [], []
                    for m in re.finditer(r'\( (\S+) (\S+)(?: \S+)? \)', statement):
                        x = last[0] if m.group(1) == '*' else int(m.group(1))
                        y = last[1] if m.group(2) == '*' else int(m.group(2))
                        if x is None or y is None:
                            stop(f'{def_path}: unread point in {name}: {statement[:60]}')
                        last = (x, y)
                        xs.append(x / units)
                        ys.append(y / units)
                    if not xs:
                        continue
                    for c in range(int(min(xs) / pitch_x), min(int(max(xs) / pitch_x), COLUMNS - 1) + 1):
                        for r in range(int(min(ys) / pitch_y), min(int(max(ys) / pitch_y), ROWS - 1) + 1):
                            windows.add((c, r))
    if units is None or width is None:
        stop(f'{def_path}: no units or die area')
    missing = names - seen
    if missing:
        stop(f'{def_path}: {len(missing)} named nets not found, e.g. {sorted(missing)[:3]}')
    print(json.dumps({'def': def_path, 'nets': len(names), 'windows': sorted(windows)}))


def cover(drawn_path, name, need_path=None):
    got, seeds = set(), 0
    for line in open(drawn_path):
        entry = json.loads(line)
        if entry['name'] != name:
            continue
        seeds += 1
        got |= {tuple(w) for w in entry['windows']}
    if need_path:
        wanted = {tuple(w) for w in json.load(open(need_path))['windows']}
    else:
        wanted = {(c, r) for c in range(COLUMNS) for r in range(ROWS)}
    left = sorted(wanted - got)
    print(f'{name}: {seeds} runs drew {len(got)} windows; {len(wanted & got)} of the {len(wanted)} '
          f'windows asked for, {len(left)} never drawn: {" ".join(f"({c},{r})" for c, r in left) or "none"}')


if __name__ == '__main__':
    if len(sys.argv) >= 3 and sys.argv[1] == 'drawn':
        drawn(sys.argv[2:])
    elif len(sys.argv) == 4 and sys.argv[1] == 'need':
        need(sys.argv[2], sys.argv[3])
    elif len(sys.argv) in (4, 5) and sys.argv[1] == 'cover':
        cover(*sys.argv[2:])
    else:
        stop('usage: drc_windows.py drawn FOLDER... | need DEF NETS | cover DRAWN.jsonl NAME [NEED.json]')
