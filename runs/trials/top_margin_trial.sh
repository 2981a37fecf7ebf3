#!/usr/bin/env bash
# The top from its clock tree to the second ECO round, on a copy of a placed
# top in WORK (results/asap7/engine/base up to 3_place, with its objects and
# logs), with the checkout's flow settings. The partitions' views are read
# from build/views. Run h2 ran it on release 1.0's placement.
set -euo pipefail
if [ $# -ne 1 ] || [ ! -f "$1/results/asap7/engine/base/3_place.odb" ]; then
    echo "usage: top_margin_trial.sh WORK (a placed top in WORK/results/asap7/engine/base)" >&2
    exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(realpath "$1")
threads=${THREADS:-5}
orfs=(make -j1 -C "${FLOW_HOME:-/opt/orfs/flow}" DESIGN_CONFIG=$root/flow/engine/config.mk WORK_HOME=$work
      NUM_CORES=$threads "DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*"
      MAKE_TRACKS=$root/flow/engine/tracks.tcl)
results=$work/results/asap7/engine
check() { CHECK_ODB=$1 openroad -no_init -no_splash -exit -threads $threads $root/flow/engine/check_tracks.tcl; }

"${orfs[@]}" do-cts
"${orfs[@]}" do-route
check $results/base/5_route.odb
"${orfs[@]}" do-finish
check $results/base/6_final.odb
"${orfs[@]}" do-gds

# both rounds as flow/Makefile.engine runs them
"${orfs[@]}" FLOW_VARIANT=eco ECO_SOURCE=$results/base ECO_KEEP_WIRES=1 ECO_SDC=$root/constraints/engine/engine.sdc \
    RUN_SCRIPT=$root/flow/partition/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
"${orfs[@]}" FLOW_VARIANT=eco do-6_report do-gds
check $results/eco/6_final.odb
"${orfs[@]}" FLOW_VARIANT=hold ECO_SOURCE=$results/eco ECO_KEEP_WIRES=1 ECO_SDC=$root/constraints/engine/engine.sdc \
    RUN_SCRIPT=$root/flow/partition/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
"${orfs[@]}" FLOW_VARIANT=hold do-6_report do-gds
check $results/hold/6_final.odb
