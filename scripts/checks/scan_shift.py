#!/usr/bin/env python3
import argparse
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
WORK = ROOT / "build" / "checks" / "scan_shift"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
RULES = Path(__file__).resolve().with_name("floorplan_rules.toml")
STAGES = ["6_final", "5_route", "4_cts", "3_place"]
REPEATER = re.compile(r"^(BUF|INV|HB)\w*_ASAP7")
PERIOD_NS = 10
MARGIN = 40

EXPORT = """
read_db $::env(SCAN_ODB)
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {!$signals} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(SCAN_NETLIST)
"""


class CannotRun(Exception):
    pass


def shown(path):
    path = Path(path).resolve()
    for base, name in ((ROOT / "build").resolve(), "build"), (ROOT, "."):
        if path.is_relative_to(base):
            return str(Path(name) / path.relative_to(base))
    return str(path)


def plain(name):
    """An instance or net name as the netlist and the database both spell it."""
    return name.replace("\\", "")


# Liberty functions

def tokens_of(text):
    found = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!*+^&|()']|\S", text)
    for token in found:
        if not re.fullmatch(r"[A-Za-z_][\w\[\]]*|[01]|[!*+^&|()']", token):
            raise CannotRun(f"the Liberty function {text!r} has the unknown symbol {token!r}")
    return found


