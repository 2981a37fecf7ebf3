#!/usr/bin/env python3
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
WORK = ROOT / "build" / "checks" / "window_probe"
PERIOD_NS = 1.176


class CannotRun(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as output:
        try:
            done = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{command[0]} took over {timeout} s; see {log}")
    return done.returncode, log.read_text()


def patched_bench(bench, patch, work):
    tree = work / "patched"
    if tree.exists():
        shutil.rmtree(tree)
    (tree / "tb").mkdir(parents=True)
    shutil.copy(ROOT / bench, tree / "tb" / "engine_tb.sv")
    done = subprocess.run(["patch", "-p1", "-d", str(tree), "-i", str(patch.resolve())], capture_output=True, text=True)
    if done.returncode:
        raise CannotRun(f"{patch} does not apply: {done.stdout.strip()[-300:]}")
    return tree / "tb" / "engine_tb.sv"


def main():
    parser = argparse.ArgumentParser(description="freed-slot probe of the bank windows in the bench's test=hot_bank")
    parser.add_argument("--design", type=Path, default=Path("designs/engine.json"),
                        help="design file of the engine, base or revised")
    parser.add_argument("--patch", type=Path, help="patch applied with -p1 to a copy of the bench first")
    parser.add_argument("--jobs", type=int, default=2, help="compile jobs")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool")
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        raise CannotRun("verilator is not on PATH")
    design = json.loads((ROOT / args.design).read_text())
    bench = design["bench"]
    if len(bench["files"]) != 1 or not bench["files"][0].endswith("tb/engine_tb.sv"):
        raise CannotRun(f"{args.design} names a bench other than engine_tb.sv alone")
    name = args.design.parts[1] if args.design.parts[0] == "eco" else "base"
    work = WORK / (f"{name}_patched" if args.patch else name)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    tb = patched_bench(bench["files"][0], args.patch, work) if args.patch else ROOT / bench["files"][0]

    models = [*sorted((ROOT / "rtl" / "models").glob("*.v")), HERE / "ICGx1_ASAP7_75t_R.v"]
    sources = [ROOT / path for path in design["files"]]
    missing = [str(path) for path in [*sources, tb] if not path.exists()]
    if missing:
        raise CannotRun(f"missing sources, first {missing[0]}")

    # the same Verilator settings as the sign-off bench, with the probe switched on
    code, _ = run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
                   "-DFUNCTIONAL", "-DWINDOW_PROBE", "--top-module", bench["top"], "-j", str(args.jobs),
                   "--Mdir", str(work / "obj"), "-o", "bench", *map(str, models), *map(str, sources), str(tb)],
                  work / "build.log", args.timeout)
    if code:
        raise CannotRun(f"the bench does not build; see {work / 'build.log'}")

    _, output = run([str(work / "obj" / "bench"), "+test=hot_bank", f"+period_ns={PERIOD_NS}"],
                    work / "hot_bank.log", args.timeout)
    # Verilator's own report follows the bench's last line
    lines = [line for line in output.splitlines() if not line.startswith("- ")]
    for line in lines:
        if line.startswith("BENCH FAIL") or "freed by the drop" in line:
            print(f"window_probe: {line}")
    reached = sum("freed by the drop" in line for line in lines)
    source = args.design.as_posix() + (f" with {args.patch}" if args.patch else "")
    if lines and lines[-1] == "BENCH PASS" and reached == 4:
        print(f"window_probe: PASS on {source}, the freed slot taken again in 4 of 4 banks")
        return 0
    if not lines or not lines[-1].startswith("BENCH"):
        raise CannotRun(f"the run ended without a verdict; see {work / 'hot_bank.log'}")
    print(f"window_probe: FAIL on {source}, the freed slot taken again in {reached} of 4 banks")
    return 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"window_probe: FAIL, cannot run: {error}")
        sys.exit(2)
