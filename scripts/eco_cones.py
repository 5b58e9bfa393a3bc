#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_cones.py  Register cones that a functional ECO must copy
# ----------------------------------------------------------------------------

import argparse
import collections
import gzip
import hashlib
import os
import re
import subprocess
import sys
import threading

GENERATED = re.compile(r"^_\d+_$")
MASTER = re.compile(r"^(.*?)x(\d+|p\d+)f?_ASAP7_75t_[A-Z]+$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxX]+|\[\d+(?::\d+)?\]|\S")
BUFFERS = {"BUF", "HB1", "HB2", "HB3", "HB4"}
CLOCK_PINS = {"CLK", "clk"}
PREFIX = "eco1_"
INVERTER = "INVx1_ASAP7_75t_L"


class EcoError(Exception):
    pass


def function(master):
    match = MASTER.match(master)
    return match.group(1) if match else master


def base(name):
    return name.split("$", 1)[0]


def escaped(name):
    """An instance name as the database holds it, with its brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def plain(word):
    return word[1:] if word.startswith("\\") else word


# ============================================================================
# Cell views
# ============================================================================

def read_pin_directions(paths):
    """Master name to {pin: direction} from LEF macros."""
    directions = {}
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return directions


def read_functions(paths):
    """(master, output pin) to a function of its inputs, from Liberty."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        master = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                group = re.match(r"\s*(cell|pin)\s*\(\s*([^)\s]+)\s*\)", line)
                if group:
                    if group.group(1) == "cell":
                        master = group.group(2)
                    else:
                        pin = group.group(2)
                    continue
                function = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if function and master and pin:
                    functions[(master, pin)] = compile_function(function.group(1))
    return functions


def compile_function(text):
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    body = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return names, eval(f"lambda {', '.join(names)}: {body}")


# ============================================================================
# Netlist
# ============================================================================

class Netlist:
    """One flat module: cells with their pins, port bits, drivers and loads."""

    def __init__(self, path, top, directions, boundary=None):
        self.path = path
        self.boundary = boundary or is_boundary
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        start = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
        if not start:
            raise EcoError(f"{path}: module {top} not found")
        end = text.find("endmodule", start.end())
        body = text[start.end():end]
        for statement in body[body.find(";") + 1:].split(";"):
            words = TOKEN.findall(statement)
            if words:
                self._statement(words, statement)
        self._connect(directions)

    def _statement(self, words, text):
        keyword = words[0]
        if keyword in ("input", "output", "inout"):
            bits = self._declared_bits(words[1:])
            (self.inputs if keyword == "input" else self.outputs).update(bits)
            return
        if keyword in ("wire", "supply0", "supply1"):
            return
        if keyword == "assign":
            raise EcoError(f"{self.path}: assignments are not read: {text.strip()[:60]}")
        if len(words) < 3 or words[2] != "(":
            raise EcoError(f"{self.path}: unread statement: {text.strip()[:60]}")
        self.cells[plain(words[1])] = (words[0], self._pins(words[3:]))

    @staticmethod
    def _declared_bits(words):
        bits = []
        width = None
        for word in words:
            if word.startswith("["):
                high, low = (int(x) for x in word[1:-1].split(":"))
                width = range(min(high, low), max(high, low) + 1)
            elif word != ",":
                name = plain(word)
                bits += [f"{name}[{bit}]" for bit in width] if width else [name]
        return bits

    @staticmethod
    def _pins(words):
        pins = {}
        index = 0
        while index < len(words):
            if words[index] != ".":
                index += 1
                continue
            pin = words[index + 1]
            index += 3
            if words[index] == "{":
                nets = []
                index += 1
                while words[index] != "}":
                    if words[index] != ",":
                        nets.append(plain(words[index]))
                    index += 1
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
                index += 1
            elif words[index] != ")":
                pins[pin] = plain(words[index])
                index += 1
        return pins

    def _connect(self, directions):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.input_pins = {}
        for port in self.inputs:
            self.driver[port] = ("", port)
        for name, (master, pins) in self.cells.items():
            if master not in directions:
                raise EcoError(f"{self.path}: no LEF view of {master}")
            table = directions[master]
            ins = []
            for pin, net in pins.items():
                if table.get(pin) == "output":
                    if net in self.driver:
                        raise EcoError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
                    ins.append(pin)
            self.input_pins[name] = sorted(ins)
        for port in self.outputs:
            self.loads[port].append(("", port))

    def master(self, name):
        return self.cells[name][0]

    def net(self, name, pin):
        return self.cells[name][1].get(pin)


