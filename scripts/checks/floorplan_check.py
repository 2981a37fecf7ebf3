#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

try:
    import odb
except ImportError:
    odb = None

ROOT = Path(__file__).resolve().parents[2]
RULES = Path(__file__).resolve().with_name("floorplan_rules.toml")
STAGES = ["6_final", "5_route", "4_cts", "3_place"]
SEQUENTIAL = re.compile(r"^(ASYNC_)?DFF|^SDF|^DHL|^DLL|^ICG")
REPEATER = re.compile(r"^(BUF|INV|HB)\w*_ASAP7")
SHOWN = 5


class CannotRun(Exception):
    pass


def shown(path):
    path = Path(path).resolve()
    for base, name in ((ROOT / "build").resolve(), "build"), (ROOT, "."):
        if path.is_relative_to(base):
            return str(Path(name) / path.relative_to(base))
    return str(path)


def latest_database(level):
    folder = ROOT / "build" / "flow" / level / "results" / "asap7" / level / "base"
    # the top's ECO check (checked) comes after its second ECO round (hold),
    # and that after the first (eco)
    for variant in ("checked", "hold", "eco"):
        final = folder.parent / variant / "6_final.odb"
        if final.exists():
            return final
    for stage in STAGES:
        path = folder / f"{stage}.odb"
        if path.exists():
            return path
    raise CannotRun(f"no placed database ({', '.join(STAGES)}.odb) in {shown(folder)}")


def stage_of(path, level):
    number = path.name[:1]
    if number in "56":
        return "routing"
    if number in "34":
        return "placement" if number == "3" else "clock tree"
    if any(net.getWire() is not None for net in level.block.getNets()):
        return "routing"
    if level.cells and all(inst.isPlaced() for inst in level.cells):
        return "placement"
    raise CannotRun(f"{path.name} is not a placed database (3_place.odb or later)")


def flow_settings(level, names):
    config = ROOT / "flow" / level / "config.mk"
    if not config.exists():
        raise CannotRun(f"{shown(config)} is missing")
    text = f"include {config}\n" + "".join(f"$(info {name}=$({name}))\n" for name in names) + "all: ;\n"
    run = subprocess.run(["make", "-s", "--no-print-directory", "-f", "-"], input=text, text=True,
                         capture_output=True, cwd=ROOT)
    if run.returncode:
        raise CannotRun(f"make cannot read {shown(config)}: {run.stderr.strip()[:200]}")
    values = dict(line.split("=", 1) for line in run.stdout.splitlines() if "=" in line)
    missing = [name for name in names if not values.get(name, "").strip()]
    if missing:
        raise CannotRun(f"{shown(config)} sets no {', '.join(missing)}")
    return {name: values[name].strip() for name in names}


def synchronizer_instances():
    names = set()
    for path in sorted((ROOT / "rtl").glob("*/*.sv")):
        names.update(re.findall(r"^\s*sync_bit\s+(\w+)", path.read_text(), re.M))
    return names


class Level:
    def __init__(self, path):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, str(path))
        chip = self.db.getChip()
        if chip is None or chip.getBlock() is None:
            raise CannotRun(f"{shown(path)} holds no design")
        self.block = chip.getBlock()
        self.tech = self.db.getTech()
        self.units = self.block.getDbUnitsPerMicron()
        self.die = self.block.getDieArea()
        self.core = self.block.getCoreArea()
        self.macros = [inst for inst in self.block.getInsts() if inst.getMaster().isBlock()]
        self.cells = [inst for inst in self.block.getInsts() if not inst.getMaster().isBlock()]

    def um(self, value):
        return value / self.units

    def area(self, rect):
        return self.um(rect.xMax() - rect.xMin()) * self.um(rect.yMax() - rect.yMin())


