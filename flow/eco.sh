#!/bin/sh
# The ECO's sessions in turn: flow/eco.tcl, and, when it leaves an edited database (stage two),
# flow/eco_route.tcl and flow/eco_after.tcl, each in a process of its own.
# usage: flow/eco.sh RESULTS_DIR MAKE-COMMAND...   (the flow's make command for the variant, without a target)
set -eu
flow=$(cd "$(dirname "$0")" && pwd)
results=$1
shift
rm -f "$results/5_4_eco_edited.odb" "$results/5_4_eco.odb"
"$@" run RUN_SCRIPT="$flow/eco.tcl" RUN_LOG_NAME_STEM=5_4_eco
if [ -e "$results/5_4_eco_edited.odb" ]; then
    "$@" run RUN_SCRIPT="$flow/eco_route.tcl" RUN_LOG_NAME_STEM=5_4_eco_route
    "$@" run RUN_SCRIPT="$flow/eco_after.tcl" RUN_LOG_NAME_STEM=5_4_eco_after
fi
if [ ! -s "$results/5_4_eco.odb" ]; then
    echo "eco: $results/5_4_eco.odb was not written"
    exit 1
fi
