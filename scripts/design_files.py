#!/usr/bin/env python3
"""Generates designs/*.json from the RTL folders; run after adding or removing an RTL file."""
import glob
import json
import pathlib

ROOT = pathlib.Path(__file__).resolve().parent.parent

COMMON = ["rtl/common/sync_bit.sv", "rtl/common/reset_sync.sv", "rtl/common/clock_gate.sv",
          "rtl/common/sram_256x64.sv", "rtl/common/sram_256x128.sv", "rtl/common/regfile_64x64.sv"]
MACROS = {"bank": ["fakeram_256x64", "fakeram_256x128"],
          "merge": ["fakeregfile_64x64"],
          "engine": ["fakeram_256x64", "fakeram_256x128", "fakeregfile_64x64", "merge", "bank"]}
BENCH_RUNS = ["+test=workload", "+test=latency", "+test=ties", "+test=hot_bank", "+test=core_reset",
              "+test=reg_reset", "+test=resets", "+test=registers", "+test=backpressure",
              "+test=forwarding", "+test=random +seed=1", "+test=random +seed=2"]
CLOCK = {"port": "clk_core", "period_ns": 1.176, "target_ns": 1.176}


def unit(level):
    return sorted(str(p.relative_to(ROOT)) for p in (ROOT / "rtl" / level).glob("*.sv"))


def all_rtl():
    return COMMON + unit("merge") + unit("bank") + unit("engine")


def design(level):
    bench = {"top": "engine_tb", "files": ["tb/engine_tb.sv"], "inc": [], "data": ["tests/cases"],
             "seconds": 40, "plusargs": BENCH_RUNS}
    if level == "engine":
        files = all_rtl()
        clocks = [CLOCK, {"port": "clk_reg", "period_ns": 10.0, "target_ns": 10.0}]
        reset = {"port": "rst_core_n", "active": "low", "sync": False}
        more = [{"port": "rst_reg_n", "active": "low", "sync": False}]
    else:
        wrappers = {"bank": ["clock_gate", "sram_256x64", "sram_256x128"], "merge": ["clock_gate", "regfile_64x64"]}
        files = [f"rtl/common/{name}.sv" for name in wrappers[level]] + unit(level)
        others = [f for f in all_rtl() if f not in files]
        bench = dict(bench, files=others + ["tb/engine_tb.sv"], instance="dut.u_merge" if level == "merge" else "dut.u_bank0")
        clocks = [CLOCK]
        reset = {"port": "reset_n", "active": "low", "sync": True}
        more = None
    document = {
        "top": level,
        "files": files,
        "inc": [],
        "clocks": clocks,
        "reset": reset,
        "bench": bench,
        "spec": "doc/specification.rst",
        "model": "model/engine_model.py",
        "macros": MACROS[level],
        "platform": "asap7",
        "flow": {"config": f"flow/{level}/config.mk", "sdc": [f"constraints/{level}/func.sdc"]},
        "goal": {"figure": None, "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }
    if more:
        document["more_resets"] = more
    return document


for level in ("engine", "merge", "bank"):
    text = json.dumps(design(level), indent=2) + "\n"
    (ROOT / "designs" / f"{level}.json").write_text(text)
