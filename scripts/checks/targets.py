#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    odb = None

ROOT = Path(__file__).resolve().parents[2]
LEVELS = ["engine", "bank", "merge"]
STAGES = ["6_final", "5_route", "4_cts", "3_place", "2_floorplan"]
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
CHANNEL_UM = 12.0
SLVT_PCT = 32.0
# the partitions' cap, and the top's bound from the trunk to the partition
# pins plus the partitions' own insertion (specification, Clock tree)
LATENCY_NS = {"engine": 0.650, "bank": 0.400, "merge": 0.400}
IR_SHARE_PCT = {"engine": 2.0, "bank": 1.0, "merge": 1.0}
THROUGHPUT_RPC = 1.0
LATENCY_CYCLES = 21


def shown(path):
    path = Path(path).resolve()
    for base, name in ((ROOT / "build").resolve(), "build"), (ROOT, "."):
        if path.is_relative_to(base):
            return str(Path(name) / path.relative_to(base))
    return str(path)


class Table:
    def __init__(self):
        self.rows = []

    def add(self, target, level, limit, measured, passed, source):
        self.rows.append([target, level, limit, measured, "pass" if passed else "MISS", shown(source)])

    def not_run(self, target, level, limit, source):
        self.rows.append([target, level, limit, "not run", "MISS", shown(source)])

    def text(self):
        header = ["target", "level", "limit", "measured", "result", "source"]
        widths = [max(len(row[i]) for row in self.rows + [header]) for i in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        lines = [rule]
        for row in [header, None] + self.rows:
            lines.append(rule if row is None else "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        return "\n".join(lines + [rule]) + "\n"


def database(folder, level):
    results = folder / level / "results" / "asap7" / level / "base"
    # the top's ECO check (checked) comes after its second ECO round (hold),
    # and that after the first (eco)
    for variant in ("checked", "hold", "eco"):
        final = results.parent / variant / "6_final.odb"
        if final.exists():
            return final
    for stage in STAGES:
        if (results / f"{stage}.odb").exists():
            return results / f"{stage}.odb"
    return results / "6_final.odb"


def block_of(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db.getChip().getBlock()


def logic_cells(block):
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        if master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        cells.append(inst)
    return cells


def report_figures(folder, level):
    path = folder / level / "report.json"
    if not path.exists():
        return path, None
    return path, json.loads(path.read_text()).get("figures", {})


# outline and channels of the top

def outline(table, path):
    limit = f"{ASPECT}:1 within {ASPECT_TOLERANCE:.0%}"
    if not path.exists():
        table.not_run("outline", "engine", limit, path)
        return None
    block = block_of(path)
    die = block.getDieArea()
    units = block.getDbUnitsPerMicron()
    width, height = (die.xMax() - die.xMin()) / units, (die.yMax() - die.yMin()) / units
    ratio = width / height
    table.add("outline", "engine", limit, f"{width:.3f} x {height:.3f} um, {ratio:.4f}:1",
              abs(ratio / ASPECT - 1) <= ASPECT_TOLERANCE, path)
    return block


def channels(table, block, path):
    limit = f"at most {CHANNEL_UM:g} um"
    if block is None:
        table.not_run("plain channels", "engine", limit, path)
        return
    units = block.getDbUnitsPerMicron()
    hard = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and inst.isPlaced()]
    spans = sorted((inst.getBBox().xMin(), inst.getBBox().xMax(), inst.getMaster().getName()) for inst in hard)
    columns = []
    for left, right, master in spans:
        if columns and left < columns[-1][1]:
            columns[-1][1] = max(columns[-1][1], right)
            columns[-1][2].add(master)
        else:
            columns.append([left, right, {master}])
    gaps = [(columns[i + 1][0] - columns[i][1]) / units for i in range(len(columns) - 1)
            if {"bank", "merge"} & (columns[i][2] | columns[i + 1][2])]
    if not gaps:
        table.add("plain channels", "engine", limit, "no partitions placed", False, path)
        return
    measured = ", ".join(f"{gap:.3f}" for gap in gaps) + " um"
    table.add("plain channels", "engine", limit, measured, max(gaps) <= CHANNEL_UM, path)


# threshold-voltage mix

def slvt(table, folder, top):
    limit = f"at most {SLVT_PCT:g}% of cells"
    counts = {}
    for level in LEVELS:
        path = database(folder, level)
        if not path.exists():
            table.not_run("SLVT share", level, limit, path)
            continue
        cells = logic_cells(block_of(path))
        fast = sum(inst.getMaster().getName().endswith("_SL") for inst in cells)
        counts[level] = (fast, len(cells))
        share = 100 * fast / len(cells) if cells else 100
        table.add("SLVT share", level, limit, f"{share:.1f}% ({fast} of {len(cells)})", share <= SLVT_PCT, path)
    source = database(folder, "engine")
    if set(counts) != set(LEVELS) or top is None:
        table.not_run("SLVT share", "all", limit, source)
        return
    copies = {name: sum(inst.getMaster().getName() == name for inst in top.getInsts()) for name in ("bank", "merge")}
    fast = counts["engine"][0] + sum(copies[name] * counts[name][0] for name in copies)
    total = counts["engine"][1] + sum(copies[name] * counts[name][1] for name in copies)
    share = 100 * fast / total if total else 100
    table.add("SLVT share", "all", limit, f"{share:.1f}% ({fast} of {total}, {copies['bank']} banks)",
              share <= SLVT_PCT and copies["bank"] == 4 and copies["merge"] == 1, source)


# sign-off figures

def clocks(table, folder):
    for level in LEVELS:
        path, figures = report_figures(folder, level)
        limit = f"at most {LATENCY_NS[level] * 1000:.0f} ps at SS"
        if figures is None:
            table.not_run("clock insertion", level, limit, path)
            table.not_run("clock skew", level, "recorded", path)
            continue
        slow = [value for name, value in figures.items() if re.fullmatch(r"clock_arrival_\w+_SS_ns", name)]
        latency = max(slow) if slow else figures.get("clock_latency_ns")
        if latency is None:
            table.add("clock insertion", level, limit, "no clock_latency_ns", False, path)
        else:
            table.add("clock insertion", level, limit, f"{latency * 1000:.0f} ps", latency <= LATENCY_NS[level], path)
        skew = figures.get("clock_skew_ns")
        if skew is None:
            table.add("clock skew", level, "recorded", "no clock_skew_ns", False, path)
        else:
            table.add("clock skew", level, "recorded", f"{skew * 1000:.0f} ps", True, path)


def drop(table, folder):
    for level in LEVELS:
        path, figures = report_figures(folder, level)
        limit = f"at most {IR_SHARE_PCT[level]:g}%"
        if figures is None:
            table.not_run("IR drop", level, limit, path)
        elif "ir_drop_pct" not in figures:
            table.add("IR drop", level, limit, "no ir_drop_pct", False, path)
        else:
            value = figures["ir_drop_pct"]
            table.add("IR drop", level, limit, f"{value:.2f}%", value <= IR_SHARE_PCT[level], path)


def bench(table, folder, log):
    goals = [("throughput_rpc", f"at least {THROUGHPUT_RPC:g}", lambda value: value >= THROUGHPUT_RPC),
             ("latency_cycles", f"at most {LATENCY_CYCLES}", lambda value: value <= LATENCY_CYCLES)]
    if log is not None:
        path = log
        figures = None
        if log.exists():
            figures = {}
            for line in log.read_text().splitlines():
                match = re.match(r"FIGURE\s+(\w+)\s+(\S+)\s*$", line)
                if match:
                    figures["bench_" + match.group(1)] = float(match.group(2))
    else:
        path, figures = report_figures(folder, "engine")
    for name, limit, good in goals:
        if figures is None:
            table.not_run(name, "engine", limit, path)
        elif f"bench_{name}" not in figures:
            table.add(name, "engine", limit, f"no bench_{name}", False, path)
        else:
            value = figures[f"bench_{name}"]
            table.add(name, "engine", limit, f"{value:g}", good(value), path)


# reserved tracks, by the top's own track check

def tracks(table, path):
    script = ROOT / "flow" / "engine" / "check_tracks.tcl"
    limit = "every third M7 track free"
    if not path.exists() or not script.exists():
        table.not_run("reserved M7 tracks", "engine", limit, path if not path.exists() else script)
        return
    done = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "3", str(script)],
                          capture_output=True, text=True, env=os.environ | {"CHECK_ODB": str(path)})
    lines = (done.stdout + done.stderr).splitlines()
    verdict = [line for line in lines if line.startswith("reserved M7 tracks:")]
    if done.returncode == 0 and verdict == ["reserved M7 tracks: clear"]:
        table.add("reserved M7 tracks", "engine", limit, "clear", True, path)
    elif verdict and verdict[-1] != "reserved M7 tracks: clear":
        table.add("reserved M7 tracks", "engine", limit, verdict[-1].split(": ", 1)[1], False, path)
    else:
        table.add("reserved M7 tracks", "engine", limit, "the track check did not finish", False, path)