def physical_only(master):
    kind = master.getType()
    return (master.isFiller() or kind in ("CORE_SPACER", "CORE_WELLTAP") or kind.startswith("ENDCAP")
            or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")))


class Report:
    def __init__(self):
        self.rows = []

    def add(self, name, passed, text, details=()):
        self.rows.append((name, passed, text, list(details)))

    def print(self):
        for name, passed, text, details in self.rows:
            print(f"  {'pass' if passed else 'MISS'}  {name:<18}{text}")
            for line in details[:SHOWN]:
                print(f"        {line}")
            if len(details) > SHOWN:
                print(f"        and {len(details) - SHOWN} more")
        return sum(not passed for _, passed, _, _ in self.rows)


# utilization

def check_utilization(level, rules, stage, growth, report):
    cell_area = sum(level.area(inst.getBBox()) for inst in level.cells if not physical_only(inst.getMaster()))
    macro_area = sum(level.area(inst.getBBox()) for inst in level.macros)
    free = level.area(level.core) - macro_area
    if free <= 0:
        report.add("utilization", False, "the macros fill the core")
        return
    now = 100 * cell_area / free
    target = rules.get("utilization_pct")
    if target is None:
        report.add("utilization", True, f"{now:.1f}% (no target at this level)")
        return
    if stage == "routing":
        band = rules.get("utilization_band_pct", 0.0)
        report.add("utilization", abs(now - target) <= band,
                   f"{now:.1f}% at routing, target {target:.0f}% +- {band:g}")
        return
    routed = now * (1 + growth / 100)
    report.add("utilization", routed <= target,
               f"{now:.1f}% at {stage}, {routed:.1f}% at routing with {growth:g}% growth, target {target:.0f}%")


# macros: orientation, pin edge, halo

FLIPS = {"R0": {}, "MY": {"west": "east", "east": "west"}, "MX": {"south": "north", "north": "south"},
         "R180": {"west": "east", "east": "west", "south": "north", "north": "south"}}
TURNS = {"R90": ["north", "west", "south", "east"], "R270": ["south", "east", "north", "west"]}


def placed_edge(edge, orientation):
    if orientation in FLIPS:
        return FLIPS[orientation].get(edge, edge)
    order = ["west", "south", "east", "north"]
    if orientation in TURNS:
        return TURNS[orientation][order.index(edge)]
    return None


def pin_edges(master):
    width, height = master.getWidth(), master.getHeight()
    edges = set()
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = mterm.getBBox()
        distance = {"west": box.xMin(), "east": width - box.xMax(), "south": box.yMin(), "north": height - box.yMax()}
        edges.add(min(distance, key=distance.get))
    return edges


def check_macros(level, rules, halo, report):
    allowed = rules.get("orientations", {})
    wrong, facing, missing = [], [], []
    for inst in level.macros:
        master = inst.getMaster().getName()
        orientation = inst.getOrient()
        patterns = [pattern for pattern in allowed if fnmatch.fnmatchcase(master, pattern)]
        if not patterns:
            missing.append(f"{inst.getName()} ({master}) has no orientation rule")
            continue
        if orientation not in allowed[patterns[0]]:
            wrong.append(f"{inst.getName()} ({master}) is {orientation}, allowed {' '.join(allowed[patterns[0]])}")
        box = inst.getBBox()
        room = {"west": box.xMin() - level.core.xMin(), "east": level.core.xMax() - box.xMax(),
                "south": box.yMin() - level.core.yMin(), "north": level.core.yMax() - box.yMax()}
        keep_out = {"west": halo[0], "east": halo[0], "south": halo[1], "north": halo[1]}
        for edge in sorted(pin_edges(inst.getMaster())):
            side = placed_edge(edge, orientation)
            if side is None:
                wrong.append(f"{inst.getName()} has the unknown orientation {orientation}")
            elif level.um(room[side]) < keep_out[side]:
                facing.append(f"{inst.getName()} pins face the {side} core edge {level.um(room[side]):.2f} um away")
    report.add("orientation", not wrong and not missing,
               f"{len(level.macros)} macros, {len(wrong) + len(missing)} wrong", missing + wrong)
    report.add("pin edge", not facing,
               f"{len(facing)} of {len(level.macros)} macros with pins toward the core edge within the keep-out", facing)

    # Rows are cut around each macro by the halo, so a cell there has been moved in after placement.
    inside = []
    for macro in level.macros:
        box = macro.getBBox()
        x0 = box.xMin() - round(halo[0] * level.units)
        x1 = box.xMax() + round(halo[0] * level.units)
        y0 = box.yMin() - round(halo[1] * level.units)
        y1 = box.yMax() + round(halo[1] * level.units)
        for cell in level.cells:
            if not cell.isPlaced():
                continue
            other = cell.getBBox()
            if other.xMin() < x1 and other.xMax() > x0 and other.yMin() < y1 and other.yMax() > y0:
                inside.append(f"{cell.getName()} ({cell.getMaster().getName()}) within {halo[0]:g} x {halo[1]:g} um of "
                              f"{macro.getName()}")
    report.add("keep-out", not inside, f"{len(inside)} cells inside the macro halos", inside)


# ports

def check_pins(level, rules, report):
    sides = rules.get("pins", {})
    die = level.die
    wrong, loose, unruled = [], [], []
    for bterm in level.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        matched = [side for side, patterns in sides.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        if len(matched) != 1:
            unruled.append(f"{name} matches {len(matched)} sides of the rules")
            continue
        edges = set()
        for bpin in bterm.getBPins():
            if bpin.getPlacementStatus() in ("NONE", "UNPLACED"):
                continue
            for box in bpin.getBoxes():
                if box.xMin() <= die.xMin():
                    edges.add("west")
                if box.xMax() >= die.xMax():
                    edges.add("east")
                if box.yMin() <= die.yMin():
                    edges.add("south")
                if box.yMax() >= die.yMax():
                    edges.add("north")
        if not edges:
            loose.append(f"{name} is not on the die edge")
        elif matched[0] != "any" and edges != {matched[0]}:
            wrong.append(f"{name} on {' '.join(sorted(edges))}, expected {matched[0]}")
    count = sum(1 for bterm in level.block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND"))
    problems = unruled + loose + wrong
    report.add("pin sides", not problems, f"{count} ports, {len(problems)} off their edge", problems)


# buses between partitions

def check_bus_halves(level, rules, report):
    """Each bus named in [LEVEL.bus_halves] ("INSTANCE/PIN_PATTERN" = "TARGET")
    must leave its instance in the half of the band between the target rows
    that faces its target's row."""
    buses = rules.get("bus_halves", {})
    if not buses:
        return
    targets = {}
    for name in sorted(set(buses.values())):
        inst = level.block.findInst(name)
        if inst is None:
            raise CannotRun(f"there is no instance {name} for [bus_halves]")
        targets[name] = inst.getBBox()
    low = min(box.yMin() for box in targets.values())
    high = max(box.yMax() for box in targets.values())
    middle_of_rows = (low + high) / 2
    north = {name for name, box in targets.items() if (box.yMin() + box.yMax()) / 2 > middle_of_rows}
    south = set(targets) - north
    if not north or not south:
        raise CannotRun(f"the instances {' '.join(sorted(targets))} do not stand in two rows")
    band_low = max(targets[name].yMax() for name in south)
    band_high = min(targets[name].yMin() for name in north)
    if band_high <= band_low:
        raise CannotRun(f"the rows of {' '.join(sorted(targets))} overlap, so there is no band between them")
    band_middle = (band_low + band_high) / 2
    span = f"band {level.um(band_low):.3f} to {level.um(band_high):.3f} um, halves meet at {level.um(band_middle):.3f} um"
    problems, counted = [], 0
    for bus, target in sorted(buses.items()):
        if "/" not in bus:
            raise CannotRun(f"[bus_halves] key {bus!r} is not INSTANCE/PIN_PATTERN")
        inst_name, pattern = bus.split("/", 1)
        inst = level.block.findInst(inst_name)
        if inst is None:
            raise CannotRun(f"there is no instance {inst_name} for [bus_halves]")
        row = "north" if target in north else "south"
        lower, upper = (band_middle, band_high) if row == "north" else (band_low, band_middle)
        pins = [iterm for iterm in inst.getITerms()
                if fnmatch.fnmatchcase(iterm.getMTerm().getName(), pattern)
                and iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]
        if not pins:
            problems.append(f"{bus} matches no pin")
            continue
        counted += len(pins)
        outside = []
        for iterm in pins:
            box = iterm.getBBox()
            y = (box.yMin() + box.yMax()) / 2
            if not lower <= y <= upper:
                outside.append(y)
        if outside:
            problems.append(f"{bus}: {len(outside)} of {len(pins)} pins outside the {row} half (y "
                            f"{level.um(min(outside)):.3f} to {level.um(max(outside)):.3f} um), "
                            f"toward {target} in the {row} row")
    report.add("bus halves", not problems,
               f"{len(buses)} buses, {counted} pins, each in the half of the band facing its target's row ({span})",
               problems)


# routing layers

def check_layers(level, rules, settings, report):
    low, high = rules["routing_layers"]
    stated = (settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"])
    problems = []
    if stated != (low, high):
        problems.append(f"the flow routes {stated[0]} to {stated[1]}, the plan {low} to {high}")
    top = level.tech.findLayer(high)
    if top is None:
        raise CannotRun(f"the technology has no layer {high}")
    stored = (level.block.getMinRoutingLayer(), level.block.getMaxRoutingLayer())
    if stored[1] and stored != (level.tech.findLayer(low).getRoutingLevel(), top.getRoutingLevel()):
        problems.append(f"the database routes levels {stored[0]} to {stored[1]}")
    for bterm in level.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > top.getRoutingLevel():
                    problems.append(f"{bterm.getName()} has a pin on {layer.getName()}")
    report.add("routing layers", not problems, f"{low} to {high}", problems)


# scan chains

def fanout(net, seen=None):
    """Scan inputs, partition pins and ports that a net reaches through repeaters, with the inversions on the way."""
    seen = set() if seen is None else seen
    found = []
    if net is None or net.getId() in seen:
        return found
    seen.add(net.getId())
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        pin = iterm.getMTerm().getName()
        if master.isBlock():
            found.append(("block", inst, pin, 0))
        elif pin == "SI" and master.getName().startswith("SDF"):
            found.append(("flop", inst, pin, 0))
        elif REPEATER.match(master.getName()):
            inverts = master.getName().startswith("INV")
            for output in inst.getITerms():
                if output.isOutputSignal():
                    for kind, target, name, flips in fanout(output.getNet(), seen):
                        found.append((kind, target, name, flips + inverts))
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            found.append(("port", bterm, bterm.getName(), 0))
    return found


def driver(net, seen=None):
    """The flop, partition pin or port that drives a net through repeaters."""
    seen = set() if seen is None else seen
    if net is None or net.getId() in seen:
        return None
    seen.add(net.getId())
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return ("port", bterm.getName())
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if inst.getMaster().isBlock():
            return ("block", f"{inst.getName()}/{iterm.getMTerm().getName()}")
        if REPEATER.match(inst.getMaster().getName()):
            for source in inst.getITerms():
                if source.isInputSignal():
                    return driver(source.getNet(), seen)
        return ("cell", inst.getName())
    return None


def clock_root(inst):
    """The port at the root of a flop's clock, through buffers, inverters and clock gates."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        sources = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(sources) != 1:
            return None
        cell = sources[0].getInst()
        name = cell.getMaster().getName()
        pin = "CLK" if name.startswith("ICG") else "A" if REPEATER.match(name) else None
        if pin is None or cell.findITerm(pin) is None:
            return None
        net = cell.findITerm(pin).getNet()
    return None


def trace_chain(level, k):
    port = level.block.findBTerm(f"scan_in[{k}]")
    if port is None:
        return None, f"there is no port scan_in[{k}]"
    net = port.getNet()
    chain = []
    inversions = 0
    while True:
        reached = fanout(net)
        flops = [entry for entry in reached if entry[0] == "flop"]
        ends = [entry for entry in reached if entry[0] == "port" and entry[2].startswith("scan_out")]
        if len(flops) > 1:
            return chain, f"forks after position {len(chain)} into {len(flops)} scan inputs"
        if flops:
            if flops[0][1].getId() in {inst.getId() for inst in chain}:
                return chain, f"loops back to {flops[0][1].getName()}"
            chain.append(flops[0][1])
            inversions += flops[0][3]
            net = flops[0][1].findITerm("QN").getNet()
            continue
        if len(ends) == 1 and ends[0][2] == f"scan_out[{k}]":
            return chain, None
        if ends:
            return chain, f"ends at {' '.join(entry[2] for entry in ends)}"
        return chain, f"stops after {len(chain)} flip-flops without reaching scan_out[{k}]"


def read_chain_record(path):
    chains = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["chain", "position", "instance"]:
        raise CannotRun(f"{shown(path)} has no header 'chain position instance'")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            raise CannotRun(f"{shown(path)} line {number} cannot be read: {line[:80]!r}")
        chain = chains.setdefault(int(fields[0]), [])
        if int(fields[1]) != len(chain):
            raise CannotRun(f"{shown(path)} line {number}: position {fields[1]} out of order")
        chain.append(fields[2].replace("\\", ""))
    return chains


def check_scan(level, rules, record, report):
    flops = [inst for inst in level.cells if SEQUENTIAL.match(inst.getMaster().getName())]
    plain = [f"{inst.getName()} ({inst.getMaster().getName()})" for inst in flops
             if not inst.getMaster().getName().startswith(("SDF", "ICG"))]
    scan = [inst for inst in flops if inst.getMaster().getName().startswith("SDF")]
    report.add("scan flops", not plain, f"{len(scan)} scan flip-flops, {len(plain)} without scan", plain)

    chains, broken = {}, []
    for k in rules["chains"]:
        chain, problem = trace_chain(level, k)
        if problem:
            broken.append(f"chain {k}: {problem}")
        if chain is not None:
            chains[k] = chain
    lengths = ", ".join(str(len(chains.get(k, []))) for k in rules["chains"])
    report.add("chains", not broken, f"{len(rules['chains'])} chains of {lengths}", broken)

    count = {}
    for chain in chains.values():
        for inst in chain:
            count[inst.getName()] = count.get(inst.getName(), 0) + 1
    off = [f"{inst.getName()} is on no chain" for inst in scan if inst.getName() not in count]
    off += [f"{name} is on {times} chains" for name, times in count.items() if times > 1]
    report.add("chain cover", not off, f"{len(count)} of {len(scan)} scan flip-flops on exactly one chain", off)

    if "balance_pct" in rules:
        sizes = [len(chains.get(k, [])) for k in rules["chains"]]
        spread = 100 * (max(sizes) - min(sizes)) / max(sizes) if max(sizes) else 100
        report.add("chain balance", spread <= rules["balance_pct"],
                   f"lengths {min(sizes)} to {max(sizes)}, {spread:.1f}% apart, limit {rules['balance_pct']:g}%")

    patterns = ["*u_sync*stage1*"] + [f"*{name}[./]stage1*" for name in sorted(synchronizer_instances())]
    first_stages = [inst.getName() for inst in level.cells if any(fnmatch.fnmatchcase(inst.getName(), p) for p in patterns)]
    ending = [f"chain {k} ends on {chain[-1].getName()}" for k, chain in chains.items()
              if chain and chain[-1].getName() in first_stages]
    report.add("chain ends", not ending, f"{len(first_stages)} synchronizer first stages, none may end a chain", ending)

    clocks = rules.get("chain_clocks", {})
    crossed = []
    for k, root in clocks.items():
        for inst in chains.get(int(k), []):
            found = clock_root(inst)
            if found != root:
                crossed.append(f"chain {k}: {inst.getName()} is clocked from {found or 'no port'}, expected {root}")
    if clocks:
        report.add("chain clocks", not crossed, f"chains {' '.join(clocks)} on their own clocks", crossed)

    through = []
    for name, ports in rules.get("partition_chains", {}).items():
        inst = level.block.findInst(name)
        if inst is None:
            through.append(f"there is no instance {name}")
            continue
        for j, k in enumerate(ports):
            into = [entry for entry in fanout(level.block.findBTerm(f"scan_in[{k}]").getNet())
                    if entry[0] == "block" and entry[1].getId() == inst.getId()]
            if [entry[2] for entry in into] != [f"scan_in[{j}]"]:
                through.append(f"scan_in[{k}] does not reach {name}/scan_in[{j}] alone")
            source = driver(level.block.findBTerm(f"scan_out[{k}]").getNet())
            if source != ("block", f"{name}/scan_out[{j}]"):
                through.append(f"scan_out[{k}] is driven by {source}, expected {name}/scan_out[{j}]")
    if "partition_chains" in rules:
        report.add("partition chains", not through, "top scan ports reach their partitions' chains", through)

    if record is None:
        return
    if not record.exists():
        report.add("chain record", False, f"{shown(record)} is missing")
        return
    written = read_chain_record(record)
    differ = []
    for k in rules["chains"]:
        traced = [inst.getName().replace("\\", "") for inst in chains.get(k, [])]
        if written.get(k) != traced:
            at = next((i for i, (a, b) in enumerate(zip(written.get(k, []), traced)) if a != b),
                      min(len(written.get(k, [])), len(traced)))
            differ.append(f"chain {k}: {len(written.get(k, []))} in the record, {len(traced)} traced, "
                          f"apart from position {at}")
    report.add("chain record", not differ, f"{shown(record)} against the traced chains", differ)


def main():
    parser = argparse.ArgumentParser(description="holds a placed level to its floorplan and scan rules")
    parser.add_argument("level", choices=["bank", "merge", "engine"])
    parser.add_argument("--odb", type=Path, help="database to check (default: the latest stage of the level's flow)")
    parser.add_argument("--growth", type=float, help="cell area growth from placement to routing, percent")
    parser.add_argument("--rules", type=Path, default=RULES)
    parser.add_argument("--chains", type=Path, help="chain order file (default: scan_chains.tsv beside the database)")
    args = parser.parse_args()

    rules = tomllib.loads(args.rules.read_text())[args.level]
    path = args.odb.resolve() if args.odb else latest_database(args.level)
    if not path.exists():
        raise CannotRun(f"{shown(path)} is missing")
    growth = args.growth if args.growth is not None else rules.get("growth_pct", 0.0)
    settings = flow_settings(args.level, ["MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER",
                                          "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"])
    halo = (float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"]))
    record = args.chains or path.with_name("scan_chains.tsv")

    level = Level(path)
    stage = stage_of(path, level)
    print(f"floorplan_check {args.level}: {shown(path)} ({stage})")
    report = Report()
    check_utilization(level, rules, stage, growth, report)
    check_macros(level, rules, halo, report)
    check_pins(level, rules, report)
    check_bus_halves(level, rules, report)
    check_layers(level, rules, settings, report)
    check_scan(level, rules, record, report)
    misses = report.print()
    print(f"floorplan_check {args.level}: {'PASS' if not misses else f'FAIL, {misses} of {len(report.rows)} missed'}")
    return 1 if misses else 0


if __name__ == "__main__":
    if odb is None:
        if shutil.which("openroad") is None:
            print("floorplan_check: FAIL, openroad is not on PATH")
            sys.exit(2)
        os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", str(Path(__file__).resolve()),
                               *sys.argv[1:]])
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"floorplan_check: FAIL, cannot run: {error}")
        sys.exit(2)
    except Exception as error:
        print(f"floorplan_check: FAIL, crashed: {type(error).__name__}: {error}")
        sys.exit(2)
