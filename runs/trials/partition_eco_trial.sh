#!/usr/bin/env bash
# A partition's routed ECO on a copy of its routed database in WORK
# (results/asap7/LEVEL/base/6_final.*), with PATCH applied to a copy of the
# checkout's flow/partition/eco.tcl. Runs h4 and h5 ran it on release 1.0's
# databases.
set -euo pipefail
if [ $# -ne 3 ] || [ ! -f "$2/results/asap7/$1/base/6_final.odb" ] || [ ! -f "$3" ]; then
    echo "usage: partition_eco_trial.sh LEVEL WORK PATCH (a routed LEVEL in WORK/results/asap7/LEVEL/base)" >&2
    exit 2
fi
level=$1
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(realpath "$2")
mkdir -p "$work/trial"
cp "$root/flow/partition/eco.tcl" "$work/trial/eco.tcl"
patch -s "$work/trial/eco.tcl" < "$3"
orfs=(make -j1 --no-print-directory -C $work -f "${FLOW_HOME:-/opt/orfs/flow}/Makefile"
      DESIGN_CONFIG=$root/flow/$level/config.mk WORK_HOME=$work NUM_CORES=${THREADS:-4}
      "DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*")
"${orfs[@]}" FLOW_VARIANT=eco ECO_SOURCE=$work/results/asap7/$level/base ECO_SDC=$root/constraints/$level/$level.sdc \
    PROJECT_ROOT=$root RUN_SCRIPT=$work/trial/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
"${orfs[@]}" FLOW_VARIANT=eco do-6_report do-gds