class Function:
    """A Liberty boolean function, parsed once, written as Verilog or evaluated."""

    def __init__(self, text):
        self.text = text
        self.tokens = tokens_of(text)
        self.at = 0
        self.tree = self.either()
        if self.at != len(self.tokens):
            raise CannotRun(f"cannot read the Liberty function {text!r}")

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def take(self):
        self.at += 1
        return self.tokens[self.at - 1]

    def either(self):
        node = self.exclusive()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.exclusive())
        return node

    def exclusive(self):
        node = self.both()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.both())
        return node

    def both(self):
        node = self.unary()
        while self.peek() in ("*", "&") or (self.peek() not in (None, ")", "+", "|", "^", "'")):
            if self.peek() in ("*", "&"):
                self.take()
            node = ("and", node, self.unary())
        return node

    def unary(self):
        if self.peek() == "!":
            self.take()
            node = ("not", self.unary())
        elif self.peek() == "(":
            self.take()
            node = self.either()
            if self.take() != ")":
                raise CannotRun(f"unbalanced Liberty function {self.text!r}")
        else:
            token = self.take()
            if token is None:
                raise CannotRun(f"cannot read the Liberty function {self.text!r}")
            node = ("value", token)
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def verilog(self, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "value":
            return "1'b" + node[1] if node[1] in "01" else node[1]
        if kind == "not":
            return f"~{self.verilog(node[1])}"
        symbol = {"and": "&", "or": "|", "xor": "^"}[kind]
        return f"({self.verilog(node[1])} {symbol} {self.verilog(node[2])})"

    def value(self, inputs, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "value":
            return int(node[1]) if node[1] in "01" else inputs[node[1]]
        if kind == "not":
            return 1 - self.value(inputs, node[1])
        left, right = self.value(inputs, node[1]), self.value(inputs, node[2])
        return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def group_text(text, start):
    """The body of the group whose opening brace is at start."""
    depth = 0
    for at in range(start, len(text)):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:at]
    raise CannotRun("a Liberty group is not closed")


def top_groups(body, kind):
    """(arguments, body) of each group of this kind directly inside body."""
    found = []
    depth = 0
    at = 0
    pattern = re.compile(rf"\b{kind}\s*\(([^)]*)\)\s*\{{")
    while at < len(body):
        if body[at] == "{":
            depth += 1
        elif body[at] == "}":
            depth -= 1
        elif depth == 0 and body.startswith(kind, at):
            match = pattern.match(body, at)
            if match and (at == 0 or not (body[at - 1].isalnum() or body[at - 1] == "_")):
                inner = group_text(body, match.end() - 1)
                found.append((match.group(1), inner))
                at = match.end() + len(inner) + 1
                continue
        at += 1
    return found


def attribute(body, name):
    match = re.search(rf"(?<![\w]){name}\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


class Cell:
    def __init__(self, name, body):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.state = None
        self.gate = attribute(body, "clock_gating_integrated_cell")
        self.gate_roles = {}
        for arguments, pin_body in top_groups(body, "pin"):
            pin = arguments.strip().strip('"')
            direction = attribute(pin_body, "direction")
            self.pins[pin] = direction
            function = attribute(pin_body, "function")
            if direction == "output" and function:
                self.functions[pin] = Function(function)
            for role in ("enable", "test", "clock", "out"):
                if attribute(pin_body, f"clock_gate_{role}_pin") == "true":
                    self.gate_roles[role] = pin
        for kind in ("ff", "latch"):
            for arguments, state_body in top_groups(body, kind):
                names = [part.strip().strip('"') for part in arguments.split(",")]
                self.state = (kind, names, state_body)
        if self.state and (attribute(self.state[2], "clear") or attribute(self.state[2], "preset")):
            raise CannotRun(f"{name} has an asynchronous clear or preset, which the models leave out")

    def ports(self):
        return [pin for pin, direction in self.pins.items() if direction in ("input", "output")]

    def scan_inverts(self):
        """Whether SI reaches the output inverted while SE is high."""
        kind, names, body = self.state
        next_state = Function(attribute(body, "next_state"))
        output = next(iter(self.functions.values()))
        seen = []
        for scan in (0, 1):
            inputs = {pin: 0 for pin in self.pins}
            inputs.update(SE=1, SI=scan)
            stored = next_state.value(inputs)
            inputs[names[0]] = stored
            inputs[names[1]] = 1 - stored
            seen.append(output.value(inputs))
        if seen == [0, 1]:
            return False
        if seen == [1, 0]:
            return True
        raise CannotRun(f"{self.name} does not shift its scan input")

    def verilog(self):
        ports = self.ports()
        lines = [f"module {self.name} ({', '.join(ports)});"]
        for pin in ports:
            lines.append(f"    {self.pins[pin]} {pin};")
        if self.gate:
            roles = self.gate_roles
            if self.gate != "latch_posedge_precontrol" or not {"enable", "test", "clock", "out"} <= set(roles):
                raise CannotRun(f"{self.name} is a clock gate of the unknown kind {self.gate}")
            lines += ["    reg open;",
                      f"    always @({roles['clock']} or {roles['enable']} or {roles['test']})",
                      f"        if (!{roles['clock']}) open = {roles['enable']} | {roles['test']};",
                      f"    assign {roles['out']} = {roles['clock']} & open;",
                      "endmodule", ""]
            return "\n".join(lines)
        if self.state:
            kind, names, body = self.state
            lines.append(f"    reg {names[0]};")
            lines.append(f"    wire {names[1]} = ~{names[0]};")
            if kind == "ff":
                clock = Function(attribute(body, "clocked_on"))
                edge = "posedge"
                tree = clock.tree
                if tree[0] == "not":
                    edge, tree = "negedge", tree[1]
                if tree[0] != "value":
                    raise CannotRun(f"{self.name} is clocked on {clock.text!r}")
                lines.append(f"    always @({edge} {tree[1]}) {names[0]} <= "
                             f"{Function(attribute(body, 'next_state')).verilog()};")
            else:
                lines.append(f"    always @* if ({Function(attribute(body, 'enable')).verilog()}) "
                             f"{names[0]} = {Function(attribute(body, 'data_in')).verilog()};")
        for pin, function in self.functions.items():
            lines.append(f"    assign {pin} = {function.verilog()};")
        lines += ["endmodule", ""]
        return "\n".join(lines)


def read_cells(names):
    wanted = set(names)
    cells = {}
    for path in sorted(LIBERTY.glob("asap7sc7p5t_*_SS_*.lib*")):
        if not wanted - set(cells):
            break
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in wanted and name not in cells:
                cells[name] = Cell(name, group_text(text, match.end() - 1))
    missing = wanted - set(cells)
    if missing:
        raise CannotRun(f"no Liberty view in {shown(LIBERTY)} for {', '.join(sorted(missing))}")
    return cells


# netlists

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.aliases = {}

    def root(self, net):
        while net in self.aliases and self.aliases[net] != net:
            net = self.aliases[net]
        return net

    def join(self, left, right):
        left, right = self.root(left), self.root(right)
        if left != right:
            self.aliases[left] = right


def netlist_tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhBDH][0-9a-fA-FxXzZ_]+|\d+|[^\s\w]", text)


def bits(tokens, widths):
    """Bit names, most significant first, of a connection expression."""
    if not tokens:
        return []
    if tokens[0] == "{":
        found, depth, part = [], 0, []
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                found += bits(part, widths)
                part = []
                continue
            depth += token == "{"
            depth -= token == "}"
            part.append(token)
        return found + bits(part, widths)
    if re.fullmatch(r"\d+'[bB][01xXzZ_]+", tokens[0]):
        return [f"1'b{bit}" for bit in tokens[0].split("'")[1][1:].replace("_", "")]
    name = plain(tokens[0][1:] if tokens[0].startswith("\\") else tokens[0])
    rest = tokens[1:]
    if rest[:1] == ["["] and ":" in rest:
        high, low = int(rest[1]), int(rest[3])
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]
    if rest[:1] == ["["]:
        return [f"{name}[{rest[1]}]"]
    if name in widths:
        high, low = widths[name]
        return [f"{name}[{i}]" for i in range(high, low - 1, -1)]
    return [name]


