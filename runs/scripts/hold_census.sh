#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 3 ]; then
    echo "usage: hold_census.sh LEVEL ODB OUT" >&2
    exit 2
fi
level=$1
odb=$(realpath -m "$2")
out=$(realpath -m "$3")
root=$(cd "$(dirname "$0")/../.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}

if [ ! -f "$root/flow/$level/config.mk" ]; then
    echo "hold_census: no level '$level' (flow/$level/config.mk)" >&2
    exit 2
fi
if [ ! -f "$odb" ]; then
    echo "hold_census: $odb is missing" >&2
    exit 2
fi

# libraries, corners and layer RC from ORFS, as the flow loads them
mkdir -p "$out/work"
start=$(date +%s)
HOLD_CENSUS_ODB=$odb HOLD_CENSUS_OUT=$out \
    make --no-print-directory -f "$flow_home/Makefile" -C "$out/work" \
    DESIGN_CONFIG="$root/flow/$level/config.mk" WORK_HOME="$out/work" \
    NUM_CORES=4 RUN_SCRIPT="$root/runs/scripts/hold_census.tcl" \
    RUN_LOG_NAME_STEM="hold_census_$level" run > "$out/$level.log" 2>&1 || {
    grep -E '^(Error|\[ERROR)' "$out/$level.log" >&2 || tail -n 3 "$out/$level.log" >&2
    echo "hold_census: $level failed; see $out/$level.log" >&2
    exit 1
}
sed -n '/^class /,$p' "$out/$level.hold_census.txt"
echo "hold_census: $level took $(( $(date +%s) - start )) s"
