#!/usr/bin/env python3
"""Prints when each stage of a build ended, from its results' dates.

Usage: stage_times.py BUILD START_UTC, with START_UTC as 2026-12-24T22:09:51Z.
A stage that has not ended is listed as such. A sign-off run or a check is
dated by its status file, so a run made again shows its last end only. The
hand-off views of a level are dated by their last file, the shift-mode SDC.
"""
import datetime
import sys
from pathlib import Path

STAGES = [
    ("bank", "synthesis", "flow/bank/results/asap7/bank/base/1_synth.odb"),
    ("bank", "placement", "flow/bank/results/asap7/bank/base/3_place.odb"),
    ("bank", "clock tree", "flow/bank/results/asap7/bank/base/4_cts.odb"),
    ("bank", "route", "flow/bank/results/asap7/bank/base/5_route.odb"),
    ("bank", "routed ECO", "flow/bank/results/asap7/bank/eco/6_final.gds"),
    ("bank", "views", "views/bank/bank.gds"),
    ("merge", "synthesis", "flow/merge/results/asap7/merge/base/1_synth.odb"),
    ("merge", "placement", "flow/merge/results/asap7/merge/base/3_place.odb"),
    ("merge", "clock tree", "flow/merge/results/asap7/merge/base/4_cts.odb"),
    ("merge", "route", "flow/merge/results/asap7/merge/base/5_route.odb"),
    ("merge", "routed ECO", "flow/merge/results/asap7/merge/eco/6_final.gds"),
    ("merge", "views", "views/merge/merge.gds"),
    ("engine", "synthesis", "flow/engine/results/asap7/engine/base/1_synth.odb"),
    ("engine", "placement", "flow/engine/results/asap7/engine/base/3_place.odb"),
    ("engine", "clock tree", "flow/engine/results/asap7/engine/base/4_cts.odb"),
    ("engine", "route", "flow/engine/results/asap7/engine/base/5_route.odb"),
    ("engine", "GDS", "flow/engine/results/asap7/engine/base/6_final.gds"),
    ("engine", "ECO round 1", "flow/engine/results/asap7/engine/eco/6_final.gds"),
    ("engine", "ECO round 2", "flow/engine/results/asap7/engine/hold/6_final.gds"),
    ("engine", "ECO check", "flow/engine/results/asap7/engine/checked/6_final.gds"),
]
for revision, levels in (("exact_match", ("bank", "merge", "engine")), ("crossed_quote", ("engine",))):
    for level in levels:
        results = f"flow/{level}/results/asap7/{level}/{revision}"
        STAGES += [
            (f"{revision} {level}", "synthesis", f"{results}/1_2_yosys.v"),
            (f"{revision} {level}", "patch and route", f"{results}/6_0_eco.odb"),
            (f"{revision} {level}", "repair", f"{results}/6_1_fill.odb"),
            (f"{revision} {level}", "GDS", f"{results}/6_final.gds"),
        ]
        if level != "engine":
            STAGES.append((f"{revision} {level}", "views", f"views/{revision}/{level}/{level}.gds"))
for name in ("bank", "merge", "engine", "exact_match.bank", "exact_match.merge", "exact_match.engine",
             "crossed_quote.engine"):
    STAGES.append((name, "sign-off run", f"status/signoff.{name}"))
for variant, level in (("base", "bank"), ("base", "merge"), ("base", "engine"), ("exact_match", "bank"),
                       ("exact_match", "merge"), ("exact_match", "engine"), ("crossed_quote", "engine")):
    STAGES.append((f"{variant} {level}", "hand-off views", f"handoff/{variant}/{level}/{level}_shift.sdc"))
for check in ("floorplan.bank", "floorplan.merge", "floorplan.engine", "scan_shift.bank", "scan_shift.merge",
              "scan_shift.engine", "reset_xcheck", "flat_timing", "targets", "scan_shift.exact_match.bank",
              "scan_shift.exact_match.merge", "scan_shift.exact_match.engine", "scan_shift.crossed_quote.engine",
              "flat_timing.exact_match", "flat_timing.crossed_quote"):
    STAGES.append((check, "check", f"status/check.{check}"))


def main():
    build = Path(sys.argv[1])
    start = datetime.datetime.fromisoformat(sys.argv[2].replace("Z", "+00:00"))
    print("level | stage | ended (UTC) | after start")
    for level, stage, path in STAGES:
        target = build / path
        if not target.exists():
            print(f"{level} | {stage} | not ended | -")
            continue
        ended = datetime.datetime.fromtimestamp(target.stat().st_mtime, datetime.timezone.utc)
        minutes = int((ended - start).total_seconds() // 60)
        note = ""
        if path.startswith("status/"):
            note = " (exit " + target.read_text().strip() + ")"
        print(f"{level} | {stage} | {ended:%H:%M:%S}{note} | {minutes // 60} h {minutes % 60:02d} min")


if __name__ == "__main__":
    main()
