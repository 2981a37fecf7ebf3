from pathlib import Path

from make_cases import CASES_DIR, generate


def test_committed_cases_are_current(tmp_path):
    fresh = generate(tmp_path)
    assert fresh
    for path in fresh:
        committed = CASES_DIR / path.name
        assert committed.exists(), f"{committed} is missing: run model/make_cases.py"
        assert committed.read_text() == path.read_text(), f"{committed} is stale: run model/make_cases.py"

    names = {path.name for path in fresh}
    extra = [path.name for path in CASES_DIR.glob("*.hex") if path.name not in names]
    assert not extra, f"files no case generates: {extra}"