def read_netlist(path):
    tokens = netlist_tokens(path.read_text())
    modules = {}
    at = 0
    module = None
    widths = {}
    while at < len(tokens):
        end = at
        depth = 0
        while end < len(tokens) and not (tokens[end] == ";" and depth == 0):
            depth += tokens[end] in "({"
            depth -= tokens[end] in ")}"
            end += 1
        statement = tokens[at:end]
        at = end + 1
        if not statement:
            continue
        if statement[0] == "endmodule":
            module = None
            statement = statement[1:]
            if not statement:
                continue
        if statement[0] == "module":
            module = Module(plain(statement[1].lstrip("\\")))
            modules[module.name] = module
            widths = {}
            continue
        if module is None:
            raise CannotRun(f"{shown(path)}: a statement outside a module near {' '.join(statement[:6])!r}")
        if statement[0] in ("input", "output", "inout", "wire"):
            span = None
            names = statement[1:]
            if names[:1] == ["["]:
                span = (int(names[1]), int(names[3]))
                names = names[5:]
            for token in names:
                if token == ",":
                    continue
                name = plain(token.lstrip("\\"))
                if span:
                    widths[name] = span
                if statement[0] != "wire":
                    module.ports[name] = (statement[0], span)
            continue
        if statement[0] == "assign":
            equals = statement.index("=")
            left, right = bits(statement[1:equals], widths), bits(statement[equals + 1:], widths)
            if len(left) != len(right):
                raise CannotRun(f"{shown(path)}: an assign of unequal widths in {module.name}")
            for a, b in zip(left, right):
                module.join(a, b)
            continue
        cell, name = statement[0], plain(statement[1].lstrip("\\"))
        if statement[2] != "(":
            raise CannotRun(f"{shown(path)}: cannot read {' '.join(statement[:8])!r}")
        pins = {}
        at_pin = 3
        while at_pin < len(statement) - 1:
            if statement[at_pin] == ".":
                pin = statement[at_pin + 1]
                depth, close = 0, at_pin + 2
                while True:
                    depth += statement[close] == "("
                    depth -= statement[close] == ")"
                    if depth == 0:
                        break
                    close += 1
                pins[pin] = bits(statement[at_pin + 3:close], widths)
                at_pin = close + 1
            else:
                at_pin += 1
        module.instances.append((cell, name, pins))
    return modules


# chains

