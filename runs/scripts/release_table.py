#!/usr/bin/env python3
"""Prints the release tables of the README from a build's sign-off reports.

Usage: release_table.py BUILD

Reads report.json of each level's sign-off run in BUILD/signoff (the base's
levels and each revision's layout) and prints two Markdown tables: each
level's verdict, whether the run applied the release bars, setup and hold
slack and the cell counts; and each revised level's ECO figures. A report
that is missing, or a figure that it lacks, stops the script with an error.
"""
import json
import sys
from pathlib import Path

RUNS = [
    ("base", "bank", "signoff/bank"),
    ("base", "merge", "signoff/merge"),
    ("base", "engine", "signoff/engine"),
    ("exact_match", "bank", "signoff/eco/exact_match.bank.layout"),
    ("exact_match", "merge", "signoff/eco/exact_match.merge.layout"),
    ("exact_match", "engine", "signoff/eco/exact_match.engine.layout"),
    ("crossed_quote", "engine", "signoff/eco/crossed_quote.engine.layout"),
]
MOVED_LIMIT = 200


def figure(report, name, path):
    try:
        return report["figures"][name]
    except KeyError:
        sys.exit(f"release_table.py: {path} has no figure {name}")


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    build = Path(sys.argv[1])
    reports = []
    for variant, level, folder in RUNS:
        path = build / folder / "report.json"
        if not path.exists():
            sys.exit(f"release_table.py: {path} is missing")
        reports.append((variant, level, path, json.loads(path.read_text())))

    print("| variant | level | verdict | release bars | setup at SS (ps) | hold, worst corner (ps) "
          "| synthesis cells | placed cells |")
    print("| --- | --- | --- | --- | --- | --- | --- | --- |")
    for variant, level, path, report in reports:
        setup = figure(report, "setup_slack_ns", path) * 1000
        hold = figure(report, "hold_slack_ns", path) * 1000
        print(f"| {variant} | {level} | SIGNOFF {report['verdict']} | "
              f"{'yes' if report.get('release') else 'no'} | {setup:+.1f} | {hold:+.1f} | "
              f"{figure(report, 'synth_cells', path):,} | {figure(report, 'placed_cells', path):,} |")

    print()
    print("| revision, level | cells added | moved (limit 200) | resized | removed | nets rerouted |")
    print("| --- | --- | --- | --- | --- | --- |")
    for variant, level, path, report in reports:
        if variant == "base":
            continue
        moved = figure(report, "cells_moved", path)
        flag = "" if moved <= MOVED_LIMIT else " (over)"
        print(f"| {variant}, {level} | {figure(report, 'cells_added', path):,} | {moved}{flag} | "
              f"{figure(report, 'cells_resized', path)} | {figure(report, 'cells_removed', path):,} | "
              f"{figure(report, 'nets_rerouted', path):,} |")


if __name__ == "__main__":
    main()