# ============================================================================
# Structure of a net
# ============================================================================

class Signatures:
    """Canonical numbers for nets, shared by several netlists.

    A net that a port or a named instance drives stands for itself. A net
    that a generated gate drives is its function of the numbers of its
    inputs; buffers pass their input through.
    """

    def __init__(self):
        self.table = {}

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def of(self, netlist, boundary):
        memo = {}

        def visit(net):
            if net in memo:
                return memo[net]
            source = netlist.driver.get(net)
            if source is None:
                key = ("undriven", net)
            elif source[0] == "":
                key = ("port", source[1])
            elif boundary(source[0]):
                key = ("cell", base(source[0]), source[1])
            else:
                cell, pin = source
                kind = function(netlist.master(cell))
                inputs = netlist.input_pins[cell]
                if kind in BUFFERS and len(inputs) == 1:
                    memo[net] = visit(netlist.net(cell, inputs[0]))
                    return memo[net]
                key = (kind, pin, tuple((p, visit(netlist.net(cell, p))) for p in inputs))
            memo[net] = self.intern(key)
            return memo[net]

        return visit


def is_boundary(name):
    return not GENERATED.match(name)


class Simulator:
    """Random words on every cone start, evaluated through the gates.

    A start is a port, or an output of a named instance, and gets the same
    word in both netlists.
    """

    def __init__(self, netlist, functions, width, draw):
        self.netlist = netlist
        self.functions = functions
        self.mask = (1 << width) - 1
        self.width = width
        self.draw = draw
        self.values = {}

    def start(self, key):
        """Even words in half the draws, and words biased to 0 or 1 in the
        others, so that wide gates that random words rarely open are opened."""
        def word(tag):
            digest = hashlib.shake_256(f"{self.draw}:{tag}:{key}".encode()).digest(self.width // 8)
            return int.from_bytes(digest, "little")
        bias = self.draw % 4
        if bias == 2:
            return word(0) & word(1)
        if bias == 3:
            return word(0) | word(1)
        return word(0)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        source = self.netlist.driver.get(net)
        if source is None:
            result = 0
        elif source[0] == "":
            result = self.start(f"port {source[1]}")
        elif self.netlist.boundary(source[0]):
            result = self.start(f"cell {base(source[0])} {source[1]}")
        else:
            cell, pin = source
            master = self.netlist.master(cell)
            if master.startswith("TIEHI"):
                result = self.mask
            elif master.startswith("TIELO"):
                result = 0
            else:
                names, body = self.functions[(master, pin)]
                inputs = (self.value(self.netlist.net(cell, name)) for name in names)
                result = body(*inputs) & self.mask
        self.values[net] = result
        return result


class Aig:
    """And-inverter graph of both netlists' cones, for a proof by ABC."""

    def __init__(self):
        self.ands = []
        self.inputs = {}
        self.table = {}
        self.count = 1

    def input(self, key):
        if key not in self.inputs:
            self.inputs[key] = self.count
            self.count += 1
        return Literal(self, 2 * self.inputs[key])

    def conjoin(self, a, b):
        if a > b:
            a, b = b, a
        if a == 0 or a == b ^ 1:
            return 0
        if a == 1 or a == b:
            return b
        key = (a, b)
        if key not in self.table:
            self.table[key] = 2 * self.count
            self.ands.append((self.count, a, b))
            self.count += 1
        return self.table[key]

    def write(self, path, outputs):
        order = {0: 0}
        for key in sorted(self.inputs):
            order[self.inputs[key]] = len(order)
        for var, a, b in self.ands:
            order[var] = len(order)

        def renumber(literal):
            return 2 * order[literal >> 1] | (literal & 1)

        def varint(value):
            data = bytearray()
            while value >= 0x80:
                data.append(value & 0x7F | 0x80)
                value >>= 7
            data.append(value)
            return data

        with open(path, "wb") as handle:
            count = len(order) - 1
            header = f"aig {count} {len(self.inputs)} 0 {len(outputs)} {len(self.ands)}\n"
            handle.write(header.encode())
            for literal in outputs:
                handle.write(f"{renumber(literal)}\n".encode())
            for var, a, b in self.ands:
                left, right = sorted((renumber(a), renumber(b)), reverse=True)
                handle.write(varint(2 * order[var] - left) + varint(left - right))


class Literal:
    def __init__(self, aig, value):
        self.aig = aig
        self.value = value

    def __and__(self, other):
        return Literal(self.aig, self.aig.conjoin(self.value, other.value))

    def __or__(self, other):
        return ~(~self & ~other)

    def __invert__(self):
        return Literal(self.aig, self.value ^ 1)


def cone_literals(netlist, functions, aig):
    memo = {}

    def visit(net):
        if net in memo:
            return memo[net]
        source = netlist.driver.get(net)
        if source is None:
            result = Literal(aig, 0)
        elif source[0] == "":
            result = aig.input(f"port {source[1]}")
        elif netlist.boundary(source[0]):
            result = aig.input(f"cell {base(source[0])} {source[1]}")
        else:
            cell, pin = source
            master = netlist.master(cell)
            if master.startswith("TIEHI"):
                result = Literal(aig, 1)
            elif master.startswith("TIELO"):
                result = Literal(aig, 0)
            else:
                names, body = functions[(master, pin)]
                result = body(*(visit(netlist.net(cell, name)) for name in names))
        memo[net] = result
        return result

    return visit


class Prover:
    """Pairs of nets, each of one netlist, that ABC is to prove equal."""

    def __init__(self, functions):
        self.functions = functions
        self.aig = Aig()
        self.cones = {}
        self.outputs = []

    def add(self, first, first_net, second, second_net, invert=False):
        literals = []
        for netlist, net in ((first, first_net), (second, second_net)):
            if id(netlist) not in self.cones:
                self.cones[id(netlist)] = cone_literals(netlist, self.functions, self.aig)
            literals.append(self.cones[id(netlist)](net))
        a, b = literals
        if invert:
            b = ~b
        self.outputs.append((~(a & ~b) & ~(~a & b)).value ^ 1)

    def run(self, folder, abc, conflicts, name):
        """One flag for each pair: proved equal."""
        if not self.outputs:
            return []
        miter = os.path.join(folder, f"{name}.aig")
        swept = os.path.join(folder, f"{name}_swept.aig")
        self.aig.write(miter, self.outputs)
        script = f"&r {miter}; &fraig -C {conflicts}; &w {swept}"
        subprocess.run([abc, "-q", script], check=True, stdout=subprocess.DEVNULL)
        with open(swept, "rb") as handle:
            header = handle.readline().split()
            if header[0] != b"aig" or int(header[3]) != 0 or int(header[4]) != len(self.outputs):
                raise EcoError(f"unexpected result from {abc}: {header}")
            return [int(handle.readline()) == 0 for _ in self.outputs]


# ============================================================================
# Comparison
# ============================================================================

def endpoints(netlist):
    """(cell base name, pin) or ("", port) of every cone end, with its net."""
    ends = {}
    for name, (master, pins) in netlist.cells.items():
        if is_boundary(name):
            for pin in netlist.input_pins[name]:
                ends[(base(name), pin)] = pins[pin]
    for port in netlist.outputs:
        ends[("", port)] = port
    return ends


class Eco:
    def __init__(self, old, new, layout, functions, draws, width, work, abc, conflicts):
        self.old = old
        self.new = new
        self.layout = layout
        signatures = Signatures()
        self.old_sig = signatures.of(old, is_boundary)
        self.new_sig = signatures.of(new, is_boundary)
        self.old_names = {base(name): name for name in old.cells if is_boundary(name)}
        self.new_names = {base(name): name for name in new.cells if is_boundary(name)}
        self.layout_names = {base(name): name for name in layout.cells if not GENERATED.match(name)}
        self.lines = []
        self.created_nets = {}
        self.copied = {}
        self.reused = set()
        self.faithful_memo = {}
        self.functions = functions
        self.draws = draws
        self.width = width
        self.work = work
        self.abc = abc
        self.conflicts = conflicts

    # ------------------------------------------------------ Changed ends ---
    def compare(self):
        old_ends = endpoints(self.old)
        new_ends = endpoints(self.new)
        self.new_cells = sorted(b for b in self.new_names if b not in self.old_names)
        removed = sorted(b for b in self.old_names if b not in self.new_names)
        if removed:
            raise EcoError(f"cells of 1.0 that the new netlist lacks: {' '.join(removed[:10])}")
        # Ends of another structure are compared by simulation
        self.restructured = []
        for end in sorted(new_ends):
            cell, pin = end
            if cell in self.new_cells:
                continue
            if end not in old_ends:
                raise EcoError(f"pin {cell}/{pin} is new on a cell of 1.0")
            if self.new_sig(new_ends[end]) != self.old_sig(old_ends[end]):
                self.restructured.append(end)
        differ = set()
        for draw in range(self.draws):
            old_run = Simulator(self.old, self.functions, self.width, draw)
            new_run = Simulator(self.new, self.functions, self.width, draw)
            for end in self.restructured:
                if end in differ:
                    continue
                if old_run.value(old_ends[end]) != new_run.value(new_ends[end]):
                    differ.add(end)
        # Simulation cannot open some gates, such as a compare of two wide
        # words, so the other ends must be proved equal or they are copied too
        pending = [end for end in self.restructured if end not in differ]
        prover = Prover(self.functions)
        for end in pending:
            prover.add(self.old, old_ends[end], self.new, new_ends[end])
        proved = prover.run(self.work, self.abc, self.conflicts, "ends")
        self.unproved = [end for end, ok in zip(pending, proved) if not ok]
        self.simulated = len(differ)
        self.changed = [end for end in self.restructured if end in differ or end in self.unproved]
        for cell, pin in self.changed:
            if pin in CLOCK_PINS or (cell.startswith("u_clocks.") and pin not in ("D", "ENA")):
                raise EcoError(f"the clock network changes at {cell}/{pin}")
            if cell == "":
                raise EcoError(f"output port {pin} changes")
        for cell in self.new_cells:
            master = self.new.master(self.new_names[cell])
            if not master.startswith(("DFFHQN", "DFFLQN")):
                raise EcoError(f"new cell {cell} is a {master}; only new flops are handled")

    # -------------------------------------------------- Layout of 1.0 ---
    def layout_net(self, name, pin):
        cell = self.layout_names.get(base(name))
        if cell is None:
            raise EcoError(f"{name} is not in the layout")
        return self.layout.net(cell, pin)

    def walk(self, netlist, net):
        """Back through buffers and inverter pairs to the net they repeat."""
        while True:
            source = netlist.driver.get(net)
            if source is None or source[0] == "":
                return net
            cell = source[0]
            kind = function(netlist.master(cell))
            inputs = netlist.input_pins[cell]
            if kind in BUFFERS and len(inputs) == 1:
                net = netlist.net(cell, inputs[0])
                continue
            if kind == "INV":
                inner = netlist.net(cell, inputs[0])
                first = netlist.driver.get(inner)
                if first and first[0] and function(netlist.master(first[0])) == "INV":
                    net = netlist.net(first[0], netlist.input_pins[first[0]][0])
                    continue
            return net

    def faithful(self, net):
        """The layout's net of this name carries the old netlist's function."""
        if net in self.faithful_memo:
            return self.faithful_memo[net]
        self.faithful_memo[net] = False
        old_source = self.old.driver.get(net)
        if old_source is None or old_source[0] == "":
            result = self.layout.driver.get(net) == old_source
        elif is_boundary(old_source[0]):
            result = self.layout_net(*old_source) == net
        else:
            cell, pin = old_source
            result = (self.layout.driver.get(net) == old_source and
                      function(self.layout.master(cell)) == function(self.old.master(cell)))
            if result:
                for input_pin in self.old.input_pins[cell]:
                    old_in = self.walk(self.old, self.old.net(cell, input_pin))
                    layout_in = self.layout.net(cell, input_pin)
                    if layout_in is None or self.walk(self.layout, layout_in) != old_in:
                        result = False
                    elif not self.faithful(old_in):
                        result = False
                    if not result:
                        break
        self.faithful_memo[net] = result
        return result

    def old_by_signature(self):
        table = {}
        for net in sorted(self.old.driver):
            source = self.old.driver[net]
            if source[0] and not is_boundary(source[0]):
                table.setdefault(self.old_sig(net), []).append(net)
        return table

    def port_net(self, port):
        """A port's net inside its port buffer, where it has one."""
        loads = self.layout.loads.get(port, [])
        if len(loads) == 1 and loads[0][0]:
            cell = loads[0][0]
            if function(self.layout.master(cell)) in BUFFERS:
                for pin, direction in self.layout_directions[self.layout.master(cell)].items():
                    if direction == "output":
                        return self.layout.net(cell, pin)
        return port

    # ------------------------------------------------ Nets of the layout ---
    def cone_nets(self):
        """Nets of the new netlist that copies may need."""
        stack = [self.new.net(self.new_names[cell], pin) for cell, pin in self.changed]
        for cell in self.new_cells:
            name = self.new_names[cell]
            stack += [self.new.net(name, pin) for pin in self.new.input_pins[name]
                      if pin not in CLOCK_PINS]
        seen = set()
        while stack:
            net = stack.pop()
            source = self.new.driver.get(net)
            if net in seen or not source or not source[0] or is_boundary(source[0]):
                continue
            seen.add(net)
            stack += [self.new.net(source[0], pin) for pin in self.new.input_pins[source[0]]]
        return sorted(seen)

    def repeats(self, net):
        source = self.layout.driver[net]
        return function(self.layout.master(source[0])) in BUFFERS | {"INV"}

    def match_layout(self):
        """New nets whose function, or its complement, a layout net carries.

        Candidates share their simulated words, with the polarity set by the
        first bit, and ABC proves them. Logic of the layout, repaired for
        timing, then serves the copies in place of slower new gates.
        """
        cone = self.cone_nets()
        layout_nets = sorted(net for net, source in self.layout.driver.items()
                             if source[0] and not self.layout.boundary(source[0]))
        mask = (1 << self.width) - 1
        words = {}
        for draw in range(self.draws):
            for netlist, nets in ((self.new, cone), (self.layout, layout_nets)):
                run = Simulator(netlist, self.functions, self.width, draw)
                for net in nets:
                    value = run.value(net)
                    key = (id(netlist), net)
                    if draw == 0:
                        words[key] = [hashlib.blake2b(digest_size=16), value & 1, True]
                    entry = words[key]
                    if entry[1]:
                        value ^= mask
                    entry[0].update(value.to_bytes(self.width // 8, "little"))
                    entry[2] = entry[2] and value == 0
        table = {}
        for net in layout_nets:
            digest, polarity, constant = words[(id(self.layout), net)]
            if not constant:
                table.setdefault(digest.digest(), []).append((net, polarity))

        prover = Prover(self.functions)
        pairs = []
        for net in cone:
            digest, polarity, constant = words[(id(self.new), net)]
            if constant:
                continue
            candidates = sorted(table.get(digest.digest(), []),
                                key=lambda candidate: (self.repeats(candidate[0]), candidate[0]))
            for layout_net, layout_polarity in candidates[:3]:
                prover.add(self.new, net, self.layout, layout_net, polarity != layout_polarity)
                pairs.append((net, layout_net, polarity != layout_polarity))
        self.matches = {}
        proved = prover.run(self.work, self.abc, self.conflicts, "nets")
        for (net, layout_net, invert), ok in zip(pairs, proved):
            if ok and net not in self.matches:
                self.matches[net] = (layout_net, invert)
        self.match_tries = len(pairs)

    # ----------------------------------------------------------- Copies ---
    def new_net(self, net):
        name = PREFIX + net
        if net not in self.created_nets:
            self.created_nets[net] = name
            self.lines.append(("net", name))
        return name

    def resolve(self, net):
        """The layout net that carries the new netlist's net."""
        source = self.new.driver.get(net)
        if source is None:
            raise EcoError(f"net {net} of the new netlist has no driver")
        cell, pin = source
        if cell == "":
            return self.port_net(pin)
        if is_boundary(cell):
            if base(cell) in self.new_cells:
                return self.new_net(net)
            found = self.layout_net(cell, pin)
            if found is None:
                found = self.new_net(net)
                self.lines.append(("pin", escaped(self.layout_names[base(cell)]), pin, found))
            return found
        if net in self.created_nets:
            return self.created_nets[net]
        for candidate in self.by_signature.get(self.new_sig(net), []):
            if self.faithful(candidate):
                self.reused.add(candidate)
                return candidate
        if net in self.matches:
            layout_net, invert = self.matches[net]
            self.reused.add(layout_net)
            if not invert:
                return layout_net
            name = PREFIX + "inverter" + net
            self.inverters.add(name)
            self.lines.append(("cell", name, INVERTER))
            self.lines.append(("pin", name, "A", layout_net))
            self.lines.append(("pin", name, "Y", self.new_net(net)))
            return self.created_nets[net]
        return self.copy(cell, net)

    def copy(self, cell, net):
        name = PREFIX + cell
        if cell not in self.copied:
            master = self.new.master(cell)
            self.copied[cell] = master
            self.lines.append(("cell", name, master))
            for pin in self.new.input_pins[cell]:
                self.lines.append(("pin", name, pin, self.resolve(self.new.net(cell, pin))))
        source_pin = self.new.driver[net][1]
        if net not in self.created_nets:
            self.lines.append(("pin", name, source_pin, self.new_net(net)))
        return self.created_nets[net]

    def build(self, directions):
        self.layout_directions = directions
        self.by_signature = self.old_by_signature()
        self.inverters = set()
        self.match_layout()

        # New flops first, so that cones may end on them
        clock_groups = {}
        for cell in self.new_cells:
            name = self.new_names[cell]
            master, pins = self.new.cells[name]
            self.lines.append(("flop", escaped(name), master))
            for pin, net in sorted(pins.items()):
                if directions[master].get(pin) == "output":
                    self.lines.append(("pin", escaped(name), pin, self.new_net(net)))
            clock_groups.setdefault(pins["CLK"], []).append(name)

        for cell in self.new_cells:
            name = self.new_names[cell]
            for pin in self.new.input_pins[name]:
                if pin not in CLOCK_PINS:
                    net = self.resolve(self.new.net(name, pin))
                    self.lines.append(("pin", escaped(name), pin, net))

        for cell, pin in self.changed:
            net = self.new.net(self.new_names[cell], pin)
            self.lines.append(("pin", escaped(self.layout_names[cell]), pin, self.resolve(net)))

        # Each new flop joins the leaf clock of a flop of 1.0 on its clock net
        self.clock_groups = []
        for index, (net, flops) in enumerate(sorted(clock_groups.items())):
            siblings = sorted(self.layout_names[base(cell)] for cell, pin in self.new.loads[net]
                              if pin == "CLK" and base(cell) in self.old_names and
                              self.new.master(cell).startswith(self.new.master(flops[0])[:6]))
            if not siblings:
                raise EcoError(f"no flop of 1.0 shares clock net {net} with {flops[0]}")
            group = f"clock{index}"
            self.clock_groups.append((group, net, flops, siblings))
            for flop in flops:
                self.lines.append(("clock", escaped(flop), group))
            self.lines.append(("siblings", group, *(escaped(name) for name in siblings)))

    # --------------------------------------------------------- Estimate ---
    def dead_gates(self):
        """Generated gates of the old netlist that nothing reads after the ECO."""
        changed = set(self.changed)
        live = set()
        stack = []
        for end, net in endpoints(self.old).items():
            if end not in changed:
                stack.append(net)
        stack += sorted(net for net in self.reused if net in self.old.driver)
        while stack:
            net = stack.pop()
            source = self.old.driver.get(net)
            if not source or not source[0] or is_boundary(source[0]) or source[0] in live:
                continue
            live.add(source[0])
            stack += [self.old.net(source[0], pin) for pin in self.old.input_pins[source[0]]]
        return sorted(name for name in self.old.cells if not is_boundary(name) and name not in live)


# ============================================================================
# Output
# ============================================================================

def write_patch(eco, path):
    with open(path, "w") as handle:
        handle.write("# ECO patch: kind and names, one record a line\n")
        for record in eco.lines:
            handle.write(" ".join(record) + "\n")


def write_report(eco, dead, path):
    flops = [eco.new_names[cell] for cell in eco.new_cells]
    changed_cells = sorted({eco.layout_names[cell] for cell, pin in eco.changed})
    masters = collections.Counter(eco.copied.values())
    lines = [
        "ECO cones",
        "",
        f"new flops                {len(flops)}",
        f"cells with changed cones {len(changed_cells)}",
        f"restructured input pins  {len(eco.restructured)}",
        f"differ in simulation     {eco.simulated}",
        f"not proved equal         {len(eco.unproved)}",
        f"changed input pins       {len(eco.changed)}",
        f"random words compared    {eco.draws} x {eco.width} bits",
        f"gates copied             {len(eco.copied)}",
        f"nets of 1.0 reused       {len(eco.reused)}",
        f"  proved by function     {len(eco.matches)} of {eco.match_tries} tried",
        f"  through new inverters  {len(eco.inverters)}",
        f"gates of 1.0 left dead   {len(dead)}",
        f"estimate, cells added    {len(flops) + len(eco.copied) + len(eco.inverters)}",
        f"estimate, cells removed  {len(dead)}",
        "",
        "New flops",
    ]
    lines += [f"  {name}" for name in flops]
    lines += ["", "Input pins whose function changes"]
    lines += [f"  {eco.layout_names[cell]}/{pin}" for cell, pin in eco.changed]
    lines += ["", "Input pins not proved equal, and copied"]
    lines += [f"  {eco.layout_names[cell]}/{pin}" for cell, pin in eco.unproved]
    lines += ["", "Gates copied by master"]
    lines += [f"  {master:28s} {count}" for master, count in sorted(masters.items())]
    lines += ["", "Clock groups of new flops"]
    for group, net, group_flops, siblings in eco.clock_groups:
        lines.append(f"  {group}: net {net}, {len(group_flops)} new, {len(siblings)} flops of 1.0")
    lines += ["", "Gates of 1.0 left dead (synthesis names)"]
    lines += [f"  {name}" for name in dead]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    global PREFIX
    parser = argparse.ArgumentParser(description="Cones of new and changed registers")
    parser.add_argument("--old", required=True, help="synthesized netlist of the start layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the start layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--draws", type=int, default=8, help="rounds of random words")
    parser.add_argument("--width", type=int, default=8192, help="bits of each random word")
    parser.add_argument("--work", required=True, help="folder for the proof's files")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--conflicts", type=int, default=10000, help="SAT conflicts at a node")
    parser.add_argument("--top", default="alkalurops_cal")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default=PREFIX, help="start of the names of new cells and nets")
    args = parser.parse_args()
    PREFIX = args.prefix

    directions = read_pin_directions(args.lef)
    old = Netlist(args.old, args.top, directions)
    new = Netlist(args.new, args.top, directions)
    kept = {base(name) for name in old.cells if is_boundary(name)}
    layout = Netlist(args.layout, args.top, directions, boundary=lambda name: base(name) in kept)
    functions = read_functions(args.liberty)
    os.makedirs(args.work, exist_ok=True)
    eco = Eco(old, new, layout, functions, args.draws, args.width,
              args.work, args.abc, args.conflicts)
    eco.compare()
    eco.build(directions)
    dead = eco.dead_gates()
    write_patch(eco, args.patch)
    write_report(eco, dead, args.report)
    print(f"eco_cones: {len(eco.new_cells)} new flops, {len(eco.restructured)} restructured pins, "
          f"{len(eco.changed)} changed pins, "
          f"{len(eco.copied)} gates copied, {len(eco.reused)} nets reused, {len(dead)} gates dead")


def run():
    # Cones of wide adders are deep, so the walks get a large stack
    sys.setrecursionlimit(1000000)
    threading.stack_size(1 << 29)
    outcome = []

    def target():
        try:
            main()
            outcome.append(0)
        except EcoError as error:
            print(f"eco_cones: {error}", file=sys.stderr)
            outcome.append(1)

    thread = threading.Thread(target=target)
    thread.start()
    thread.join()
    return outcome[0] if outcome else 1


if __name__ == "__main__":
    sys.exit(run())
