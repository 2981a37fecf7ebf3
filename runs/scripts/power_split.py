#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

PARTS = ["clock tree", "macros", "hold cells", "other logic", "fill and taps"]


def fail(message):
    sys.exit(f"power_split: {message}")


def read_rows(path, columns):
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t")[:len(columns)] != columns:
        fail(f"{path} does not start with the columns {' '.join(columns)}")
    return [line.split("\t") for line in lines[1:] if line]


def macro_milliwatts(config):
    found = {}
    pending = [config]
    while pending:
        path = pending.pop()
        if not path.is_file():
            fail(f"{path} is missing")
        settings = tomllib.loads(path.read_text())
        found |= settings.get("power", {}).get("macro_mw", {})
        includes = settings.get("include", [])
        for name in [includes] if isinstance(includes, str) else includes:
            folder = next((folder for folder in [Path.cwd(), *config.resolve().parents] if (folder / name).is_file()), None)
            if folder is None:
                fail(f"{path} includes {name}, which is not found from here or above {config}")
            pending.append(folder / name)
    return found


def main():
    parser = argparse.ArgumentParser(prog="power_split.py")
    parser.add_argument("run", type=Path, help="sign-off output folder of a power run (--out)")
    parser.add_argument("config", type=Path, help="the run's sign-off configuration, for its power.macro_mw")
    parser.add_argument("roles", type=Path, help="LEVEL.roles.tsv written by hold_census.sh")
    arguments = parser.parse_args()

    report_path = arguments.run / "report.json"
    if not report_path.is_file():
        fail(f"{report_path} is missing")
    report = json.loads(report_path.read_text())
    total_mw = report.get("figures", {}).get("power_mw")
    if total_mw is None:
        fail(f"{report_path} has no figure power_mw; did the power check pass?")

    instances = {}
    for name, cell, internal, switching, leakage, total in read_rows(
            arguments.run / "power" / "instances.tsv",
            ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]):
        instances[name] = (cell, float(total) * 1e3)

    roles = {}
    for name, master, role in read_rows(arguments.roles, ["instance", "master", "role"]):
        roles[name.replace("\\", "")] = role
    holds = [name for name, role in roles.items() if role == "hold"]
    if not holds:
        fail(f"{arguments.roles} names no hold cell")
    if not any(role == "clock_tree" for role in roles.values()):
        fail(f"{arguments.roles} names no clock tree cell")
    unknown = sorted(name for name in roles if name not in instances)
    if unknown:
        fail(f"{len(unknown)} instances of {arguments.roles} are not in the power run, "
             f"e.g. {', '.join(unknown[:3])}: another database?")

    # Sign-off adds power.macro_mw to each copy of a macro. A partition at the
    # top counts with its own run's power, which sign-off adds the same way
    # and states only in a note, rounded to four digits.
    added_mw = macro_milliwatts(arguments.config)
    block_mw = {}
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    for note in notes:
        match = re.search(r"each (\S+) counts with the ([0-9.eE+-]+) mW of its own run", note)
        if match:
            block_mw[match[1]] = float(match[2])

    split = {part: [0, 0.0] for part in PARTS}
    for name, (cell, milliwatts) in instances.items():
        if name in roles:
            part = "hold cells" if roles[name] == "hold" else "clock tree"
        elif re.match(r"(FILLER|DECAP|TAPCELL)", cell):
            part = "fill and taps"
        elif "_ASAP7_75t_" in cell:
            part = "other logic"
        elif cell.startswith("fake"):
            part = "macros"
            milliwatts += added_mw.get(cell, 0.0)
        else:
            part = f"partition {cell}"
            if cell not in block_mw:
                fail(f"{name} is a {cell}, whose own run's power {report_path} does not state")
            milliwatts += block_mw[cell]
        split.setdefault(part, [0, 0.0])
        split[part][0] += 1
        split[part][1] += milliwatts

    summed = sum(milliwatts for _, milliwatts in split.values())
    tolerance = 1e-4 * total_mw + (5e-4 * sum(block_mw.values()) if block_mw else 0.0)

    print(f"{'part':<16} {'cells':>7} {'mW':>10} {'share':>7}")
    for part, (count, milliwatts) in split.items():
        print(f"{part:<16} {count:>7,} {milliwatts:>10.4f} {100 * milliwatts / summed:>6.2f}%")
    print(f"{'total':<16} {sum(count for count, _ in split.values()):>7,} {summed:>10.4f}")
    print(f"report.json power_mw {total_mw:.4f}, difference {summed - total_mw:+.4f} mW")
    clock_mw = report["figures"].get("clock_power_mw")
    if clock_mw is not None:
        print(f"report.json clock_power_mw {clock_mw:.4f} (its own clock group), clock tree here "
              f"{split['clock tree'][1]:.4f}")
    print("clock tree: buffers, inverters and gates whose output carries a clock, with the switching power "
          "of the clock nets they drive (register clock pins' capacitance included); the registers' own "
          "internal power on their clock pins is in 'other logic'")
    if added_mw:
        print("macros: Liberty's power and power.macro_mw for each copy: "
              + ", ".join(f"{name} {mw:g} mW" for name, mw in sorted(added_mw.items())))
    if block_mw:
        print("partitions: " + ", ".join(f"{name} {mw:.4g} mW each from its own run" for name, mw in sorted(block_mw.items())))
    if abs(summed - total_mw) > tolerance:
        fail(f"the parts add up to {summed:.4f} mW, report.json says {total_mw:.4f} mW")


if __name__ == "__main__":
    main()
