#!/usr/bin/env python3
"""Writes a revision's patches from its edited tree.

    python3 eco/diff_tree.py BASE TREE OUT
BASE is the frozen base (the repository's root), TREE the patched copy and
OUT the revision's folder. Each patch covers one part of the tree.
"""

import difflib
import sys
from pathlib import Path

PARTS = {
    "rtl.patch": ["rtl"],
    "model.patch": ["model"],
    "bench.patch": ["tb"],
    "cases.patch": ["tests/cases"],
}

GENERATED = {
    "cases.patch": "Generated cases, written by model/make_cases.py of the patched tree\n"
                   "through make eco-{name}-patches; do not edit.\n\n",
}


def files(root, folders):
    found = set()
    for folder in folders:
        base = root / folder
        if base.is_dir():
            for path in base.rglob("*"):
                if path.is_file() and "__pycache__" not in path.parts:
                    found.add(path.relative_to(root).as_posix())
    return found


def diff(base, tree, folders):
    lines = []
    for name in sorted(files(base, folders) | files(tree, folders)):
        old = base / name
        new = tree / name
        old_text = old.read_text().splitlines(keepends=True) if old.exists() else []
        new_text = new.read_text().splitlines(keepends=True) if new.exists() else []
        if old_text == new_text:
            continue
        old_label = f"a/{name}" if old.exists() else "/dev/null"
        new_label = f"b/{name}" if new.exists() else "/dev/null"
        lines.extend(difflib.unified_diff(old_text, new_text, old_label, new_label))
    return "".join(lines)


def main():
    base, tree, out = (Path(argument) for argument in sys.argv[1:4])
    out.mkdir(parents=True, exist_ok=True)
    for patch, folders in PARTS.items():
        text = diff(base, tree, folders)
        path = out / patch
        if text:
            path.write_text(GENERATED.get(patch, "").format(name=out.name) + text)
            print(path)
        elif path.exists():
            path.unlink()


if __name__ == "__main__":
    main()