class Chains:
    """Follows each scan chain through a netlist, into partitions where they pass through."""

    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.loads = {}

    def loads_of(self, module):
        if module.name not in self.loads:
            table = {}
            for cell, name, pins in module.instances:
                for pin, nets in pins.items():
                    if cell in self.cells:
                        if self.cells[cell].pins.get(pin) != "input":
                            continue
                    elif cell in self.modules:
                        if self.modules[cell].ports.get(pin, ("",))[0] != "input":
                            continue
                    else:
                        continue
                    width = len(nets)
                    for index, net in enumerate(nets):
                        bit = pin if width == 1 and self.port_width(cell, pin) == 1 else f"{pin}[{width - 1 - index}]"
                        table.setdefault(module.root(net), []).append((cell, name, bit, pins))
            self.loads[module.name] = table
        return self.loads[module.name]

    def port_width(self, cell, pin):
        if cell in self.modules:
            span = self.modules[cell].ports.get(pin, (None, None))[1]
            return 1 if span is None else abs(span[0] - span[1]) + 1
        return 1

    def output_net(self, module, pins, pin):
        return module.root(pins[pin][0])

    def next_stops(self, module, net, inverted=False, seen=None):
        seen = set() if seen is None else seen
        net = module.root(net)
        if net in seen:
            return []
        seen.add(net)
        stops = []
        for cell, name, pin, pins in self.loads_of(module).get(net, []):
            if cell in self.modules:
                # Only scan_in pins lead into a partition. The top's reset stages reach other partition inputs.
                if pin.startswith("scan_in"):
                    stops.append(("block", cell, name, pin, pins, inverted))
            elif pin == "SI" and cell.startswith("SDF"):
                stops.append(("flop", cell, name, pin, pins, inverted))
            elif REPEATER.match(cell):
                output = next(p for p, d in self.cells[cell].pins.items() if d == "output")
                stops += self.next_stops(module, pins[output][0], inverted ^ cell.startswith("INV"), seen)
        for port, (direction, span) in module.ports.items():
            if direction != "output":
                continue
            names = [port] if span is None else [f"{port}[{i}]" for i in range(min(span), max(span) + 1)]
            for bit in names:
                if module.root(bit) == net:
                    stops.append(("port", None, bit, None, None, inverted))
        return stops

    def follow(self, module, k):
        """(flops, inversions) from scan_in[k] to scan_out[k] of a module."""
        start = f"scan_in[{k}]" if ("scan_in" in module.ports and module.ports["scan_in"][1]) else "scan_in"
        net = start
        flops, inverted = [], False
        while True:
            stops = self.next_stops(module, net)
            inner = [stop for stop in stops if stop[0] in ("flop", "block")]
            ends = [stop for stop in stops if stop[0] == "port" and stop[2].startswith("scan_out")]
            if len(inner) > 1:
                raise CannotRun(f"{module.name} chain {k} forks after {len(flops)} flip-flops")
            if not inner:
                wanted = f"scan_out[{k}]" if module.ports.get("scan_out", (0, None))[1] else "scan_out"
                if [stop[2] for stop in ends] != [wanted]:
                    raise CannotRun(f"{module.name} chain {k} stops after {len(flops)} flip-flops")
                return flops, inverted ^ ends[0][5]
            kind, cell, name, pin, pins, flips = inner[0]
            inverted ^= flips
            if kind == "flop":
                if name in flops:
                    raise CannotRun(f"{module.name} chain {k} loops back to {name}")
                flops.append(name)
                inverted ^= self.cells[cell].scan_inverts()
                output = next(p for p, d in self.cells[cell].pins.items() if d == "output")
                net = pins[output][0]
                continue
            part = int(pin[pin.index("[") + 1:-1]) if "[" in pin else 0
            inside, flipped = self.follow(self.modules[cell], part)
            flops += [f"{name}/{flop}" for flop in inside]
            inverted ^= flipped
            width = self.port_width(cell, "scan_out")
            net = pins["scan_out"][width - 1 - part]