def main():
    parser = argparse.ArgumentParser(description="targets that sign-off does not measure, one row each")
    parser.add_argument("--flow", type=Path, default=ROOT / "build" / "flow", help="folder of the levels' flow runs")
    parser.add_argument("--signoff", type=Path, default=ROOT / "build" / "signoff", help="folder of the sign-off runs")
    parser.add_argument("--bench-log", type=Path, help="read the bench figures from this log, not from sign-off")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "checks" / "targets.txt")
    args = parser.parse_args()

    table = Table()
    top_path = database(args.flow, "engine")
    top = outline(table, top_path)
    channels(table, top, top_path)
    slvt(table, args.flow, top)
    clocks(table, args.signoff)
    drop(table, args.signoff)
    tracks(table, top_path)
    bench(table, args.signoff, args.bench_log)

    text = table.text()
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(text, end="")
    misses = sum(row[4] == "MISS" for row in table.rows)
    print(f"targets: {'PASS' if not misses else f'FAIL, {misses} of {len(table.rows)} rows missed'}; "
          f"table in {shown(args.out)}")
    return 1 if misses else 0


if __name__ == "__main__":
    if odb is None:
        if shutil.which("openroad") is None:
            print("targets: FAIL, openroad is not on PATH")
            sys.exit(2)
        os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", str(Path(__file__).resolve()),
                               *sys.argv[1:]])
    try:
        sys.exit(main())
    except Exception as error:
        print(f"targets: FAIL, crashed: {type(error).__name__}: {error}")
        sys.exit(2)
