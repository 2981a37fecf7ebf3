# deliberate test bug: sign-off reports in which the bank's IR drop is over its 1.0% share
# python3 tests/faults/targets_bank_drop.py build/checks/faults/signoff
# python3 scripts/checks/targets.py --signoff build/checks/faults/signoff
import json
import sys
from pathlib import Path

folder = Path(sys.argv[1])
figures = {
    "engine": {"clock_latency_ns": 0.310, "clock_skew_ns": 0.021, "ir_drop_pct": 1.6,
               "bench_throughput_rpc": 1.0, "bench_latency_cycles": 20},
    "bank": {"clock_latency_ns": 0.180, "clock_skew_ns": 0.012, "ir_drop_pct": 1.4},
    "merge": {"clock_latency_ns": 0.200, "clock_skew_ns": 0.015, "ir_drop_pct": 0.7},
}
for level, values in figures.items():
    (folder / level).mkdir(parents=True, exist_ok=True)
    (folder / level / "report.json").write_text(json.dumps({"name": level, "figures": values}, indent=1) + "\n")
print(f"reports written under {folder}")
