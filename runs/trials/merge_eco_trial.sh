#!/usr/bin/env bash
# merge's routed ECO on a copy of its routed database in WORK
# (results/asap7/merge/base/6_final.*), with eco_small_hold_cells.patch
# applied to a copy of the checkout's flow/partition/eco.tcl. Run h4 ran
# it on release 1.0's database.
set -euo pipefail
if [ $# -ne 1 ] || [ ! -f "$1/results/asap7/merge/base/6_final.odb" ]; then
    echo "usage: merge_eco_trial.sh WORK (a routed merge in WORK/results/asap7/merge/base)" >&2
    exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(realpath "$1")
mkdir -p "$work/trial"
cp "$root/flow/partition/eco.tcl" "$work/trial/eco.tcl"
patch -s "$work/trial/eco.tcl" < "$root/runs/trials/eco_small_hold_cells.patch"
orfs=(make -j1 --no-print-directory -C $work -f "${FLOW_HOME:-/opt/orfs/flow}/Makefile"
      DESIGN_CONFIG=$root/flow/merge/config.mk WORK_HOME=$work NUM_CORES=${THREADS:-4}
      "DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*")
"${orfs[@]}" FLOW_VARIANT=eco ECO_SOURCE=$work/results/asap7/merge/base ECO_SDC=$root/constraints/merge/merge.sdc \
    PROJECT_ROOT=$root RUN_SCRIPT=$work/trial/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
"${orfs[@]}" FLOW_VARIANT=eco do-6_report do-gds
