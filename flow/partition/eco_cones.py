#!/usr/bin/env python3
"""Functional ECO patch between two synthesized netlists of one level.

Compares the fan-in cone of every register, clock gate, macro input and
output port of the base and the patched netlist, and writes the cones of the
changed ones, copied from the patched netlist, as Tcl data for
flow/partition/eco_function.tcl.
"""
import argparse
import gzip
import hashlib
import random
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|\S")
ATTRIBUTE = re.compile(r"\(\*.*?\*\)", re.S)
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)
STDCELL = re.compile(r"^([A-Z0-9]+?)x(p?\d+\w*)_ASAP7_75t_[A-Z]+$")
SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC")
BUFFERS = ("BUF", "HB")


def read_lef(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


# output functions of the library's cells as Python expressions over ints
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as library:
            for line in library:
                match = re.match(r"\s*cell\s*\(\s*\"?([^)\"]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^)\"]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[(cell, pin)] = python_expression(match.group(1))
    return functions


def python_expression(function):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()01]", function)
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return f"(mask ^ {primary()})"
        if token == "(":
            inner = alternative()
            position += 1
            return f"({inner})"
        if token in ("0", "1"):
            return "0" if token == "0" else "mask"
        return f"v[{token!r}]"

    def product():
        nonlocal position
        terms = [primary()]
        while position < len(tokens) and tokens[position] in ("*", "^"):
            operator = " & " if tokens[position] == "*" else " ^ "
            position += 1
            terms.append(operator + primary())
        return "(" + "".join(terms) + ")"

    def alternative():
        nonlocal position
        terms = [product()]
        while position < len(tokens) and tokens[position] == "+":
            position += 1
            terms.append(product())
        return "(" + " | ".join(terms) + ")"

    return eval("lambda v, mask: " + alternative())


class Netlist:
    def __init__(self, path, directions):
        self.directions = directions
        self.widths = {}
        self.inputs = set()
        self.outputs = []
        self.cells = {}
        self.alias = {}
        with open(path) as source:
            text = COMMENT.sub(" ", ATTRIBUTE.sub(" ", source.read()))
        self.tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]
        self.position = 0
        self.parse()
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if self.direction(master, pin) == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def expect(self, token):
        found = self.next()
        if found != token:
            raise SyntaxError(f"expected {token}, found {found} at token {self.position}")

    def parse(self):
        while self.next() != "module":
            pass
        while self.next() != ";":
            pass
        while True:
            keyword = self.next()
            if keyword == "endmodule":
                return
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(keyword)
            elif keyword == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                for target, value in zip(left, right):
                    self.alias[target] = value
            else:
                self.instance(keyword)

    def declaration(self, keyword):
        width = None
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            self.expect(":")
            low = int(self.next())
            self.expect("]")
            width = (high, low)
        names = [self.next()]
        while self.peek() == ",":
            self.next()
            names.append(self.next())
        self.expect(";")
        for name in names:
            self.widths[name] = width
            bits = self.bits(name)
            if keyword == "input":
                self.inputs.update(bits)
            elif keyword == "output":
                self.outputs.extend(bits)

    def bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def term(self):
        token = self.next()
        if "'" in token:
            size, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0]]
            digits = value[1:].replace("_", "")
            number = int(digits, base) if not re.search("[xXzZ]", digits) else 0
            return [f"const:{(number >> bit) & 1}" for bit in reversed(range(int(size)))]
        if self.peek() == "[" and token in self.widths:
            self.next()
            high = int(self.next())
            low = high
            if self.peek() == ":":
                self.next()
                low = int(self.next())
            self.expect("]")
            step = -1 if high >= low else 1
            return [f"{token}[{index}]" for index in range(high, low + step, step)]
        if token in self.widths:
            return self.bits(token)
        return [token]

    def expression(self):
        if self.peek() != "{":
            return self.term()
        self.next()
        bits = []
        while True:
            bits.extend(self.expression())
            token = self.next()
            if token == "}":
                return bits
            if token != ",":
                raise SyntaxError(f"unexpected {token} in concatenation")

    def instance(self, master):
        name = self.next()
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.next()
            self.expect("(")
            bits = [] if self.peek() == ")" else self.expression()
            self.expect(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            if self.peek() == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        self.cells[name] = (master, pins)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def direction(self, master, pin):
        pins = self.directions.get(master, {})
        if pin in pins:
            return pins[pin]
        return pins.get(re.sub(r"\[\d+\]$", "", pin), "INPUT")

    def kind(self, name):
        master = self.cells[name][0]
        match = STDCELL.match(master)
        if not match:
            return "macro"
        if master.startswith(SEQUENTIAL):
            return "state"
        if master.startswith(BUFFERS):
            return "buffer"
        return "gate"


# bit-parallel random simulation of every net, leaves shared by name
class Simulation:
    def __init__(self, netlist, cones, functions, width, seed):
        self.netlist = netlist
        self.cones = cones
        self.functions = functions
        self.mask = (1 << width) - 1
        self.width = width
        self.seed = seed
        self.values = {}

    def leaf_value(self, leaf):
        if leaf[0] == "const":
            return self.mask if leaf[1] == "1" else 0
        generator = random.Random(f"{self.seed}:" + "/".join(leaf))
        return generator.getrandbits(self.width)

    def value(self, net):
        net = self.netlist.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.cones.leaf(current)
            if leaf is not None:
                self.values[current] = self.leaf_value(leaf)
                stack.pop()
                continue
            name, out_pin = self.netlist.drivers[current]
            master, pins = self.netlist.cells[name]
            inputs = {pin: self.netlist.resolve(value) for pin, value in pins.items()
                      if value is not None and pin != out_pin and self.netlist.direction(master, pin) != "OUTPUT"}
            missing = [value for value in inputs.values() if value not in self.values]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            function = self.functions.get((master, out_pin))
            if function is None:
                self.values[current] = None
                continue
            known = {pin: self.values[value] for pin, value in inputs.items()}
            if None in known.values():
                self.values[current] = None
                continue
            self.values[current] = function(known, self.mask)
        return self.values[net]


def stem(name):
    return name.split("$")[0]


class Cones:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    # leaf of a net, or None when a gate drives it
    def leaf(self, net):
        netlist = self.netlist
        if net.startswith("const:"):
            return ("const", net[6:])
        if net in netlist.inputs:
            return ("port", net)
        driver = netlist.drivers.get(net)
        if driver is None:
            return ("undriven", net)
        name, pin = driver
        kind = netlist.kind(name)
        master = netlist.cells[name][0]
        if master.startswith(("TIELO", "TIEHI")):
            return ("const", "1" if master.startswith("TIEHI") else "0")
        if kind == "state":
            return ("reg", stem(name), pin)
        if kind == "macro":
            return ("macro", name, pin)
        return None

    def signature(self, net):
        net = self.netlist.resolve(net)
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = "/".join(leaf)
                stack.pop()
                continue
            name, out_pin = self.netlist.drivers[current]
            master, pins = self.netlist.cells[name]
            inputs = sorted((pin, self.netlist.resolve(value)) for pin, value in pins.items()
                            if value is not None and pin != out_pin and
                            self.netlist.direction(master, pin) != "OUTPUT")
            missing = [value for _, value in inputs if value not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            if self.netlist.kind(name) == "buffer":
                self.memo[current] = self.memo[inputs[0][1]]
                continue
            function = STDCELL.match(master).group(1)
            text = function + ":" + out_pin + "(" + ",".join(f"{pin}={self.memo[value]}" for pin, value in inputs) + ")"
            self.memo[current] = hashlib.sha1(text.encode()).hexdigest()
        return self.memo[net]


# every compared point: (kind, instance stem or port, pin) -> net
def endpoints(netlist):
    points = {}
    for name, (master, pins) in netlist.cells.items():
        kind = netlist.kind(name)
        if kind not in ("state", "macro"):
            continue
        for pin, net in pins.items():
            if net is not None and netlist.direction(master, pin) != "OUTPUT":
                points[("cell", stem(name) if kind == "state" else name, pin)] = net
    for port in netlist.outputs:
        points[("port", port, "")] = port
    return points


def identifier(word):
    return "\\" + word + " "


# the points' cones as module body lines, leaves named alike in both netlists
def cone_lines(netlist, cones, points, prefix, leaves):
    gates = {}
    stack = [netlist.resolve(net) for net in points]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        leaf = cones.leaf(net)
        if leaf is not None:
            if leaf[0] != "const":
                leaves.add("leaf:" + "/".join(leaf))
            continue
        name = netlist.drivers[net][0]
        gates[name] = netlist.cells[name]
        master, pins = gates[name]
        for pin, value in pins.items():
            if value is not None and netlist.direction(master, pin) != "OUTPUT":
                stack.append(netlist.resolve(value))

    def reference(net):
        net = netlist.resolve(net)
        leaf = cones.leaf(net)
        if leaf is None:
            return identifier(f"{prefix}:{net}")
        if leaf[0] == "const":
            return "1'b" + leaf[1]
        return identifier("leaf:" + "/".join(leaf))

    lines = [f"  wire {identifier(prefix + ':' + net)};" for net in sorted(seen) if cones.leaf(net) is None]
    for name, (master, pins) in sorted(gates.items()):
        connections = ", ".join(f".{pin}({reference(value)})" for pin, value in sorted(pins.items())
                                if value is not None)
        lines.append(f"  {master} {identifier(prefix + ':' + name)} ({connections});")
    return lines, [reference(net) for net in points]


# Points whose cones differ in function: a miter of the two cones, one
# output a point, swept by ABC. An output it cannot prove constant counts
# as changed.
def prove(base, base_cones, base_nets, patched, patched_cones, patched_nets, libraries):
    leaves = set()
    base_lines, base_roots = cone_lines(base, base_cones, base_nets, "base", leaves)
    patched_lines, patched_roots = cone_lines(patched, patched_cones, patched_nets, "patched", leaves)
    with tempfile.TemporaryDirectory() as folder:
        with open(os.path.join(folder, "miter.v"), "w") as out:
            ports = [identifier(leaf) for leaf in sorted(leaves)] + [f"diff_{index}" for index in range(len(base_nets))]
            out.write("module miter(" + ", ".join(ports) + ");\n")
            out.writelines(f"  input {identifier(leaf)};\n" for leaf in sorted(leaves))
            out.writelines(f"  output diff_{index};\n" for index in range(len(base_nets)))
            out.writelines(line + "\n" for line in base_lines + patched_lines)
            for index, (left, right) in enumerate(zip(base_roots, patched_roots)):
                out.write(f"  assign diff_{index} = {left} ^ {right};\n")
            out.write("endmodule\n")
        script = " ".join(f"read_liberty -overwrite {library};" for library in libraries)
        script += (f" read_verilog {folder}/miter.v; hierarchy -top miter; flatten; techmap; opt_clean;"
                   f" write_blif {folder}/miter.blif")
        subprocess.run(["yosys", "-q", "-p", script], check=True, capture_output=True)
        subprocess.run(["yosys-abc", "-c", f"read_blif {folder}/miter.blif; strash; fraig -C 100000;"
                        f" write_blif {folder}/swept.blif"], check=True, capture_output=True)
        with open(os.path.join(folder, "swept.blif")) as swept:
            text = swept.read()
    constant = set(int(index) for index in re.findall(r"^\.names diff_(\d+)\n(?: 0\n|(?=\.))", text, re.M))
    return set(range(len(base_nets))) - constant


def tcl(word):
    word = str(word)
    if re.fullmatch(r"[A-Za-z0-9_.:/\-]+", word):
        return word
    return "{" + word + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("patched")
    parser.add_argument("output")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--liberty", nargs="+", required=True, help="libraries with the cells' functions")
    parser.add_argument("--nets", help="net names of the routed database, one a line")
    arguments = parser.parse_args()

    directions = read_lef(arguments.lef)
    base = Netlist(arguments.base, directions)
    patched = Netlist(arguments.patched, directions)
    base_cones = Cones(base)
    patched_cones = Cones(patched)
    base_points = endpoints(base)
    patched_points = endpoints(patched)

    base_state = {stem(name): name for name in base.cells if base.kind(name) == "state"}
    patched_state = {stem(name): name for name in patched.cells if patched.kind(name) == "state"}
    new_state = sorted(set(patched_state) - set(base_state))
    removed_state = sorted(set(base_state) - set(patched_state))
    new_ports = sorted((patched.inputs | set(patched.outputs)) - (base.inputs | set(base.outputs)))

    # Inside a cone, a net whose structure the base netlist also has, and
    # which the routed database still holds by its base name, is taken as it
    # is. Synthesis restructures well beyond the change, so the cones would
    # otherwise be copied down to their registers.
    reused = {}
    database_nets = set()
    if arguments.nets:
        with open(arguments.nets) as listing:
            database_nets = set(line.strip() for line in listing)
        for net in list(base.drivers):
            if base_cones.leaf(net) is None and net in database_nets:
                reused.setdefault(base_cones.signature(net), net)

    changed = []
    unsupported = []
    for point, net in sorted(patched_points.items()):
        kind, name, pin = point
        if kind == "cell" and name in new_state:
            continue
        if point in base_points and base_cones.signature(base_points[point]) == patched_cones.signature(net):
            continue
        if kind == "cell" and patched.kind(patched_state.get(name, name)) == "state" and pin in ("CLK", "SE"):
            unsupported.append(point)
            continue
        changed.append((point, net))

    for point in unsupported:
        print(f"eco_cones: clock or scan enable changed at {' '.join(point)}, which the routed level cannot take",
              file=sys.stderr)
    if new_ports:
        print(f"eco_cones: new ports {' '.join(new_ports)}, which the routed level cannot take", file=sys.stderr)
    if unsupported or new_ports:
        return 1

    # Synthesis restructures far beyond the change, so a cone that differs
    # in structure alone stays as it is.
    common = [(point, net) for point, net in changed if point in base_points]
    if common:
        differ = prove(base, base_cones, [base_points[point] for point, _ in common],
                       patched, patched_cones, [net for _, net in common], arguments.liberty)
        kept = set(point for index, (point, _) in enumerate(common) if index not in differ)
        print(f"eco_cones: {len(common)} points differ in structure, {len(differ)} in function")
        changed = [(point, net) for point, net in changed if point not in kept]

    roots = [net for _, net in changed]
    for name in new_state:
        master, pins = patched.cells[patched_state[name]]
        roots += [value for pin, value in pins.items()
                  if value is not None and patched.direction(master, pin) != "OUTPUT"]

    matched = {}

    def reuse(net):
        if net in matched:
            return matched[net]
        return reused.get(patched_cones.signature(net))

    def through_buffers(net):
        net = patched.resolve(net)
        while patched_cones.leaf(net) is None and reuse(net) is None:
            name, out_pin = patched.drivers[net]
            if patched.kind(name) != "buffer":
                break
            net = patched.resolve([value for pin, value in patched.cells[name][1].items() if pin != out_pin][0])
        return net

    # gates of the cones, down to leaves and to nets the database holds
    def cone_gates():
        gates = []
        seen = set()
        stack = [through_buffers(net) for net in roots]
        while stack:
            net = stack.pop()
            if net in seen or patched_cones.leaf(net) is not None or reuse(net) is not None:
                continue
            seen.add(net)
            name, out_pin = patched.drivers[net]
            gates.append(name)
            master, pins = patched.cells[name]
            for pin, value in pins.items():
                if value is not None and pin != out_pin and patched.direction(master, pin) != "OUTPUT":
                    stack.append(through_buffers(value))
        return gates, seen

    # Nets of the cones that equal a held base net in function, found by
    # random simulation and proved by ABC, are taken too. Nets of nearly
    # constant function (wide compares) are left out, because simulation
    # cannot tell them apart.
    if reused and arguments.liberty:
        functions = read_functions(arguments.liberty)
        base_simulation = Simulation(base, base_cones, functions, 256, 1)
        patched_simulation = Simulation(patched, patched_cones, functions, 256, 1)
        by_value = {}
        for net in base.drivers:
            if base_cones.leaf(net) is None and net in database_nets:
                value = base_simulation.value(net)
                if value not in (None, 0, base_simulation.mask):
                    by_value.setdefault(value, net)
        _, cone_nets = cone_gates()
        candidates = []
        for net in sorted(cone_nets):
            value = patched_simulation.value(net)
            if value in by_value:
                candidates.append((net, by_value[value]))
        if candidates:
            differ = prove(base, base_cones, [base_net for _, base_net in candidates],
                           patched, patched_cones, [net for net, _ in candidates], arguments.liberty)
            for index, (net, base_net) in enumerate(candidates):
                if index not in differ:
                    matched[net] = base_net
        print(f"eco_cones: {len(candidates)} cone nets match a base net in simulation, {len(matched)} proved")

    gates, _ = cone_gates()
    copied = {name: f"{arguments.prefix}_cell_{index}" for index, name in enumerate(gates)}
    order = gates
    nets = {}

    def final(net):
        net = through_buffers(net)
        leaf = patched_cones.leaf(net)
        if leaf is not None:
            if leaf[0] == "reg" and leaf[1] in new_state:
                return ("new", leaf[1], leaf[2])
            return leaf
        if reuse(net) is not None:
            return ("base", reuse(net))
        if net not in nets:
            nets[net] = ("net", f"{arguments.prefix}_net_{len(nets)}")
        return nets[net]

    with open(arguments.output, "w") as out:
        out.write("set eco_cells {\n")
        for name in order:
            master, pins = patched.cells[name]
            connections = " ".join(f"{tcl(pin)} {{{' '.join(tcl(part) for part in final(value))}}}"
                                   for pin, value in sorted(pins.items()) if value is not None)
            out.write(f"    {{{copied[name]} {master} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set eco_flops {\n")
        for name in new_state:
            master, pins = patched.cells[patched_state[name]]
            connections = " ".join(f"{tcl(pin)} {{{' '.join(tcl(part) for part in final(value))}}}"
                                   for pin, value in sorted(pins.items())
                                   if value is not None and patched.direction(master, pin) != "OUTPUT")
            out.write(f"    {{{tcl(patched_state[name])} {master} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set eco_points {\n")
        for (kind, name, pin), net in changed:
            out.write(f"    {{{kind} {tcl(name)} {tcl(pin) if pin else '{}'} {{{' '.join(tcl(part) for part in final(net))}}}}}\n")
        out.write("}\n")
        out.write(f"set eco_removed_flops {{{' '.join(tcl(base_state[name]) for name in removed_state)}}}\n")

    print(f"eco_cones: {len(base_points)} base points, {len(patched_points)} patched points")
    print(f"eco_cones: {len(changed)} changed points, {len(new_state)} new registers, "
          f"{len(removed_state)} removed registers, {len(new_ports)} new ports")
    print(f"eco_cones: {len(order)} gates copied")
    for (kind, name, pin), _ in changed:
        print(f"eco_cones: changed {kind} {name} {pin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