def read_record(path):
    if not path.exists():
        raise CannotRun(f"the chain order file {shown(path)} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["chain", "position", "instance"]:
        raise CannotRun(f"{shown(path)} has no header 'chain position instance'")
    chains = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            raise CannotRun(f"{shown(path)} line {number} cannot be read: {line[:80]!r}")
        chain = chains.setdefault(int(fields[0]), [])
        if int(fields[1]) != len(chain):
            raise CannotRun(f"{shown(path)} line {number}: position {fields[1]} out of order")
        chain.append(plain(fields[2]))
    return chains


def latest_database(level):
    folder = ROOT / "build" / "flow" / level / "results" / "asap7" / level / "base"
    # the top's ECO check (checked) comes after its second ECO round (hold),
    # and that after the first (eco)
    for variant in ("checked", "hold", "eco"):
        final = folder.parent / variant / "6_final.odb"
        if final.exists():
            return final
    for stage in STAGES:
        if (folder / f"{stage}.odb").exists():
            return folder / f"{stage}.odb"
    raise CannotRun(f"no placed database ({', '.join(STAGES)}.odb) in {shown(folder)}")


def export(odb, netlist, timeout):
    if shutil.which("openroad") is None:
        raise CannotRun("openroad is not on PATH")
    script = netlist.with_suffix(".tcl")
    script.write_text(EXPORT)
    log = netlist.with_suffix(".log")
    with open(log, "w") as output:
        done = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], stdout=output,
                              stderr=subprocess.STDOUT, timeout=timeout,
                              env=os.environ | {"SCAN_ODB": str(odb), "SCAN_NETLIST": str(netlist)})
    if done.returncode or not netlist.exists():
        raise CannotRun(f"openroad could not write the netlist; see {shown(log)}")


# bench

