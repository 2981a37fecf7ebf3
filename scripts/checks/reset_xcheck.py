#!/usr/bin/env python3
import argparse
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
WORK = ROOT / "build" / "checks" / "reset_xcheck"
LEVELS = ["common", "merge", "bank", "engine"]


class CannotRun(Exception):
    pass


def run(command, log, cwd, timeout):
    with open(log, "w") as output:
        try:
            done = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{command[0]} took over {timeout} s; see {log}")
    if done.returncode:
        tail = log.read_text().strip().splitlines()[-5:]
        raise CannotRun(f"{command[0]} failed; see {log}\n" + "\n".join(tail))
    return log.read_text()


def source_tree(patch, work):
    if patch is None:
        return ROOT
    tree = work / "rtl_tree"
    if tree.exists():
        shutil.rmtree(tree)
    shutil.copytree(ROOT / "rtl", tree / "rtl")
    done = subprocess.run(["patch", "-p1", "-d", str(tree), "-i", str(patch.resolve())], capture_output=True, text=True)
    if done.returncode:
        raise CannotRun(f"{patch} does not apply: {done.stdout.strip()[-300:]}")
    return tree


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of the engine RTL in Icarus")
    parser.add_argument("--patch", type=Path, help="patch applied with -p1 to a copy of rtl/ first")
    parser.add_argument("--core-reset-ns", type=float, default=0.1,
                        help="time at which rst_core_n falls; rst_reg_n falls at 0.1 ns")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool")
    args = parser.parse_args()

    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CannotRun(f"{tool} is not on PATH")
    # a patched run works in a folder named after the patch's own folder
    # (eco/NAME/rtl.patch: NAME), so that revisions can run side by side
    work = WORK / (args.patch.resolve().parent.name if args.patch else "clean")
    work.mkdir(parents=True, exist_ok=True)
    tree = source_tree(args.patch, work)

    models = sorted((tree / "rtl" / "models").glob("*.v"))
    cell = HERE / "ICGx1_ASAP7_75t_R.v"
    sources = [path for level in LEVELS for path in sorted((tree / "rtl" / level).glob("*.sv"))]
    if not models or not all((tree / "rtl" / level).is_dir() for level in LEVELS):
        raise CannotRun(f"the RTL under {tree / 'rtl'} is incomplete")

    # Icarus cannot elaborate some of the RTL's packed-array writes, so
    # Yosys elaborates it and writes plain Verilog with the hierarchy kept.
    # The macros and the clock-gate cell stay black boxes there and are
    # simulated from their models.
    script = work / "elaborate.ys"
    script.write_text(
        f"read_verilog -lib {' '.join(map(str, models))} {cell}\n"
        f"read_slang --keep-hierarchy --top engine {' '.join(map(str, sources))}\n"
        "hierarchy -check -top engine\n"
        "proc\n"
        "bwmuxmap\n"
        "opt_clean\n"
        "write_verilog -noattr engine_elaborated.v\n")
    run(["yosys", "-q", "-s", str(script)], work / "elaborate.log", work, args.timeout)

    run(["iverilog", "-g2012", "-o", "xcheck.vvp", "-s", "reset_xcheck_top", str(HERE / "reset_xcheck_top.sv"),
         "engine_elaborated.v", str(cell), *map(str, models)], work / "compile.log", work, args.timeout)
    output = run(["vvp", "-n", "xcheck.vvp", f"+core_reset_ps={round(args.core_reset_ns * 1000)}"],
                 work / "simulation.log", work, args.timeout)

    lines = [line for line in output.splitlines() if line.startswith(("reset_xcheck:", "XCHECK"))]
    for line in lines:
        if line.startswith("reset_xcheck:"):
            print(line)
    if not lines or lines[-1] not in ("XCHECK PASS", "XCHECK FAIL"):
        raise CannotRun(f"the simulation ended without a verdict; see {work / 'simulation.log'}")
    source = f"rtl/ with {args.patch}" if args.patch else "rtl/"
    source += f", rst_core_n falling at {args.core_reset_ns:g} ns"
    if lines[-1] == "XCHECK PASS":
        print(f"reset_xcheck: PASS on {source}")
        return 0
    print(f"reset_xcheck: FAIL on {source}")
    return 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"reset_xcheck: FAIL, cannot run: {error}")
        sys.exit(2)
