#!/usr/bin/env python3
"""Writes eco/NAME/designs/*.json from designs/*.json; run after a change to either."""
import json
import pathlib

ROOT = pathlib.Path(__file__).resolve().parent.parent

# levels with a configuration, and the run that takes the second random seed's place
REVISIONS = {
    "exact_match": {"levels": ["bank", "merge", "engine"], "run": "+test=exact_match"},
    "crossed_quote": {"levels": ["engine"], "run": "+test=crossed_quote"},
}
REPLACED_RUN = "+test=random +seed=2"
PATCHED = ("rtl/", "tb/", "model/", "tests/cases")


def patched(path, source):
    return f"{source}/{path}" if path.startswith(PATCHED) else path


def revise(document, name, run):
    source = f"build/eco/{name}/src"
    document = json.loads(json.dumps(document))
    document["files"] = [patched(path, source) for path in document["files"]]
    document["model"] = patched(document["model"], source)
    bench = document["bench"]
    bench["files"] = [patched(path, source) for path in bench["files"]]
    bench["data"] = [patched(path, source) for path in bench["data"]]
    bench["plusargs"] = [run if plusargs == REPLACED_RUN else plusargs for plusargs in bench["plusargs"]]
    assert run in bench["plusargs"]
    return document


for name, revision in REVISIONS.items():
    folder = ROOT / "eco" / name / "designs"
    folder.mkdir(parents=True, exist_ok=True)
    for level in revision["levels"]:
        base = json.loads((ROOT / "designs" / f"{level}.json").read_text())
        text = json.dumps(revise(base, name, revision["run"]), indent=2) + "\n"
        (folder / f"{level}.json").write_text(text)