def bench(module, chains, cycles, patterns):
    lines = ["`timescale 1ns / 1ps", "", "module scan_shift_top;", ""]
    connections = []
    for port, (direction, span) in module.ports.items():
        width = "" if span is None else f"[{span[0]}:{span[1]}] "
        if direction == "output":
            lines.append(f"    wire {width}{port};")
        elif port.startswith("clk"):
            lines.append(f"    reg {port} = 1'b0;")
        elif port in ("scan_en", "test_mode") or port.startswith(("reset", "rst")):
            lines.append(f"    reg {width}{port} = '1;")
        else:
            lines.append(f"    reg {width}{port} = '0;")
        connections.append(f".{port}({port})")
    clocks = [port for port in module.ports if port.startswith("clk") and module.ports[port][0] == "input"]
    if not clocks:
        raise CannotRun(f"{module.name} has no clock port")
    lines += ["", f"    {module.name} dut ({', '.join(connections)});", ""]
    lines += [f"    always #{PERIOD_NS / 2} begin"] + [f"        {clock} = ~{clock};" for clock in clocks] + ["    end", ""]
    for k in chains:
        lines.append(f"    reg [{cycles - 1}:0] pattern{k} = {cycles}'b{''.join(map(str, reversed(patterns[k])))};")
    lines += ["    integer cycle;", "", "    initial begin"]
    lines += [f"        scan_in[{k}] = pattern{k}[0];" for k in chains]
    lines += [f"        for (cycle = 1; cycle <= {cycles}; cycle = cycle + 1) begin",
              f"            @(negedge {clocks[0]});",
              "            $display(\"S %0d" + " %b" * len(chains) + "\", cycle, "
              + ", ".join(f"scan_out[{k}]" for k in chains) + ");"]
    lines += [f"            if (cycle < {cycles}) scan_in[{k}] = pattern{k}[cycle];" for k in chains]
    lines += ["        end", "        $display(\"SHIFT DONE\");", "        $finish;", "    end", "", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="shifts a pattern through every scan chain of a level's netlist")
    parser.add_argument("level", choices=["bank", "merge", "engine"])
    parser.add_argument("--odb", type=Path, help="placed database (default: the latest stage of the level's flow)")
    parser.add_argument("--chains", type=Path, help="chain order file (default: scan_chains.tsv beside the database)")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=NETLIST",
                        help="netlist of a partition the level instantiates (default: its own scan_shift export)")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool")
    parser.add_argument("--work", type=Path, help="work folder (default: build/checks/scan_shift/LEVEL)")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CannotRun(f"{tool} is not on PATH")
    work = (args.work or WORK / args.level).resolve()
    work.mkdir(parents=True, exist_ok=True)
    odb = (args.odb or latest_database(args.level)).resolve()
    if not odb.exists():
        raise CannotRun(f"{shown(odb)} is missing")
    record = read_record(args.chains or odb.with_name("scan_chains.tsv"))
    print(f"scan_shift {args.level}: {shown(odb)}")

    netlist = work / "netlist.v"
    netlist.unlink(missing_ok=True)
    export(odb, netlist, args.timeout)
    modules = read_netlist(netlist)
    if args.level not in modules:
        raise CannotRun(f"{shown(netlist)} has no module {args.level}")
    blocks = dict(entry.split("=", 1) for entry in args.block)
    sources = [netlist]
    for cell, name, pins in modules[args.level].instances:
        if cell in ("bank", "merge") and cell not in modules:
            path = Path(blocks.get(cell, WORK / cell / "netlist.v")).resolve()
            if not path.exists():
                raise CannotRun(f"{name} needs the {cell} netlist {shown(path)}; run scan_shift {cell} first")
            modules.update(read_netlist(path))
            sources.append(path)
    top = modules[args.level]

    macros = {path.stem: path for path in (ROOT / "rtl" / "models").glob("*.v")}
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    cells = read_cells(sorted(used - set(modules) - set(macros)))
    models = work / "cells.v"
    models.write_text("`timescale 1ns / 1ps\n\n" + "\n".join(cells[name].verilog() for name in sorted(cells)))

    # expected lengths and polarities from the netlist, held to the chain order file
    rules = tomllib.loads(RULES.read_text())[args.level]
    tracer = Chains(modules, cells)
    expected = {}
    for k in rules["chains"]:
        flops, inverted = tracer.follow(top, k)
        own = [flop for flop in flops if "/" not in flop]
        if own != record.get(k, []):
            raise CannotRun(f"chain {k}: the netlist holds {len(own)} flip-flops in another order than the "
                            f"{len(record.get(k, []))} of {shown(args.chains or odb.with_name('scan_chains.tsv'))}")
        expected[k] = (len(flops), inverted)
    for name, ports in rules.get("partition_chains", {}).items():
        for k in ports:
            flops, inverted = tracer.follow(top, k)
            expected[k] = (len(flops), inverted)

    chains = sorted(expected)
    cycles = max(length for length, _ in expected.values()) + MARGIN
    generator = random.Random(7)
    patterns = {k: [generator.randint(0, 1) for _ in range(cycles)] for k in chains}
    (work / "scan_shift_top.v").write_text(bench(top, chains, cycles, patterns))

    compile_log = work / "compile.log"
    with open(compile_log, "w") as output:
        done = subprocess.run(["iverilog", "-g2012", "-o", "shift.vvp", "-s", "scan_shift_top", "scan_shift_top.v",
                               *map(str, sources), str(models), *(str(macros[cell]) for cell in sorted(used & set(macros)))],
                              cwd=work, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout)
    if done.returncode:
        raise CannotRun(f"iverilog failed; see {shown(compile_log)}")
    simulation = subprocess.run(["vvp", "-n", "shift.vvp"], cwd=work, capture_output=True, text=True,
                                timeout=args.timeout)
    (work / "simulation.log").write_text(simulation.stdout + simulation.stderr)
    if "SHIFT DONE" not in simulation.stdout:
        raise CannotRun(f"the shift simulation did not finish; see {shown(work / 'simulation.log')}")

    seen = {k: [] for k in chains}
    for line in simulation.stdout.splitlines():
        if line.startswith("S "):
            values = line.split()[2:]
            for k, value in zip(chains, values):
                seen[k].append(value)

    misses = 0
    for k in chains:
        length, inverted = expected[k]
        samples = seen[k]
        first = next((cycle for cycle, value in enumerate(samples, 1) if value in "01"), None)
        wrong = [cycle for cycle in range(length, len(samples) + 1)
                 if samples[cycle - 1] != str(patterns[k][cycle - length] ^ inverted)]
        passed = first == length and not wrong and len(samples) == cycles
        misses += not passed
        detail = f"first bit out after {first} cycles" if first else "nothing came out"
        if wrong:
            detail += f", {len(wrong)} of {len(samples) - length + 1} bits wrong from cycle {wrong[0]}"
        polarity = "inverted" if inverted else "true"
        print(f"  {'pass' if passed else 'MISS'}  chain {k:<3} {length} flip-flops, {polarity}, {detail}")
    verdict = "PASS" if not misses else f"FAIL, {misses} of {len(chains)} chains missed"
    print(f"scan_shift {args.level}: {verdict}")
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"scan_shift: FAIL, cannot run: {error}")
        sys.exit(2)
    except subprocess.TimeoutExpired as error:
        print(f"scan_shift: FAIL, cannot run: {error.cmd[0]} timed out")
        sys.exit(2)
