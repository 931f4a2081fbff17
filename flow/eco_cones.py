#!/usr/bin/env python3
# ==============================================================================
# eco_cones.py  Proved changed pins and patches of a late change
# ==============================================================================

import argparse
import functools
import gzip
import itertools
import os
import re
import subprocess
import sys
import tempfile
import time
import zlib

import numpy as np


# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

@functools.lru_cache(maxsize=None)
def cell_function(name):
    base = re.sub(r"_ASAP7_75t_(L|SL|R)$", "", name)
    return re.sub(r"x[0-9p]+f?$", "", base)


@functools.lru_cache(maxsize=None)
def cell_kind(name):
    function = cell_function(name)
    if re.match(r"^(DFF|SDF|ASYNC|DHL|DLL)", function):
        return "register"
    if function.startswith("ICG"):
        return "gate"
    if re.match(r"^(BUF|HB)[0-9]*$", function):
        return "buffer"
    if function in ("INV", "CKINVDC"):
        return "inverter"
    if function.startswith("TIE"):
        return "tie"
    if function.startswith("fakeregfile"):
        return "macro"
    return "logic"


CLOCK_PINS = {"CLK", "rclk", "wclk"}


class Library:
    """Pin directions and output functions of every cell in the Liberty files"""

    def __init__(self, files):
        self.direction = {}
        self.function = {}
        for path in files:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as channel:
                self._read(channel)

    def _read(self, channel):
        cell = None
        pin = None
        bus = None
        for line in channel:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                pin = bus = None
                continue
            if cell is None:
                continue
            match = re.match(r"\s*bus\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                bus = match.group(1)
                pin = None
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match:
                name = pin if pin is not None else bus
                if name is not None:
                    self.direction[(cell, name)] = match.group(1)
                    if bus is not None and pin is None:
                        self.direction[(cell, bus + "[]")] = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and pin is not None:
                self.function[(cell, pin)] = match.group(1)

    def pin_direction(self, cell, pin):
        if (cell, pin) in self.direction:
            return self.direction[(cell, pin)]
        base = re.sub(r"\[[0-9]+\]$", "", pin)
        for key in ((cell, base), (cell, base + "[]")):
            if key in self.direction:
                return self.direction[key]
        raise SystemExit(f"ECO cones: no direction for {cell}/{pin}")


# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|[0-9]+'[bhd][0-9a-fA-FxXzZ_]+|[0-9]+|[()\[\]{},.;:]")


def plain_name(text):
    return text[1:] if text.startswith("\\") else text


class Netlist:
    """A flat gate-level module: cells with named connections and its ports"""

    def __init__(self, path, library):
        self.path = path
        self.cells = {}
        self.inputs = []
        self.outputs = []
        self.driver = {}
        self.loads = {}
        self.buses = {}
        with open(path) as channel:
            text = channel.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self._parse(TOKEN.findall(text), library)

    def _net(self, tokens, i):
        name = plain_name(tokens[i])
        i += 1
        if i < len(tokens) and tokens[i] == "[":
            name += "[" + tokens[i + 1] + "]"
            i += 3
        return name, i

    def _expression(self, tokens, i):
        """A connection: a net, a bit of a bus, a whole bus or a concatenation"""
        if tokens[i] == "{":
            bits = []
            i += 1
            while tokens[i] != "}":
                if tokens[i] == ",":
                    i += 1
                    continue
                part, i = self._expression(tokens, i)
                bits.extend(part)
            return bits, i + 1
        if re.match(r"[0-9]+'", tokens[i]):
            raise SystemExit(f"ECO cones: constant {tokens[i]} in {self.path}")
        name, i = self._net(tokens, i)
        if name in self.buses:
            high, low = self.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{b}]" for b in range(high, low + step, step)], i
        return [name], i

    def _parse(self, tokens, library):
        i = tokens.index(";") + 1
        while i < len(tokens):
            word = tokens[i]
            if word == "endmodule":
                break
            if word in ("input", "output", "wire", "inout"):
                i += 1
                width = None
                if tokens[i] == "[":
                    width = (int(tokens[i + 1]), int(tokens[i + 3]))
                    i += 5
                while tokens[i] != ";":
                    if tokens[i] != ",":
                        name = plain_name(tokens[i])
                        bits = [name]
                        if width is not None:
                            self.buses[name] = width
                            high, low = width
                            bits = [f"{name}[{b}]" for b in range(min(high, low), max(high, low) + 1)]
                        if word == "input":
                            self.inputs.extend(bits)
                        elif word == "output":
                            self.outputs.extend(bits)
                        elif word == "inout":
                            raise SystemExit(f"ECO cones: inout port {name} in {self.path}")
                    i += 1
                i += 1
                continue
            if word == "assign":
                raise SystemExit(f"ECO cones: assign statement in {self.path}")
            cell = word
            name = plain_name(tokens[i + 1])
            if tokens[i + 2] != "(":
                raise SystemExit(f"ECO cones: unparsed statement at {cell} {name} in {self.path}")
            i += 3
            connections = {}
            while tokens[i] != ")":
                if tokens[i] == ",":
                    i += 1
                    continue
                if tokens[i] != ".":
                    raise SystemExit(f"ECO cones: positional connection on {name} in {self.path}")
                pin = tokens[i + 1]
                i += 3
                if tokens[i] == ")":
                    i += 1
                    continue
                bits, i = self._expression(tokens, i)
                i += 1
                if len(bits) == 1 and not library.direction.get((cell, pin + "[]")):
                    connections[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
            i += 2
            pins = {}
            for pin, net in connections.items():
                direction = library.pin_direction(cell, pin)
                pins[pin] = (net, direction)
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            self.cells[name] = (cell, pins)
        for port in self.inputs:
            self.driver[port] = ("", port)


def rename_cell(netlist, old, name):
    """A cell of a netlist under another name, its connections kept. A cell
    that holds the name already (Yosys numbers logic and flops alike) moves
    aside first."""
    if name in netlist.cells:
        rename_cell(netlist, name, name + "$moved")
    cell, pins = netlist.cells.pop(old)
    netlist.cells[name] = (cell, pins)
    for pin, (net, direction) in pins.items():
        if direction == "output":
            if netlist.driver.get(net) == (old, pin):
                netlist.driver[net] = (name, pin)
        else:
            netlist.loads[net] = [(name, p) if (i, p) == (old, pin) else (i, p) for i, p in netlist.loads.get(net, [])]


def register_key(name):
    name = name.replace("\\", "")
    return re.sub(r"\$_[A-Z0-9]+(_[A-Z0-9]+)*_$", "", name)


def yosys_name(net):
    return re.match(r"^_[0-9]+_$", net) is not None


# ------------------------------------------------------------------------------
# Functions
# ------------------------------------------------------------------------------

def parse_function(text):
    """Liberty function to a tree of ("and"|"or"|"xor"|"not"|"pin"|"const", ...)"""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!*&+|^()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = expression()
            if take() != ")":
                raise SystemExit(f"ECO cones: unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def term():
        node = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def xor_term():
        node = term()
        while peek() == "^":
            take()
            node = ("xor", node, term())
        return node

    def expression():
        node = xor_term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xor_term())
        return node

    tree = expression()
    if position != len(tokens):
        raise SystemExit(f"ECO cones: unparsed function {text}")
    return tree


class Aig:
    """And-inverter graph with structural hashing, literal = 2 * node + inverted"""

    def __init__(self):
        self.fanin = [(0, 0)]
        self.hash = {}
        self.input_node = {}
        self.input_key = {}

    def input(self, key):
        if key not in self.input_node:
            node = len(self.fanin)
            self.fanin.append(None)
            self.input_node[key] = node
            self.input_key[node] = key
        return 2 * self.input_node[key]

    def conj(self, a, b):
        if a > b:
            a, b = b, a
        if a == 0:
            return 0
        if a == 1:
            return b
        if a == b:
            return a
        if a ^ 1 == b:
            return 0
        key = (a, b)
        if key not in self.hash:
            self.hash[key] = 2 * len(self.fanin)
            self.fanin.append(key)
        return self.hash[key]

    def disj(self, a, b):
        return self.conj(a ^ 1, b ^ 1) ^ 1

    def xor(self, a, b):
        return self.disj(self.conj(a, b ^ 1), self.conj(a ^ 1, b))

    def evaluate(self, tree, pins):
        kind = tree[0]
        if kind == "pin":
            return pins[tree[1]]
        if kind == "const":
            return tree[1]
        if kind == "not":
            return self.evaluate(tree[1], pins) ^ 1
        a = self.evaluate(tree[1], pins)
        b = self.evaluate(tree[2], pins)
        return {"and": self.conj, "or": self.disj, "xor": self.xor}[kind](a, b)

    def cone(self, literals):
        """Nodes under the literals, children first"""
        seen = set()
        order = []
        stack = [(lit >> 1, False) for lit in literals]
        while stack:
            node, expanded = stack.pop()
            if expanded:
                order.append(node)
                continue
            if node in seen:
                continue
            seen.add(node)
            stack.append((node, True))
            fanin = self.fanin[node]
            if fanin is not None and node != 0:
                stack.append((fanin[0] >> 1, False))
                stack.append((fanin[1] >> 1, False))
        return order


class Side:
    """One netlist's nets as literals of a shared AIG, leaves by name"""

    def __init__(self, tag, netlist, library, aig, hold=None):
        self.tag = tag
        self.hold = hold or {}
        self.netlist = netlist
        self.library = library
        self.aig = aig
        self.literal = {}
        self.trees = {}

    def tree(self, cell, pin):
        key = (cell, pin)
        if key not in self.trees:
            text = self.library.function.get(key)
            if text is None:
                raise SystemExit(f"ECO cones: no function for {cell}/{pin}")
            self.trees[key] = parse_function(text)
        return self.trees[key]

    def leaf_of(self, net):
        """The leaf key of a net, or None for a net that logic drives"""
        if net not in self.netlist.driver:
            return f"undriven:{self.tag}:{net}"
        inst, pin = self.netlist.driver[net]
        if inst == "":
            return f"port:{pin}"
        cell = self.netlist.cells[inst][0]
        kind = cell_kind(cell)
        if kind == "register":
            return f"reg:{register_key(inst)}:{pin}"
        if kind == "macro":
            return f"macro:{register_key(inst)}:{pin}"
        if kind == "gate":
            return f"clockgate:{self.tag}:{inst}"
        return None

    def net(self, net):
        """Literal of a net, through its whole combinational cone"""
        if net in self.literal:
            return self.literal[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.literal:
                stack.pop()
                continue
            leaf = self.leaf_of(current)
            if leaf is not None:
                if leaf.startswith("port:") and leaf[5:] in self.hold:
                    self.literal[current] = self.hold[leaf[5:]]
                else:
                    self.literal[current] = self.aig.input(leaf)
                stack.pop()
                continue
            inst, pin = self.netlist.driver[current]
            cell, pins = self.netlist.cells[inst]
            inputs = {p: n for p, (n, d) in pins.items() if d != "output"}
            missing = [n for n in inputs.values() if n not in self.literal]
            if missing:
                stack.extend(missing)
                continue
            kind = cell_kind(cell)
            if kind == "tie":
                value = 1 if cell_function(cell) == "TIEHI" else 0
            else:
                value = self.aig.evaluate(self.tree(cell, pin), {p: self.literal[n] for p, n in inputs.items()})
            self.literal[current] = value
            stack.pop()
        return self.literal[net]


# ------------------------------------------------------------------------------
# Compare points
# ------------------------------------------------------------------------------

def registers_by_key(netlist, kinds=("register", "macro")):
    result = {}
    for name, (cell, pins) in netlist.cells.items():
        if cell_kind(cell) in kinds:
            result[register_key(name)] = name
    return result


def clock_gate_of(netlist, flop):
    """The clock gate that drives a flop, traced back through the clock tree"""
    net = netlist.cells[flop][1]["CLK"][0]
    for _ in range(100):
        if net not in netlist.driver:
            return None
        inst, pin = netlist.driver[net]
        if inst == "":
            return None
        cell, pins = netlist.cells[inst]
        kind = cell_kind(cell)
        if kind == "gate":
            return inst
        if kind not in ("buffer", "inverter"):
            return None
        net = pins["A"][0]
    return None


def compare_points(db, new, named=True):
    """Pins to prove: register, macro and clock gate inputs, output ports and
    named nets, as (point, database net, netlist net). Returns also the flops
    of the netlist that the database lacks."""
    points = []
    new_flops = []
    db_registers = registers_by_key(db)
    for name in sorted(new.cells):
        cell, pins = new.cells[name]
        kind = cell_kind(cell)
        if kind not in ("register", "macro"):
            continue
        key = register_key(name)
        if key not in db_registers:
            if kind == "macro":
                raise SystemExit(f"ECO cones: macro {name} is not in the database")
            new_flops.append(name)
            continue
        db_pins = db.cells[db_registers[key]][1]
        for pin, (net, direction) in sorted(pins.items()):
            if direction == "output" or pin in CLOCK_PINS:
                continue
            if pin not in db_pins:
                raise SystemExit(f"ECO cones: {db_registers[key]} has no pin {pin}")
            points.append((f"pin:{db_registers[key]}/{pin}", db_pins[pin][0], net))

    # Clock gates are paired through the flops they clock.
    for name in sorted(new.cells):
        cell, pins = new.cells[name]
        if cell_kind(cell) != "gate":
            continue
        gate = None
        for inst, pin in new.loads.get(pins["GCLK"][0], []):
            if cell_kind(new.cells[inst][0]) == "register" and register_key(inst) in db_registers:
                gate = clock_gate_of(db, db_registers[register_key(inst)])
                break
        if gate is None:
            raise SystemExit(f"ECO cones: clock gate {name} has no counterpart in the database")
        for pin in ("ENA", "SE"):
            if pin in pins:
                points.append((f"pin:{gate}/{pin}", db.cells[gate][1][pin][0], pins[pin][0]))

    # The scan outputs are tied low in the RTL and joined to the chains in layout.
    db_outputs = set(db.outputs)
    for port in new.outputs:
        if port.startswith("scan_out"):
            continue
        if port not in db_outputs:
            raise SystemExit(f"ECO cones: no output port {port} in the database")
        points.append((f"port:{port}", port, port))

    if named:
        outputs = set(new.outputs)
        for net, (inst, pin) in sorted(new.driver.items()):
            if inst == "" or yosys_name(net) or net in outputs or net not in db.driver:
                continue
            if cell_kind(new.cells[inst][0]) in ("register", "macro", "gate"):
                continue
            if db.driver[net][0] == "":
                continue
            points.append((f"net:{net}", net, net))
    return points, new_flops


# ------------------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------------------

def simulate(aig, literals, words=32, seed=1):
    """Random values of the literals' cones, words x 64 patterns each"""
    order = aig.cone(literals)
    generator = np.random.default_rng(seed)
    values = {0: np.zeros(words, dtype=np.uint64)}
    full = np.full(words, np.iinfo(np.uint64).max, dtype=np.uint64)
    for node in order:
        if node == 0:
            continue
        fanin = aig.fanin[node]
        if fanin is None:
            values[node] = generator.integers(0, np.iinfo(np.uint64).max, size=words, dtype=np.uint64, endpoint=True)
            continue
        a, b = fanin
        va = values[a >> 1] ^ full if a & 1 else values[a >> 1]
        vb = values[b >> 1] ^ full if b & 1 else values[b >> 1]
        values[node] = va & vb

    def value(literal):
        word = values[literal >> 1]
        return word ^ full if literal & 1 else word
    return value


def write_miter(aig, pairs, path):
    """Binary AIGER with one output per pair, 1 where the two literals differ"""
    outputs = [aig.xor(a, b) for a, b in pairs]
    order = [n for n in aig.cone(outputs) if n != 0]
    inputs = [n for n in order if aig.fanin[n] is None]
    ands = [n for n in order if aig.fanin[n] is not None]
    index = {0: 0}
    for i, node in enumerate(inputs + ands):
        index[node] = i + 1

    def literal(lit):
        return 2 * index[lit >> 1] + (lit & 1)

    def number(delta):
        data = bytearray()
        while delta >= 0x80:
            data.append((delta & 0x7F) | 0x80)
            delta >>= 7
        data.append(delta)
        return data
    body = bytearray()
    for node in ands:
        a, b = sorted((literal(x) for x in aig.fanin[node]), reverse=True)
        lhs = 2 * index[node]
        body += number(lhs - a) + number(a - b)
    with open(path, "wb") as channel:
        channel.write(f"aig {len(inputs) + len(ands)} {len(inputs)} 0 {len(outputs)} {len(ands)}\n".encode())
        for lit in outputs:
            channel.write(f"{literal(lit)}\n".encode())
        channel.write(bytes(body))
    return [aig.input_key[n] for n in inputs]


def read_aiger_outputs(path):
    """Output literals of an AIGER file, to find those reduced to constant 0"""
    with open(path, "rb") as channel:
        header = channel.readline().split()
        maxvar, inputs, latches, outputs = (int(x) for x in header[1:5])
        if header[0] == b"aag":
            for _ in range(inputs + latches):
                channel.readline()
        elif latches:
            for _ in range(latches):
                channel.readline()
        return [int(channel.readline().split()[0]) for _ in range(outputs)]


def prove(aig, pairs, folder, conflicts=200000, log=None):
    """Each pair of literals as 'equal', 'different' or 'undecided'. Equal
    pairs are proved by structural hashing or by ABC's SAT sweep of the
    miter, differences by a simulated pattern; the rest stay undecided."""
    result = ["undecided"] * len(pairs)
    open_pairs = []
    for i, (a, b) in enumerate(pairs):
        if a == b:
            result[i] = "equal"
        else:
            open_pairs.append(i)
    if open_pairs:
        value = simulate(aig, [x for i in open_pairs for x in pairs[i]])
        still = []
        for i in open_pairs:
            a, b = pairs[i]
            if np.any(value(a) != value(b)):
                result[i] = "different"
            else:
                still.append(i)
        open_pairs = still
    if open_pairs:
        miter = os.path.join(folder, "miter.aig")
        swept = os.path.join(folder, "miter_swept.aig")
        write_miter(aig, [pairs[i] for i in open_pairs], miter)
        # SAT sweeping first merges the equal inner nodes of two structures,
        # which settles cones that the solver alone leaves undecided (the
        # tag compare of eco2 against the base took 200,000 conflicts there).
        script = f"&r {miter}; &fraig -x; &sat -a -z -v -C {conflicts}; &w {swept}"
        run = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True)
        if log is not None:
            log.write(run.stdout + run.stderr)
        if run.returncode != 0 or not os.path.exists(swept):
            raise SystemExit(f"ECO cones: ABC failed on {miter}:\n{run.stdout}{run.stderr}")
        outputs = read_aiger_outputs(swept)
        if len(outputs) != len(open_pairs):
            raise SystemExit(f"ECO cones: ABC returned {len(outputs)} outputs for {len(open_pairs)}")
        undecided = re.search(r"Undef\s+calls\s+(\d+)", run.stdout)
        if undecided is None and any(lit != 0 for lit in outputs):
            raise SystemExit(f"ECO cones: no SAT statistics from ABC on {miter}")
        remaining = "undecided" if undecided is None or int(undecided.group(1)) > 0 else "different"
        for i, lit in zip(open_pairs, outputs):
            result[i] = "equal" if lit == 0 else remaining
        os.remove(swept)
    return result


def witnesses(aig, pairs, folder, conflicts=200000):
    """A pattern of leaf values under which each pair differs, from ABC's
    SAT solver on the pair's own miter, or None where the pair is equal"""
    result = []
    miter = os.path.join(folder, "witness.aig")
    found = os.path.join(folder, "witness.cex")
    for a, b in pairs:
        if a == b:
            result.append(None)
            continue
        keys = write_miter(aig, [(a, b)], miter)
        if os.path.exists(found):
            os.remove(found)
        run = subprocess.run(["yosys-abc", "-c", f"read_aiger {miter}; sat -C {conflicts}; write_cex -n {found}"],
                             capture_output=True, text=True)
        if "UNSATISFIABLE" in run.stdout:
            result.append(None)
            continue
        if "SATISFIABLE" not in run.stdout or not os.path.exists(found):
            raise SystemExit(f"ECO cones: no counterexample from ABC:\n{run.stdout}{run.stderr}")
        pattern = {}
        with open(found) as channel:
            for line in channel:
                match = re.match(r"^pi(\d+)=([01])", line.strip())
                if match:
                    pattern[keys[int(match.group(1))]] = int(match.group(2))
        if len(pattern) != len(keys):
            raise SystemExit(f"ECO cones: counterexample of {len(pattern)} values for {len(keys)} inputs")
        result.append(pattern)
    return result


# ------------------------------------------------------------------------------
# Values for the patch search
# ------------------------------------------------------------------------------

WORDS = 64
FULL = np.uint64(0xFFFFFFFFFFFFFFFF)


@functools.lru_cache(maxsize=None)
def leaf_word(key, words=WORDS):
    """Random values of a leaf, drawn from its name. Each group of 64
    patterns has its own probability of a 1 (1/2, 1/16, 15/16 or 1/256), so
    that rare terms such as a grant of one slot among 56 are met."""
    generator = np.random.default_rng(zlib.crc32(key.encode()))
    draws = generator.integers(0, 1 << 63, size=(4, words), dtype=np.uint64) * np.uint64(2) \
        + generator.integers(0, 2, size=(4, words), dtype=np.uint64)
    kind = generator.integers(0, 4, size=words)
    word = draws[0].copy()
    low = draws[0] & draws[1] & draws[2] & draws[3]
    word[kind == 1] = low[kind == 1]
    word[kind == 2] = ~low[kind == 2]
    rare = low & generator.integers(0, 1 << 63, size=words, dtype=np.uint64) \
        & generator.integers(0, 1 << 63, size=words, dtype=np.uint64)
    word[kind == 3] = rare[kind == 3]
    return word


class Values:
    """Simulated values of a netlist's nets, taken again after each edit.
    The first patterns are the given counterexamples, the rest are random."""

    def __init__(self, side, forced=()):
        self.side = side
        self.netlist = side.netlist
        self.cache = {}
        self.forced = list(forced)[:WORDS * 32]
        self.leaves = {}

    def leaf(self, key):
        if key.startswith("port:") and key[5:] in self.side.hold:
            return np.full(WORDS, FULL if self.side.hold[key[5:]] else 0, dtype=np.uint64)
        if key not in self.leaves:
            word = leaf_word(key).copy()
            for j, pattern in enumerate(self.forced):
                if key in pattern:
                    bit = np.uint64(1 << (j % 64))
                    word[j // 64] = (word[j // 64] | bit) if pattern[key] else (word[j // 64] & ~bit)
            self.leaves[key] = word
        return self.leaves[key]

    def evaluate(self, tree, pins):
        kind = tree[0]
        if kind == "pin":
            return pins[tree[1]]
        if kind == "const":
            return np.full(WORDS, FULL if tree[1] else 0, dtype=np.uint64)
        if kind == "not":
            return ~self.evaluate(tree[1], pins)
        a = self.evaluate(tree[1], pins)
        b = self.evaluate(tree[2], pins)
        return a & b if kind == "and" else a | b if kind == "or" else a ^ b

    def net(self, net):
        if net in self.cache:
            return self.cache[net]
        stack = [net]
        while stack:
            if len(stack) > 200000:
                raise SystemExit(f"ECO cones: loop of logic through {net}")
            current = stack[-1]
            if current in self.cache:
                stack.pop()
                continue
            leaf = self.side.leaf_of(current)
            if leaf is not None:
                self.cache[current] = self.leaf(leaf)
                stack.pop()
                continue
            inst, pin = self.netlist.driver[current]
            cell, pins = self.netlist.cells[inst]
            inputs = {p: n for p, (n, d) in pins.items() if d != "output"}
            missing = [n for n in inputs.values() if n not in self.cache]
            if missing:
                stack.extend(missing)
                continue
            if cell_kind(cell) == "tie":
                value = np.full(WORDS, FULL if cell_function(cell) == "TIEHI" else 0, dtype=np.uint64)
            else:
                value = self.evaluate(self.side.tree(cell, pin), {p: self.cache[n] for p, n in inputs.items()})
            self.cache[current] = value
            stack.pop()
        return self.cache[net]

    def fanout(self, nets):
        """Nets in the combinational fanout of the given nets, themselves included"""
        seen = set(nets)
        stack = list(nets)
        while stack:
            net = stack.pop()
            for inst, pin in self.netlist.loads.get(net, []):
                cell, pins = self.netlist.cells[inst]
                if cell_kind(cell) not in ("logic", "buffer", "inverter"):
                    continue
                for output, (out_net, direction) in pins.items():
                    if direction == "output" and out_net not in seen:
                        seen.add(out_net)
                        stack.append(out_net)
        return seen

    def forget(self, nets):
        cone = self.fanout(nets)
        for net in cone:
            self.cache.pop(net, None)
        return cone


# ------------------------------------------------------------------------------
# Edits of the database netlist
# ------------------------------------------------------------------------------

class Editor:
    """Edits of the database netlist, kept as a list for the layout"""

    def __init__(self, netlist, library, revision, kind="patch"):
        self.netlist = netlist
        self.library = library
        self.revision = revision
        self.kind = kind
        self.count = 0
        self.edits = []

    def fresh(self):
        self.count += 1
        return f"{self.revision}_{self.kind}_{self.count}"

    def connect(self, inst, pin, net):
        netlist = self.netlist
        cell, pins = netlist.cells[inst]
        old, direction = pins[pin]
        if direction == "output":
            if netlist.driver.get(old) == (inst, pin):
                del netlist.driver[old]
            netlist.driver[net] = (inst, pin)
        else:
            loads = netlist.loads.get(old, [])
            if (inst, pin) in loads:
                loads.remove((inst, pin))
            netlist.loads.setdefault(net, []).append((inst, pin))
        pins[pin] = (net, direction)
        return old

    def add_cell(self, master, connections, output):
        name = self.fresh()
        net = f"{name}_y"
        pins = {}
        for pin, source in connections.items():
            pins[pin] = (source, "input")
            self.netlist.loads.setdefault(source, []).append((name, pin))
        pins[output] = (net, "output")
        self.netlist.cells[name] = (master, pins)
        self.netlist.driver[net] = (name, output)
        return name, net

    def swap(self, inst, master, connections):
        """Another master on the same instance, its output nets kept"""
        netlist = self.netlist
        cell, pins = netlist.cells[inst]
        for pin, (net, direction) in pins.items():
            if direction != "output" and (inst, pin) in netlist.loads.get(net, []):
                netlist.loads[net].remove((inst, pin))
        swapped = {pin: (net, direction) for pin, (net, direction) in pins.items() if direction == "output"}
        for pin, net in connections.items():
            swapped[pin] = (net, "input")
            netlist.loads.setdefault(net, []).append((inst, pin))
        netlist.cells[inst] = (master, swapped)
        return cell, {pin: net for pin, (net, direction) in pins.items() if direction != "output"}

    def remove_cell(self, name):
        cell, pins = self.netlist.cells.pop(name)
        for pin, (net, direction) in pins.items():
            if direction == "output":
                self.netlist.driver.pop(net, None)
            elif (name, pin) in self.netlist.loads.get(net, []):
                self.netlist.loads[net].remove((name, pin))


# ------------------------------------------------------------------------------
# Patch search
# ------------------------------------------------------------------------------

# Swap of an AND or OR term that takes one more literal into one of its inputs
WIDER = {
    "AND2": ("OA21x2_ASAP7_75t_L", ("A1", "A2"), ("B",)),
    "AND3": ("OA211x2_ASAP7_75t_L", ("A1", "A2"), ("B", "C")),
    "OR2": ("AO21x1_ASAP7_75t_L", ("A1", "A2"), ("B",)),
    "OR3": ("AO211x2_ASAP7_75t_L", ("A1", "A2"), ("B", "C")),
}

# One new cell on a pin: the pin's old net m and one or two literals
ONE_LITERAL = [("AND2x2_ASAP7_75t_L", ("A", "B")), ("OR2x2_ASAP7_75t_L", ("A", "B"))]
TWO_LITERALS = [("AO21x1_ASAP7_75t_L", ("B", "A1", "A2")), ("OA21x2_ASAP7_75t_L", ("B", "A1", "A2"))]


# New cells of the rectification: master, the pin that takes the old net,
# the literal pins, and whether the literals can raise or lower the net
CELL_FORMS = [
    ("AND2x2_ASAP7_75t_L", "A", ("B",), "and"),
    ("OR2x2_ASAP7_75t_L", "A", ("B",), "or"),
    ("AO21x1_ASAP7_75t_L", "B", ("A1", "A2"), "or"),
    ("OA21x2_ASAP7_75t_L", "B", ("A1", "A2"), "and"),
    ("AO31x2_ASAP7_75t_L", "B", ("A1", "A2", "A3"), "or"),
    ("OA31x2_ASAP7_75t_L", "B1", ("A1", "A2", "A3"), "and"),
]


def made_net(made):
    return made.get("net", "")


class Patcher:
    """Searches the smallest edits of the database netlist that give every
    changed point its new function: a freed cell taken again, one cell that
    widens a term, or one cell on a pin. Simulated values pick the edit, and
    a proof of every point judges the result."""

    def __init__(self, db, new, library, hold, revision, points, changed, forced=(), folder=None):
        self.folder = folder or tempfile.mkdtemp(prefix="eco_cones_")
        self.proofs = 0
        self.rejected = 0
        self.db = db
        self.new = new
        self.library = library
        self.hold = hold
        self.editor = Editor(db, library, revision)
        self.db_values = Values(Side("db", db, library, Aig(), hold), forced)
        self.new_values = Values(Side("new", new, library, Aig(), hold), forced)
        self.points = points
        self.changed = changed
        self.free = []
        self.pin_point = {}
        self.net_point = {}
        for index, (point, db_net, new_net) in enumerate(points):
            kind, name = point.split(":", 1)
            if kind == "pin":
                inst, pin = name.rsplit("/", 1)
                self.pin_point[(inst, pin)] = index
            else:
                self.net_point[db_net] = index
        self.same = [index not in changed for index in range(len(points))]

        # Database nets by function, from the proof's shared AIG
        self.aig = Aig()
        self.db_side = Side("db", db, library, self.aig, hold)
        self.new_side = Side("new", new, library, self.aig, hold)
        self.by_literal = {}
        for net in db.driver:
            literal = self.db_side.net(net)
            inst = db.driver[net][0]
            plain = inst == "" or cell_kind(db.cells[inst][0]) != "buffer"
            if literal not in self.by_literal or plain:
                self.by_literal[literal] = net

    # Points and their values

    def db_net(self, index):
        point, db_net, new_net = self.points[index]
        kind, name = point.split(":", 1)
        if kind == "pin":
            inst, pin = name.rsplit("/", 1)
            return self.db.cells[inst][1][pin][0]
        return db_net

    def equal(self, index):
        new_net = self.points[index][2]
        return np.array_equal(self.db_values.net(self.db_net(index)), self.new_values.net(new_net))

    def affected(self, cone):
        result = set()
        for net in cone:
            if net in self.net_point:
                result.add(self.net_point[net])
            for load in self.db.loads.get(net, []):
                if load in self.pin_point:
                    result.add(self.pin_point[load])
        return result

    # Neighbourhood of a point

    def cone_gates(self, net, depth):
        """Logic cells driving a net, nearest first, up to a depth of logic"""
        gates = []
        seen = set()
        frontier = [(net, 0)]
        while frontier:
            current, level = frontier.pop(0)
            if current in seen or current not in self.db.driver:
                continue
            seen.add(current)
            inst, pin = self.db.driver[current]
            if inst == "":
                continue
            cell, pins = self.db.cells[inst]
            kind = cell_kind(cell)
            if kind not in ("logic", "buffer", "inverter"):
                continue
            step = 1 if kind == "logic" else 0
            if level + step > depth:
                continue
            gates.append(inst)
            for input_pin, (input_net, direction) in sorted(pins.items()):
                if direction != "output":
                    frontier.append((input_net, level + step))
        return gates

    def pool(self, index, gates):
        """Nets that a patch may read: those around the point in the
        database, their complements, and the database's nets with the
        function of the nets around the point in the new netlist"""
        nets = []
        for inst in gates:
            for pin, (net, direction) in sorted(self.db.cells[inst][1].items()):
                nets.append(net)
        new_net = self.points[index][2]
        for inst in self.new_cone(new_net, 4):
            for pin, (net, direction) in sorted(self.new.cells[inst][1].items()):
                literal = self.new_side.net(net)
                for candidate in (literal, literal ^ 1):
                    if candidate in self.by_literal:
                        nets.append(self.by_literal[candidate])
        complements = []
        for net in nets:
            driver = self.db.driver.get(net)
            if driver and driver[0] and cell_kind(self.db.cells[driver[0]][0]) == "inverter":
                complements.append(self.db.cells[driver[0]][1]["A"][0])
            for inst, pin in self.db.loads.get(net, []):
                if cell_kind(self.db.cells[inst][0]) == "inverter":
                    complements.append(self.db.cells[inst][1]["Y"][0])
        result = []
        for net in nets + complements:
            if net not in result and net in self.db.driver and not net.startswith(self.editor.revision + "_patch"):
                leaf = self.db_side.leaf_of(net)
                if leaf is not None and leaf.startswith("clockgate:"):
                    continue
                result.append(net)
        return result

    def new_cone(self, net, depth):
        gates = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, level = frontier.pop(0)
            if current in seen or current not in self.new.driver:
                continue
            seen.add(current)
            inst = self.new.driver[current][0]
            if inst == "" or cell_kind(self.new.cells[inst][0]) not in ("logic", "buffer", "inverter"):
                continue
            gates.append(inst)
            if level < depth:
                for pin, (input_net, direction) in self.new.cells[inst][1].items():
                    if direction != "output":
                        frontier.append((input_net, level + 1))
        return gates

    # Trials

    def trial(self, index, apply, undo, nets):
        """Applies an edit, keeps it when the point takes its new function
        and no point that was right goes wrong"""
        apply()
        nets = [made_net(net) if isinstance(net, dict) else net for net in nets]
        cone = self.db_values.forget(nets)
        affected = self.affected(cone) | {index}
        good = self.equal(index) and all(self.equal(other) or not self.same[other] for other in affected if other != index)
        if good:
            for other in affected:
                self.same[other] = self.equal(other)
            return True
        undo()
        self.db_values.forget(nets)
        return False

    def input_pins(self, index, gates):
        pins = []
        point = self.points[index][0]
        if point.startswith("pin:"):
            pins.append(tuple(point[4:].rsplit("/", 1)))
        for inst in gates:
            for pin, (net, direction) in sorted(self.db.cells[inst][1].items()):
                if direction != "output":
                    pins.append((inst, pin))
        return pins

    def outputs(self, inst):
        """Nets whose values move when an input of the cell moves"""
        cell, pins = self.db.cells[inst]
        if cell_kind(cell) not in ("logic", "buffer", "inverter"):
            return []
        return [n for p, (n, d) in pins.items() if d == "output"]

    def required(self, index, inst, pin):
        """Patterns where the pin must be 1 and where it must be 0 for the
        point to take its new function, or None if the pin alone cannot"""
        target = self.new_values.net(self.points[index][2])
        old = self.db.cells[inst][1][pin][0]
        results = []
        for constant in ("1'b0", "1'b1"):
            self.db_values.cache[constant] = np.full(WORDS, FULL if constant == "1'b1" else 0, dtype=np.uint64)
            self.editor.connect(inst, pin, constant)
            self.db_values.forget(self.outputs(inst))
            results.append(~(self.db_values.net(self.db_net(index)) ^ target))
            self.editor.connect(inst, pin, old)
            self.db_values.forget(self.outputs(inst))
        zero_ok, one_ok = results
        if not np.all((zero_ok | one_ok) == FULL):
            return None
        must_one = one_ok & ~zero_ok
        must_zero = zero_ok & ~one_ok
        return must_one, must_zero

    def literals(self, pool, inst):
        downstream = self.db_values.fanout(self.outputs(inst))
        return [(net, self.db_values.net(net)) for net in pool if net not in downstream]

    def apply_edits(self, index, edits, nets, text):
        """Edits as ("connect", inst, pin, net) and ("cell", master, pins,
        output pin, output net or None), tried together"""
        done = []
        made = {}

        def apply():
            for edit in edits:
                if edit[0] == "connect":
                    done.append(("connect", edit[1], edit[2], self.editor.connect(edit[1], edit[2], made.get(edit[3], edit[3]))))
                else:
                    kind, master, connections, output_pin, output = edit
                    name, net = self.editor.add_cell(master, connections, output_pin)
                    made["new"] = net
                    made["name"] = name
                    done.append(("cell", name))

        def undo():
            for item in reversed(done):
                if item[0] == "connect":
                    self.editor.connect(item[1], item[2], item[3])
                else:
                    self.editor.remove_cell(item[1])
                    self.editor.count -= 1
            done.clear()
        apply_nets = lambda: [made.get(n, n) for n in nets]
        apply()
        cone = self.db_values.forget(apply_nets())
        affected = self.affected(cone) | {index}
        good = self.equal(index) and all(self.equal(other) or not self.same[other] for other in affected if other != index)
        if good:
            # The simulated values chose the edit, a proof of every point
            # that it reaches keeps it.
            for net in cone:
                self.db_side.literal.pop(net, None)
            judged = [index] + [other for other in affected if other != index and self.same[other]]
            pairs = [(self.db_side.net(self.db_net(i)), self.new_side.net(self.points[i][2])) for i in judged]
            good = all(result == "equal" for result in prove(self.aig, pairs, self.folder))
            self.proofs += 1
            if not good:
                self.rejected += 1
        if not good:
            undo()
            for net in self.db_values.forget(apply_nets()) | cone:
                self.db_side.literal.pop(net, None)
            return False
        for other in affected:
            self.same[other] = self.equal(other)
        for edit in edits:
            if edit[0] == "connect":
                self.edits.append(("connect", edit[1], edit[2], made.get(edit[3], edit[3])))
            else:
                kind, master, connections, output_pin, output = edit
                self.edits.append(("cell", made["name"], master, connections, output_pin, made["new"]))
        self.log.append(text.replace("NEW", made.get("name", "")))
        return True

    def patch_pin(self, index, inst, pin, pool, forms):
        """One edit on the pin: a freed cell, a widened term or a new cell"""
        care = self.required(index, inst, pin)
        if care is None:
            return None
        must_one, must_zero = care
        m_net = self.db.cells[inst][1][pin][0]
        m = self.db_values.net(m_net)
        literals = self.literals(pool, inst)
        up_only = must_one & ~m
        down_only = must_zero & m
        ones = [(n, v) for n, v in literals if np.all((v & up_only) == up_only)]
        zeros = [(n, v) for n, v in literals if np.all((v & down_only) == 0)]

        # a freed AND or OR cell taken again
        if "reuse" in forms:
            for gate in list(self.free):
                cell, gate_pins = self.db.cells[gate]
                function = cell_function(cell)
                if gate == inst or not re.match(r"^(AND|OR)[234]$", function):
                    continue
                inputs = sorted(p for p, (n, d) in gate_pins.items() if d != "output")
                output = [n for p, (n, d) in gate_pins.items() if d == "output"][0]
                choices = zeros if function.startswith("AND") else ones
                for net, value in choices:
                    result = (m & value) if function.startswith("AND") else (m | value)
                    if np.any(result & must_zero) or np.any(~result & must_one):
                        continue
                    edits = [("connect", gate, p, net if i == 1 else m_net) for i, p in enumerate(inputs)]
                    edits.append(("connect", inst, pin, output))
                    if self.apply_edits(index, edits, [output] + self.outputs(inst),
                                        f"reuse {gate} {cell} as {function} of {m_net} and {net} on {inst}/{pin}"):
                        self.free.remove(gate)
                        return 0

        # the AND or OR term that drives the pin takes one more literal
        driver = self.db.driver.get(m_net)
        if "widen" in forms and driver and driver[0] and self.db.loads.get(m_net) == [(inst, pin)]:
            gate = driver[0]
            cell, gate_pins = self.db.cells[gate]
            function = cell_function(cell)
            if function in WIDER:
                master, (open_pin, literal_pin), others = WIDER[function]
                inputs = sorted(p for p, (n, d) in gate_pins.items() if d != "output")
                values = {p: self.db_values.net(gate_pins[p][0]) for p in inputs}
                for widened in inputs:
                    rest_nets = [gate_pins[p][0] for p in inputs if p != widened]
                    x = values[widened]
                    for net, value in literals:
                        if function.startswith("AND"):
                            rest = np.bitwise_and.reduce([values[p] for p in inputs if p != widened])
                            result = (x | value) & rest
                        else:
                            rest = np.bitwise_or.reduce([values[p] for p in inputs if p != widened])
                            result = (x & value) | rest
                        if np.any(result & must_zero) or np.any(~result & must_one):
                            continue
                        connections = {open_pin: gate_pins[widened][0], literal_pin: net}
                        connections.update(dict(zip(others, rest_nets)))
                        edits = [("cell", master, connections, "Y", None), ("connect", inst, pin, "new")]
                        if self.apply_edits(index, edits, ["new"] + self.outputs(inst),
                                            f"widen {gate} {cell} to NEW {master} with {net} on {inst}/{pin}"):
                            self.free.append(gate)
                            return 1

        # a new cell between the pin and its net
        if "cell" in forms:
            for master, names in ONE_LITERAL:
                choices = zeros if master.startswith("AND") else ones
                for net, value in choices:
                    result = (m & value) if master.startswith("AND") else (m | value)
                    if np.any(result & must_zero) or np.any(~result & must_one):
                        continue
                    edits = [("cell", master, dict(zip(names, (m_net, net))), "Y", None), ("connect", inst, pin, "new")]
                    if self.apply_edits(index, edits, ["new"] + self.outputs(inst),
                                        f"add NEW {master} of {m_net} and {net} on {inst}/{pin}"):
                        return 1
            for master, names in TWO_LITERALS:
                if master.startswith("AO"):
                    first = ones
                    for i, (a, va) in enumerate(first):
                        for b, vb in first[i + 1:]:
                            result = m | (va & vb)
                            if np.any(result & must_zero) or np.any(~result & must_one):
                                continue
                            edits = [("cell", master, dict(zip(names, (m_net, a, b))), "Y", None), ("connect", inst, pin, "new")]
                            if self.apply_edits(index, edits, ["new"] + self.outputs(inst),
                                                f"add NEW {master} of {m_net}, {a} and {b} on {inst}/{pin}"):
                                return 1
                else:
                    first = zeros
                    for i, (a, va) in enumerate(first):
                        for b, vb in first[i + 1:]:
                            result = m & (va | vb)
                            if np.any(result & must_zero) or np.any(~result & must_one):
                                continue
                            edits = [("cell", master, dict(zip(names, (m_net, a, b))), "Y", None), ("connect", inst, pin, "new")]
                            if self.apply_edits(index, edits, ["new"] + self.outputs(inst),
                                                f"add NEW {master} of {m_net}, {a} and {b} on {inst}/{pin}"):
                                return 1
        return None

    def run(self, depth=3):
        self.log = []
        self.edits = []
        order = sorted(self.changed, key=lambda i: (not self.points[i][0].startswith("net:"), self.points[i][0]))
        unpatched = []
        for index in order:
            if self.equal(index):
                self.same[index] = True
                continue
            gates = self.cone_gates(self.db_net(index), depth)
            pool = self.pool(index, self.cone_gates(self.db_net(index), depth + 1))
            pins = self.input_pins(index, gates)
            cost = None
            for forms in (("reuse",), ("widen",), ("cell",)):
                for inst, pin in pins:
                    cost = self.patch_pin(index, inst, pin, pool, forms)
                    if cost is not None:
                        break
                if cost is not None:
                    break
            if cost is None:
                unpatched.append(self.points[index][0])
                self.log.append(f"no patch for {self.points[index][0]}")
        for gate in self.free:
            output = [n for p, (n, d) in self.db.cells[gate][1].items() if d == "output"][0]
            self.edits.append(("sweep", gate, output))
        return unpatched


# ------------------------------------------------------------------------------
# Rectification by single edits
# ------------------------------------------------------------------------------

class Rectifier:
    """Gives each changed point its new function by one edit next to it: an
    AND or OR term widened in place, which adds no cell, or one new cell on
    an input pin. Values over the counterexamples and biased patterns pick
    the candidates in order of cost, and a SAT proof of every point that an
    edit reaches keeps the first one that holds."""

    def __init__(self, stage, db, points, results, pairs, forced, sides, depth=3, limit=40):
        self.stage = stage
        self.db = db
        self.new = stage.new
        self.points = points
        self.folder = stage.folder
        self.depth = depth
        self.limit = limit
        self.editor = Editor(db, stage.library, stage.args.revision)
        self.forced = list(forced)
        self.db_values = Values(Side("db", db, stage.library, Aig(), stage.hold), self.forced)
        self.new_values = Values(Side("new", stage.new, stage.library, Aig(), stage.hold), self.forced)
        self.learned = False
        self.failing = []
        self.aig, self.db_side, self.new_side = sides
        self.same = [result == "equal" for result in results]
        self.original = [db_literal for db_literal, new_literal in pairs]
        self.pin_point = {}
        self.net_point = {}
        for index, (point, db_net, new_net) in enumerate(points):
            kind, name = point.split(":", 1)
            if kind == "pin":
                inst, pin = name.rsplit("/", 1)
                self.pin_point[(inst, pin)] = index
            elif kind == "net":
                self.net_point[db_net] = index

        # Database nets by function. Of the copies of a net the one with the
        # strongest driver is read, since a late literal such as a grant
        # slows down less on a strong buffer than on its weak first driver.
        self.by_literal = {}
        for net, literal in self.db_side.literal.items():
            if net not in db.driver or literal in (0, 1):
                continue
            if literal not in self.by_literal or self.drive(net) > self.drive(self.by_literal[literal]):
                self.by_literal[literal] = net
        self.edits = []
        self.log = []
        self.proofs = 0
        self.rejected = 0
        self.register_literals = {}

    def offer(self, nets):
        """Nets made before the search (new flops and copies) as literals"""
        for net in nets:
            literal = self.db_side.net(net)
            if literal not in (0, 1) and literal not in self.by_literal:
                self.by_literal[literal] = net

    def drive(self, net):
        """Size of a net's driver, and whether it is a logic cell"""
        inst = self.db.driver[net][0]
        if inst == "":
            return 1.0, True
        cell = self.db.cells[inst][0]
        match = re.search(r"x(\d+p\d+|\d+|p\d+)f?_ASAP7", cell)
        size = 1.0
        if match:
            text = match.group(1)
            size = float("0." + text[1:]) if text.startswith("p") else float(text.replace("p", "."))
        return size, cell_kind(cell) != "buffer"

    # Points

    def point_net(self, index):
        point, db_net, new_net = self.points[index]
        kind, name = point.split(":", 1)
        if kind == "pin":
            inst, pin = name.rsplit("/", 1)
            return self.db.cells[inst][1][pin][0]
        return db_net

    def simulated_equal(self, index):
        return np.array_equal(self.db_values.net(self.point_net(index)), self.new_values.net(self.points[index][2]))

    def proved(self, indices):
        """Proof of the points on the netlist as it stands"""
        pairs = [(self.db_side.net(self.point_net(i)), self.new_side.net(self.points[i][2])) for i in indices]
        self.proofs += 1
        results = prove(self.aig, pairs, self.folder)
        self.failing = [pair for pair, result in zip(pairs, results) if result != "equal"]
        return results

    def learn(self):
        """The counterexample of the first failing point joins the patterns"""
        if not self.failing or len(self.forced) >= WORDS * 32:
            return
        pattern = witnesses(self.aig, self.failing[:1], self.folder)[0]
        if pattern is None:
            return
        self.forced.append(pattern)
        self.db_values = Values(self.db_values.side, self.forced)
        self.new_values = Values(self.new_values.side, self.forced)
        self.learned = True

    def affected(self, cone):
        result = set()
        for net in cone:
            if net in self.net_point:
                result.add(self.net_point[net])
            for load in self.db.loads.get(net, []):
                if load in self.pin_point:
                    result.add(self.pin_point[load])
        return result

    def outputs(self, inst):
        cell, pins = self.db.cells[inst]
        if cell_kind(cell) not in ("logic", "buffer", "inverter"):
            return []
        return [net for pin, (net, direction) in pins.items() if direction == "output"]

    def forget(self, nets):
        cone = self.db_values.forget(nets)
        for net in cone:
            self.db_side.literal.pop(net, None)
        return cone

    # Neighbourhood

    def cone_cells(self, net, depth):
        """Logic cells that drive a net, nearest first, buffers not counted"""
        cells = []
        seen = set()
        frontier = [(net, 0)]
        while frontier:
            current, level = frontier.pop(0)
            if current in seen or current not in self.db.driver:
                continue
            seen.add(current)
            inst = self.db.driver[current][0]
            if inst == "":
                continue
            cell, pins = self.db.cells[inst]
            kind = cell_kind(cell)
            if kind not in ("logic", "buffer", "inverter"):
                continue
            step = 1 if kind == "logic" else 0
            if level + step > depth:
                continue
            cells.append(inst)
            for input_pin, (input_net, direction) in sorted(pins.items()):
                if direction != "output":
                    frontier.append((input_net, level + step))
        return cells

    def new_cone_nets(self, net, depth):
        nets = []
        seen = set()
        frontier = [(net, 0)]
        while frontier:
            current, level = frontier.pop(0)
            if current in seen:
                continue
            seen.add(current)
            nets.append(current)
            driver = self.new.driver.get(current)
            if driver is None or driver[0] == "" or level >= depth:
                continue
            cell, pins = self.new.cells[driver[0]]
            if cell_kind(cell) not in ("logic", "buffer", "inverter"):
                continue
            for pin, (input_net, direction) in sorted(pins.items()):
                if direction != "output":
                    frontier.append((input_net, level + 1))
        return nets

    def register_of(self, index):
        """A pin point's register without its last bit index"""
        point = self.points[index][0]
        if not point.startswith("pin:"):
            return None
        return re.sub(r"\[[0-9]+\]$", "", register_key(point[4:].rsplit("/", 1)[0]))

    def pool(self, index, cells):
        """Nets an edit may read: the literals of edits kept for other bits of
        the same register, the nets around the point in the database, the
        database's nets with the function of a net around the point in the
        new netlist, and their complements, one net per function"""
        nets = list(self.register_literals.get(self.register_of(index), []))
        for inst in cells:
            nets.extend(net for pin, (net, direction) in sorted(self.db.cells[inst][1].items()))
        for net in self.new_cone_nets(self.points[index][2], self.depth + 1):
            literal = self.new_side.net(net)
            for candidate in (literal, literal ^ 1):
                if candidate in self.by_literal:
                    nets.append(self.by_literal[candidate])
        result = {}
        for net in nets:
            if net not in self.db.driver or net.startswith(self.editor.revision + "_patch"):
                continue
            leaf = self.db_side.leaf_of(net)
            if leaf is not None and leaf.startswith("clockgate:"):
                continue
            literal = self.db_side.net(net)
            if literal in (0, 1):
                continue
            for candidate in (literal, literal ^ 1):
                if candidate in self.by_literal and candidate not in result:
                    result[candidate] = self.by_literal[candidate]
        return list(result.values())

    def required(self, index, inst, pin):
        """Patterns where the pin must be 1 and where it must be 0 for the
        point to take its new function, or None if the pin alone cannot"""
        target = self.new_values.net(self.points[index][2])
        old = self.db.cells[inst][1][pin][0]
        results = []
        for constant in ("1'b0", "1'b1"):
            self.db_values.cache[constant] = np.full(WORDS, FULL if constant == "1'b1" else 0, dtype=np.uint64)
            self.editor.connect(inst, pin, constant)
            self.db_values.forget(self.outputs(inst))
            results.append(~(self.db_values.net(self.point_net(index)) ^ target))
            self.editor.connect(inst, pin, old)
            self.db_values.forget(self.outputs(inst))
        zero_ok, one_ok = results
        if not np.all((zero_ok | one_ok) == FULL):
            return None
        return one_ok & ~zero_ok, zero_ok & ~one_ok

    # Candidates

    def function(self, master):
        return self.db_values.side.tree(master, "Y")

    def candidates(self, index, pins, pool, tiers):
        """Edits as ([edit, ...], text), pin by pin from the point down, in
        tiers: 0 a swap in place, 1 to 3 a new cell that reads the pin's net
        and that many literals. Results come from the masters' Liberty
        functions."""
        for inst, pin in pins:
            care = self.required(index, inst, pin)
            if care is None:
                continue
            must_one, must_zero = care

            def fits(result):
                return not np.any(result & must_zero) and not np.any(~result & must_one)
            m_net = self.db.cells[inst][1][pin][0]
            m = self.db_values.net(m_net)
            downstream = self.db_values.fanout([m_net])
            literals = [(net, self.db_values.net(net)) for net in pool if net not in downstream and net != m_net]

            # A literal of an OR form must be 1 where the pin has to rise,
            # one of an AND form 0 where it has to fall.
            rise = must_one & ~m
            fall = must_zero & m
            ones = [(net, value) for net, value in literals if np.all((value & rise) == rise)]
            zeros = [(net, value) for net, value in literals if not np.any(value & fall)]

            # the pin reads another net that has its new function
            if "rewire" in tiers:
                for net, value in literals:
                    if fits(value):
                        yield [("connect", inst, pin, net)], f"connect {inst}/{pin} to {net} in place of {m_net}"

            # the AND or OR term on the pin takes one more literal, in place
            driver = self.db.driver.get(m_net)
            if 0 in tiers and driver and driver[0] and self.db.loads.get(m_net) == [(inst, pin)]:
                gate = driver[0]
                cell, gate_pins = self.db.cells[gate]
                if cell_function(cell) in WIDER:
                    master, (open_pin, literal_pin), others = WIDER[cell_function(cell)]
                    tree = self.function(master)
                    inputs = sorted(p for p, (n, d) in gate_pins.items() if d != "output")
                    for widened in inputs:
                        connections = {open_pin: gate_pins[widened][0]}
                        connections.update(zip(others, [gate_pins[p][0] for p in inputs if p != widened]))
                        values = {p: self.db_values.net(n) for p, n in connections.items()}
                        for net, value in literals:
                            values[literal_pin] = value
                            if not fits(self.db_values.evaluate(tree, values)):
                                continue
                            yield [("swap", gate, master, dict(connections, **{literal_pin: net}))], \
                                f"swap {gate} {cell} for {master} with {net} beside {gate_pins[widened][0]}"

            for master, m_pin, literal_pins, kind in CELL_FORMS:
                tier = len(literal_pins)
                if tier not in tiers:
                    continue
                tree = self.function(master)
                for chosen in itertools.combinations(ones if kind == "or" else zeros, tier):
                    values = {m_pin: m}
                    values.update(zip(literal_pins, (value for net, value in chosen)))
                    if not fits(self.db_values.evaluate(tree, values)):
                        continue
                    connections = {m_pin: m_net}
                    connections.update(zip(literal_pins, (net for net, value in chosen)))
                    yield [("cell", master, connections, "Y"), ("connect", inst, pin, "new")], \
                        f"add {master} of {m_net} and {', '.join(net for net, value in chosen)} on {inst}/{pin}"

    def attempt(self, index, edits, text):
        """True when the edits are kept, False when the proof rejects them,
        None when the values already do"""
        undo = []
        made = {}
        touched = []
        for edit in edits:
            if edit[0] == "swap":
                kind, inst, master, connections = edit
                undo.append(("swap", inst) + self.editor.swap(inst, master, connections))
                touched.extend(self.outputs(inst))
            elif edit[0] == "cell":
                kind, master, connections, output_pin = edit
                made["name"], made["net"] = self.editor.add_cell(master, connections, output_pin)
                undo.append(("cell", made["name"], made["net"]))
                touched.append(made["net"])
            else:
                kind, inst, pin, net = edit
                undo.append(("connect", inst, pin, self.editor.connect(inst, pin, made["net"] if net == "new" else net)))
                touched.extend(self.outputs(inst))
        cone = self.forget(touched)
        affected = self.affected(cone) | {index}
        others = [other for other in sorted(affected) if other != index and self.same[other]]
        good = self.simulated_equal(index) and all(self.simulated_equal(other) for other in others)
        verdict = None
        if good:
            results = self.proved([index] + others)
            good = all(result == "equal" for result in results)

            # Another changed point that the edit reaches keeps its old
            # function or takes its new one, so that its own edit still fits.
            pending = [other for other in sorted(affected) if other != index and not self.same[other]]
            if good and pending:
                kept = prove(self.aig, [(self.db_side.net(self.point_net(o)), self.original[o]) for o in pending], self.folder)
                moved = [o for o, result in zip(pending, kept) if result != "equal"]
                if moved:
                    good = all(result == "equal" for result in self.proved(moved))
                    others += moved
            verdict = good
            if not good:
                self.rejected += 1
                self.learn()
        if not good:
            for item in reversed(undo):
                if item[0] == "swap":
                    self.editor.swap(item[1], item[2], item[3])
                elif item[0] == "cell":
                    self.editor.remove_cell(item[1])
                    self.editor.count -= 1
                else:
                    self.editor.connect(item[1], item[2], item[3])
            self.forget(touched)
            for item in undo:
                if item[0] == "cell":
                    self.db_values.cache.pop(item[2], None)
                    self.db_side.literal.pop(item[2], None)
            return verdict
        self.same[index] = True
        for other in others:
            self.same[other] = True

        # The bits of one register often need the same literals (the grant
        # and the open state of a slot), which may lie deeper than the other
        # bits' neighbourhood, so they are offered there first.
        register = self.register_of(index)
        if register is not None:
            for edit in edits:
                if edit[0] == "cell":
                    self.register_literals.setdefault(register, []).extend(edit[2].values())
        for edit in edits:
            if edit[0] == "swap":
                self.edits.append(edit)
            elif edit[0] == "cell":
                self.edits.append(("cell", made["name"], edit[1], edit[2], edit[3], made["net"]))
            else:
                self.edits.append(("connect", edit[1], edit[2], made["net"] if edit[3] == "new" else edit[3]))
        self.log.append(text)
        return True

    def rectify(self, index):
        net = self.point_net(index)
        cells = self.cone_cells(net, self.depth)
        pins = []
        point = self.points[index][0]
        if point.startswith("pin:"):
            pins.append(tuple(point[4:].rsplit("/", 1)))
        for inst in cells:
            for pin, (input_net, direction) in sorted(self.db.cells[inst][1].items()):
                if direction != "output":
                    pins.append((inst, pin))
        pool = self.pool(index, self.cone_cells(net, self.depth + 1))

        # A rejected edit's counterexample joins the patterns, and the search
        # starts again on the sharper values.
        rejected = 0
        tried = set()
        restart = True
        while restart:
            restart = False
            # Swaps add no cell. New cells go as near the point as they can,
            # to keep a late literal close to the register.
            for tiers in (("rewire",), (0,), (1, 2, 3)):
                for edits, text in self.candidates(index, pins, pool, tiers):
                    if text in tried:
                        continue
                    verdict = self.attempt(index, edits, text)
                    if verdict:
                        return True
                    if verdict is False:
                        tried.add(text)
                        rejected += 1
                        if rejected >= self.limit:
                            return False
                        if self.learned:
                            self.learned = False
                            restart = True
                            break
                if restart:
                    break
        return False

    def retry(self, index):
        """A point that found no edit within the limit is searched again
        before its cone is copied: first with four times the attempts, then
        one level deeper as well. On the base of run Q6 one slot's state
        register found no edit within 40 rejected candidates, where the same
        search had found one on the base of run Q3 (runs/r15)."""
        depth, limit = self.depth, self.limit
        try:
            for self.depth, self.limit in ((depth, 4 * limit), (depth + 1, 4 * limit)):
                self.log.append(f"search again for {self.points[index][0]}: depth {self.depth}, "
                                f"{self.limit} attempts")
                if self.rectify(index):
                    return True
        finally:
            self.depth, self.limit = depth, limit
        return False

    def run(self, changed, say):
        """Named nets first, then the pins still different"""
        unpatched = []
        nets = sorted((i for i in changed if self.points[i][0].startswith("net:")), key=lambda i: self.points[i][0])
        pins = sorted((i for i in changed if not self.points[i][0].startswith("net:")), key=lambda i: self.points[i][0])
        for group in (nets, pins):
            open_points = [i for i in group if not self.same[i]]
            if open_points:
                for index, result in zip(open_points, self.proved(open_points)):
                    self.same[index] = result == "equal"
            for index in group:
                if self.same[index]:
                    continue
                if not self.rectify(index) and not self.retry(index):
                    unpatched.append(self.points[index][0])
                    self.log.append(f"no edit for {self.points[index][0]}")
            say(f"{len(group)} changed points: {len(self.edits)} edits so far, {self.proofs} proofs, "
                f"{self.rejected} edits rejected, {len(unpatched)} points without an edit")
        return unpatched


# ------------------------------------------------------------------------------
# Unnamed and new flops
# ------------------------------------------------------------------------------

UNNAMED = re.compile(r"\.gate_[0-9]+$")


def pair_unnamed(db, new, library, hold, folder):
    """Flops without an RTL name carry Yosys's cell number, which moves from
    one synthesis to the next. An unpaired one of the netlist takes the name
    of the unpaired one of the database in its module whose data input is
    proved equal to its own, in rounds until no pair is found."""
    renames = {}
    while True:
        db_regs = registers_by_key(db, ("register",))
        new_regs = registers_by_key(new, ("register",))
        db_open = [k for k in sorted(db_regs) if k not in new_regs and UNNAMED.search(k)]
        new_open = [k for k in sorted(new_regs) if k not in db_regs and UNNAMED.search(k)]
        if not db_open or not new_open:
            return renames
        aig = Aig()
        db_side = Side("db", db, library, aig, hold)
        new_side = Side("new", new, library, aig, hold)
        db_data = {k: db_side.net(db.cells[db_regs[k]][1]["D"][0]) for k in db_open}
        new_data = {k: new_side.net(new.cells[new_regs[k]][1]["D"][0]) for k in new_open}
        value = simulate(aig, list(db_data.values()) + list(new_data.values()))
        by_value = {}
        for key, literal in db_data.items():
            by_value.setdefault((UNNAMED.sub("", key), value(literal).tobytes()), []).append(key)
        candidates = []
        for key, literal in new_data.items():
            match = by_value.get((UNNAMED.sub("", key), value(literal).tobytes()), [])
            if len(match) == 1:
                candidates.append((key, match[0]))
        results = prove(aig, [(new_data[n], db_data[d]) for n, d in candidates], folder)
        found = 0
        taken = set()
        for (key, db_key), result in zip(candidates, results):
            if result != "equal" or db_key in taken:
                continue
            taken.add(db_key)
            rename_cell(new, new_regs[key], db_regs[db_key])
            renames[key] = db_key
            found += 1
        if found == 0:
            return renames


# The scan twin of each flop master that synthesis gives, as flow/scan_swap.tcl
SCAN_TWIN = {"DFFHQNx1_ASAP7_75t_L": "SDFHx1_ASAP7_75t_L"}


class Copier:
    """Nets of the netlist built in the database: a database net with the
    same function where one exists, and otherwise a copy of the net's driver
    on such nets"""

    def __init__(self, stage, db, start=0):
        self.db = db
        self.new = stage.new
        self.editor = Editor(db, stage.library, stage.args.revision, "copy")
        self.editor.count = start
        aig = Aig()
        self.db_side = Side("db", db, stage.library, aig, stage.hold)
        self.new_side = Side("new", stage.new, stage.library, aig, stage.hold)
        self.by_literal = {}
        for net in sorted(db.driver):
            self.note(net)
        self.edits = []

    def note(self, net):
        # An input port's own net is taken only where no buffered copy of it
        # exists, since the port's buffer is part of its budget.
        literal = self.db_side.net(net)
        if literal in (0, 1):
            return
        known = self.by_literal.get(literal)
        if known is None or (self.db.driver[known][0] == "" and self.db.driver[net][0] != ""):
            self.by_literal[literal] = net

    def net(self, net):
        literal = self.new_side.net(net)
        if literal in self.by_literal:
            return self.by_literal[literal]
        inst, pin = self.new.driver[net]
        if inst == "" or cell_kind(self.new.cells[inst][0]) not in ("logic", "buffer", "inverter", "tie"):
            raise SystemExit(f"ECO cones: {net} of the netlist has no counterpart in the database")
        master, cell_pins = self.new.cells[inst]
        connections = {p: self.net(n) for p, (n, d) in sorted(cell_pins.items()) if d != "output"}
        made, made_net = self.editor.add_cell(master, connections, pin)
        self.edits.append(("cell", made, master, connections, pin, made_net))
        self.note(made_net)
        return made_net

    def cells(self):
        return sum(1 for edit in self.edits if edit[0] == "cell")


# The scan twin of each flop master that synthesis gives, as flow/scan_swap.tcl
SCAN_TWIN = {"DFFHQNx1_ASAP7_75t_L": "SDFHx1_ASAP7_75t_L"}


def add_flops(stage, db, new_flops):
    """New flops of the netlist made in the database, with their data cones
    copied. Each flop lists the database flops that share its clock net in
    the netlist, so that the layout can hang it on the leaf of the nearest
    one. An inverter or buffer on a flop's output is copied as well, so that
    edits can read either polarity. Returns the edits and the copier."""
    edits = []
    db_regs = registers_by_key(db, ("register",))
    new = stage.new
    for name in new_flops:
        cell, pins = new.cells[name]
        if cell not in SCAN_TWIN:
            raise SystemExit(f"ECO cones: no scan twin of {cell} for the new flop {name}")
        clock = pins["CLK"][0]
        module = name.split(".")[0] + "."
        twins = [db_regs[register_key(inst)] for inst, pin in new.loads.get(clock, [])
                 if pin == "CLK" and register_key(inst) in db_regs and "sync" not in inst
                 and "SI" in db.cells[db_regs[register_key(inst)]][1]]
        near = [t for t in twins if t.startswith(module)]
        twins = near or twins
        if not twins:
            raise SystemExit(f"ECO cones: no flop of the database shares the clock of {name}")
        first = db.cells[twins[0]][1]
        output = f"{stage.args.revision}_{register_key(name)}_qn"
        flop_pins = {"CLK": (first["CLK"][0], "input"), "SE": (first["SE"][0], "input"),
                     "SI": (first["SI"][0], "input"), "QN": (output, "output")}
        db.cells[name] = (SCAN_TWIN[cell], flop_pins)
        db.driver[output] = (name, "QN")
        for pin in ("CLK", "SE", "SI"):
            db.loads.setdefault(flop_pins[pin][0], []).append((name, pin))
        edits.append(("flop", name, SCAN_TWIN[cell], output, twins))

    copier = Copier(stage, db)
    for name in new_flops:
        pins = new.cells[name][1]
        for inst, pin in new.loads.get(pins["QN"][0], []):
            if cell_kind(new.cells[inst][0]) in ("buffer", "inverter"):
                copier.net(new.cells[inst][1]["Y"][0])
        source = copier.net(pins["D"][0])
        db.cells[name][1]["D"] = (source, "input")
        db.loads.setdefault(source, []).append((name, "D"))
        copier.edits.append(("connect", name, "D", source))
    return edits + copier.edits, copier


# ------------------------------------------------------------------------------
# Stage steps
# ------------------------------------------------------------------------------

class Stage:
    """The two netlists, their compare points and proofs, with a log"""

    def __init__(self, args):
        self.args = args
        self.started = time.time()
        self.log = open(args.report, "w")
        self.library = Library(args.liberty)
        self.hold = {}
        for item in args.hold:
            port, value = item.split("=")
            self.hold[port] = int(value)
        self.new = Netlist(args.new, self.library)
        self.folder = tempfile.mkdtemp(prefix="eco_cones_", dir=args.work)
        self.paired = None

    def say(self, text):
        line = f"{time.time() - self.started:7.1f} s  {text}"
        print(f"ECO {text}")
        self.log.write(line + "\n")
        self.log.flush()

    def read_db(self):
        return Netlist(self.args.db, self.library)

    def pair(self, db):
        """Unnamed flops of the netlist take their database names, once"""
        if self.paired is None:
            self.paired = pair_unnamed(db, self.new, self.library, self.hold, self.folder)
            for key, db_key in sorted(self.paired.items()):
                self.say(f"unnamed flop {key} of the netlist paired with {db_key} by its data input")

    def check(self, db):
        """Every compare point proved, as (points, results, AIG, pairs)"""
        self.pair(db)
        points, new_flops = compare_points(db, self.new)
        if new_flops:
            raise SystemExit(f"ECO cones: {len(new_flops)} flops of the netlist are not in the database, "
                             f"first {new_flops[0]}; new flops are not patched by this stage")
        aig = Aig()
        db_side = Side("db", db, self.library, aig, self.hold)
        new_side = Side("new", self.new, self.library, aig, self.hold)
        pairs = [(db_side.net(d), new_side.net(n)) for _, d, n in points]
        results = prove(aig, pairs, self.folder, log=self.log)
        self.sides = (aig, db_side, new_side)
        return points, results, aig, pairs

    def tally(self, points, results):
        counts = {}
        for (point, d, n), result in zip(points, results):
            kind = point.split(":", 1)[0]
            counts[(kind, result)] = counts.get((kind, result), 0) + 1
        return ", ".join(f"{kind} {result} {count}" for (kind, result), count in sorted(counts.items()))


def command_prove(args):
    stage = Stage(args)
    db = stage.read_db()
    points, results, aig, pairs = stage.check(db)
    stage.say(f"proof of {args.db} against {args.new}: {stage.tally(points, results)}")
    wrong = [(p, r) for (p, d, n), r in zip(points, results) if r != "equal" and not (args.registers_only and p.startswith("net:"))]
    for point, result in wrong:
        stage.log.write(f"{result} {point}\n")
    stage.say(f"{len(wrong)} points not proved equal" + (" (named nets not judged)" if args.registers_only else ""))
    return 1 if wrong else 0


def command_patch(args):
    stage = Stage(args)
    db = stage.read_db()
    points, results, aig, pairs = stage.check(db)
    changed = {i for i, r in enumerate(results) if r != "equal"}
    stage.say(f"changed points by proof: {stage.tally(points, results)}")
    with open(args.changes, "w") as channel:
        for index in sorted(changed, key=lambda i: points[i][0]):
            channel.write(f"{results[index]} {points[index][0]}\n")
    forced = [w for w in witnesses(aig, [pairs[i] for i in sorted(changed)], stage.folder) if w is not None]
    stage.say(f"{len(forced)} counterexamples of the changed points taken into the patterns")

    for attempt in range(1, args.rounds + 1):
        db = stage.read_db()
        patcher = Patcher(db, stage.new, stage.library, stage.hold, args.revision, points, changed, forced, stage.folder)
        unpatched = patcher.run()
        added = sum(1 for edit in patcher.edits if edit[0] == "cell")
        swept = sum(1 for edit in patcher.edits if edit[0] == "sweep")
        stage.say(f"round {attempt}: {added} cells added, {swept} freed cells swept, {len(unpatched)} points without a patch, "
                  f"{patcher.proofs} edits proved and {patcher.rejected} of them rejected")
        check_points, check_results, check_aig, check_pairs = stage.check(db)
        wrong = [i for i, r in enumerate(check_results) if r != "equal"]
        stage.say(f"round {attempt} proof of the patched netlist: {stage.tally(check_points, check_results)}")
        if not wrong:
            break
        extra = [w for w in witnesses(check_aig, [check_pairs[i] for i in wrong], stage.folder) if w is not None]
        if not extra:
            break
        forced = forced + extra
        stage.say(f"round {attempt}: {len(extra)} counterexamples of the patched netlist added to the patterns")

    for line in patcher.log:
        stage.log.write(line + "\n")
    with open(args.out, "w") as channel:
        for edit in patcher.edits:
            if edit[0] == "cell":
                kind, name, master, connections, output_pin, output = edit
                text = " ".join(f"{p} {n}" for p, n in sorted(connections.items()))
                channel.write(f"cell {name} {master} {output_pin} {output} {text}\n")
            elif edit[0] == "connect":
                channel.write(f"connect {edit[1]} {edit[2]} {edit[3]}\n")
            else:
                channel.write(f"sweep {edit[1]} {edit[2]}\n")
    if wrong or unpatched:
        stage.say(f"{len(wrong)} points still differ after {attempt} rounds")
        return 1
    stage.say(f"patch of {added} cells written to {args.out}")
    return 0


def command_rectify(args):
    stage = Stage(args)
    db = stage.read_db()
    stage.pair(db)
    new_flops = compare_points(db, stage.new, named=False)[1]
    flop_edits, copier = add_flops(stage, db, new_flops)
    made_nets = [edit[3] for edit in flop_edits if edit[0] == "flop"] + [edit[5] for edit in flop_edits if edit[0] == "cell"]
    for edit in flop_edits:
        if edit[0] == "flop":
            stage.say(f"new flop {edit[1]} ({edit[2]}), {len(edit[4])} flops of the database on its clock")
    copies = sum(1 for edit in flop_edits if edit[0] == "cell")
    if new_flops:
        stage.say(f"{len(new_flops)} new flops, {copies} cells copied into their data cones")
    points, results, aig, pairs = stage.check(db)
    changed = {i for i, r in enumerate(results) if r != "equal"}
    stage.say(f"changed points by proof: {stage.tally(points, results)}")
    if args.changes:
        with open(args.changes, "w") as channel:
            for index in sorted(changed, key=lambda i: points[i][0]):
                channel.write(f"{results[index]} {points[index][0]}\n")
    forced = [w for w in witnesses(aig, [pairs[i] for i in sorted(changed)], stage.folder) if w is not None]
    stage.say(f"{len(forced)} counterexamples of the changed points taken into the patterns")

    rectifier = Rectifier(stage, db, points, results, pairs, forced, stage.sides)
    rectifier.offer(made_nets)
    unpatched = rectifier.run(changed, stage.say)
    for line in rectifier.log:
        stage.log.write(line + "\n")

    # A register or macro pin that no single edit serves reads a copy of its
    # new cone, down to nets whose function the database has. Named nets
    # only guide the search, and one left different is listed.
    fallback = Copier(stage, db, copier.editor.count)
    for point in unpatched:
        if not point.startswith("pin:"):
            continue
        index = [i for i, (p, d, n) in enumerate(points) if p == point][0]
        inst, pin = point[4:].rsplit("/", 1)
        source = fallback.net(points[index][2])
        fallback.editor.connect(inst, pin, source)
        fallback.edits.append(("connect", inst, pin, source))
        stage.say(f"{point}: cone copied, {fallback.cells()} cells so far")
    copies += fallback.cells()
    swapped = sum(1 for edit in rectifier.edits if edit[0] == "swap")
    added = sum(1 for edit in rectifier.edits if edit[0] == "cell") + copies + len(new_flops)
    stage.say(f"{added} cells added, {swapped} swapped in place, {rectifier.proofs} proofs, "
              f"{rectifier.rejected} edits rejected, {len(unpatched)} points without an edit")

    # The edited netlist as a whole, every point
    check_points, check_results, check_aig, check_pairs = stage.check(db)
    wrong = [point for (point, d, n), result in zip(check_points, check_results)
             if result != "equal" and not point.startswith("net:")]
    for (point, d, n), result in zip(check_points, check_results):
        if result != "equal" and point.startswith("net:"):
            stage.log.write(f"named net left {result}: {point}\n")
    stage.say(f"proof of the edited netlist: {stage.tally(check_points, check_results)}")
    with open(args.out, "w") as channel:
        for edit in flop_edits + rectifier.edits + fallback.edits:
            if edit[0] == "flop":
                kind, name, master, output, twins = edit
                channel.write(f"flop {name} {master} QN {output} {' '.join(twins)}\n")
            elif edit[0] == "swap":
                kind, inst, master, connections = edit
                text = " ".join(f"{p} {n}" for p, n in sorted(connections.items()))
                channel.write(f"swap {inst} {master} {text}\n")
            elif edit[0] == "cell":
                kind, name, master, connections, output_pin, output = edit
                text = " ".join(f"{p} {n}" for p, n in sorted(connections.items()))
                channel.write(f"cell {name} {master} {output_pin} {output} {text}\n")
            else:
                channel.write(f"connect {edit[1]} {edit[2]} {edit[3]}\n")
    if wrong:
        for point in wrong:
            stage.log.write(f"not equal {point}\n")
        stage.say(f"{len(wrong)} points not proved equal after the edits, {len(unpatched)} without an edit")
        return 1
    if added > args.cell_limit:
        stage.say(f"{added} cells added, above the limit of {args.cell_limit}")
        return 1
    stage.say(f"{len(rectifier.edits)} edits written to {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Proved changed pins and patches of a late change")
    parser.add_argument("command", choices=["prove", "patch", "rectify"])
    parser.add_argument("--db", required=True, help="netlist written from the database")
    parser.add_argument("--new", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held in functional mode")
    parser.add_argument("--revision", default="eco")
    parser.add_argument("--report", required=True)
    parser.add_argument("--changes", help="changed points, for patch and rectify")
    parser.add_argument("--out", help="patch or edit list for the layout, for patch and rectify")
    parser.add_argument("--work", default=tempfile.gettempdir())
    parser.add_argument("--rounds", type=int, default=4)
    parser.add_argument("--cell-limit", type=int, default=150, help="added cells allowed, for rectify")
    parser.add_argument("--registers-only", action="store_true",
                        help="judge registers, macros, clock gates and ports only")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)
    if args.command == "prove":
        return command_prove(args)
    if args.command == "rectify":
        return command_rectify(args)
    return command_patch(args)


if __name__ == "__main__":
    sys.exit(main())
