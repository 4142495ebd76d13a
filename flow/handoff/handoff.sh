#!/bin/bash
# Hand-off views of one run's final database: handoff.sh RESULTS_DIR OUT_DIR RUN
set -euo pipefail

if [ $# -ne 3 ] || [ -z "$2" ]; then
    echo "usage: handoff.sh RESULTS_DIR OUT_DIR RUN" >&2
    exit 2
fi
results=$(realpath -m "$1")
out=$(realpath -m "$2")
run=$3
here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../.." && pwd)
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# The views are built in a folder of their own and replace OUT_DIR only once every step has passed.
stage=$out.partial
rm -rf "$stage"
mkdir -p "$stage/logs" "$stage/work"
: > "$stage/steps.txt"
started=$SECONDS

fail() {
    echo "handoff: $*" >&2
    exit 1
}

note() {
    printf '%-16s %6d s %8s  %s\n' "$1" "$2" "$3" "$4" >> "$stage/steps.txt"
}

# One OpenROAD session on one thread, with its wall time and peak memory. Sessions run in the work folder,
# where extraction leaves its ssca.totCap. On run release the longest, a lane session, took under 4 minutes,
# so one that runs for 20 is stopped and fails.
timeout=${HANDOFF_TIMEOUT:-1200}
session() {
    local name=$1 script=$2 status=0 begin=$SECONDS
    shift 2
    [[ $script = /* ]] || script=$here/$script
    (cd "$stage/work" && env "$@" /usr/bin/time -o "$stage/logs/$name.time" -f %M timeout "$timeout" \
        openroad -no_init -no_splash -threads 1 -exit "$script" > "$stage/logs/$name.log" 2>&1) || status=$?
    local memory=$(( $(tail -n 1 "$stage/logs/$name.time" 2>/dev/null || echo 0) / 1024 ))
    note "$name" $((SECONDS - begin)) "$memory MB" "$([ $status -eq 0 ] && echo pass || echo FAIL)"
    return $status
}

# Sessions run in the background, two at a time unless HANDOFF_JOBS is 1, which keeps the peak near 2 GB.
jobs_at_once=${HANDOFF_JOBS:-2}
start() {
    session "$@" &
    [ "$jobs_at_once" -gt 1 ] || settle
}

# Waits for the sessions started in the background and stops at the first step that failed.
settle() {
    local status=0
    for pid in $(jobs -p); do
        wait "$pid" || status=1
    done
    [ $status -eq 0 ] || fail "a step failed, see $stage/steps.txt and $stage/logs"
}

orfs_value() {
    make --no-print-directory -f "$FLOW_HOME/Makefile" FLOW_HOME="$FLOW_HOME" \
        DESIGN_CONFIG="$project/flow/config.mk" WORK_HOME="$stage/work" "print-$1" | sed -n "s/^$1: //p"
}

# Inputs
begin=$SECONDS
for file in 6_final.odb 6_final.gds 6_final.v 6_final.spef; do
    [ -s "$results/$file" ] || fail "$results/$file not found"
done
platform=$(orfs_value PLATFORM_DIR)
rcx_rules=${HANDOFF_RCX_RULES:-$(orfs_value RCX_RULES)}
slow_libs=$(orfs_value SLOW_LIB_FILES)
fast_libs=$(orfs_value FAST_LIB_FILES)
lefs="$(orfs_value TECH_LEF) $(orfs_value SC_LEF) $(orfs_value ADDITIONAL_LEFS)"
for file in "$platform/liberty_suppressions.tcl" "$rcx_rules" $slow_libs $fast_libs $lefs; do
    [ -s "$file" ] || fail "$file not found"
done
[ -n "$slow_libs" ] && [ -n "$fast_libs" ] || fail "the flow configuration gives no SLOW_LIB_FILES or FAST_LIB_FILES"

# The platform's rules hold one extraction corner, so the FF SPEF is a copy of the SS one. Rules with more
# corners need a second extraction here.
corners=$(awk '$1 == "DensityRate" { print $2; exit }' "$rcx_rules")
[ "$corners" = 1 ] || fail "$rcx_rules holds ${corners:-no} extraction corners, and the hand-off expects one"
note inputs $((SECONDS - begin)) - pass

export HANDOFF_PLATFORM=$platform HANDOFF_LEFS=$lefs HANDOFF_NETLIST=$stage/ssca.v HANDOFF_RUN=$run HANDOFF_PROJECT=$project

# Layout and netlist
begin=$SECONDS
cp "$results/6_final.gds" "$stage/ssca.gds"
cp "$results/6_final.v" "$stage/ssca.v"
note copy $((SECONDS - begin)) - pass

# Parasitics and abstract
start extract extract.tcl HANDOFF_ODB="$results/6_final.odb" HANDOFF_RCX_RULES="$rcx_rules" \
    HANDOFF_SPEF_OUT="$stage/ssca_ss.spef"
start abstract abstract.tcl HANDOFF_ODB="$results/6_final.odb" HANDOFF_LEF_OUT="$stage/ssca.lef"
settle
cp "$stage/ssca_ss.spef" "$stage/ssca_ff.spef"

# Stand-alone constraints, a session for each mode and corner
for mode in func shift; do
    for corner in SS FF; do
        tag=${corner,,}
        libs=$([ $corner = SS ] && echo "$slow_libs" || echo "$fast_libs")
        start "sdc_${mode}_$tag" sdc.tcl HANDOFF_LIBS="$libs" HANDOFF_SPEF="$stage/ssca_$tag.spef" \
            HANDOFF_MODE=$mode HANDOFF_CORNER=$corner HANDOFF_EFFECTIVE="$stage/work/effective_${mode}_$tag.sdc" \
            HANDOFF_SDC_OUT="$stage/ssca_${mode}_$tag.sdc"
    done
    settle
done

# Timing models, from the same constraints without set_driving_cell
for mode in func shift; do
    for corner in SS FF; do
        tag=${corner,,}
        libs=$([ $corner = SS ] && echo "$slow_libs" || echo "$fast_libs")
        grep -v '^set_driving_cell ' "$stage/ssca_${mode}_$tag.sdc" > "$stage/work/model_${mode}_$tag.sdc"
        start "model_${mode}_$tag" model.tcl HANDOFF_LIBS="$libs" HANDOFF_SPEF="$stage/ssca_$tag.spef" \
            HANDOFF_MODEL_SDC="$stage/work/model_${mode}_$tag.sdc" HANDOFF_LIBRARY="ssca_${mode}_$tag" \
            HANDOFF_LIB_OUT="$stage/ssca_${mode}_$tag.lib" HANDOFF_CLOCKS_OUT="$stage/work/clocks_${mode}_$tag.rpt"
    done
    settle
done
cp "$stage/work/clocks_func_ss.rpt" "$stage/ssca_clocks_ss.rpt"
cp "$stage/work/clocks_func_ff.rpt" "$stage/ssca_clocks_ff.rpt"

# Each SDC in a fresh session on the final netlist, and each model read back
for mode in func shift; do
    for corner in SS FF; do
        tag=${corner,,}
        libs=$([ $corner = SS ] && echo "$slow_libs" || echo "$fast_libs")
        start "check_${mode}_$tag" check.tcl HANDOFF_LIBS="$libs" HANDOFF_SDC_OUT="$stage/ssca_${mode}_$tag.sdc" \
            HANDOFF_LIB_OUT="$stage/ssca_${mode}_$tag.lib" HANDOFF_LIBRARY="ssca_${mode}_$tag"
    done
    settle
done

# Lane capture against the pin window, as in make own-checks
# CHECK_VALID_BEFORE and CHECK_VALID_AFTER are cleared, so that an override left in the environment cannot
# change the window of the hand-off's reports.
for mode in func shift; do
    for corner in SS FF; do
        tag=${corner,,}
        check_corner=$([ $corner = SS ] && echo slow || echo fast)
        start "lanes_${mode}_$tag" "$project/scripts/own/lane_capture.tcl" FLOW_HOME="$FLOW_HOME" \
            CHECK_ODB="$results/6_final.odb" CHECK_SPEF="$results/6_final.spef" CHECK_CORNER=$check_corner \
            CHECK_MODE=$mode CHECK_VALID_BEFORE= CHECK_VALID_AFTER= \
            CHECK_REPORT="$stage/work/lane_capture_${check_corner}_$mode.rpt"
    done
    settle
done

begin=$SECONDS
status=pass
python3 "$project/scripts/own/lane_table.py" --reports "$stage/work" --odb "$results/6_final.odb" \
    --output "$stage/ssca_lanes.rpt" > "$stage/logs/lane_table.log" 2>&1 || status=FAIL
note lane_table $((SECONDS - begin)) - $status
[ $status = pass ] || fail "lane_table failed, see $stage/logs/lane_table.log"
for mode in func shift; do
    cp "$stage/work/lane_capture_slow_$mode.rpt" "$stage/ssca_lanes_${mode}_ss.rpt"
    cp "$stage/work/lane_capture_fast_$mode.rpt" "$stage/ssca_lanes_${mode}_ff.rpt"
done

# Contents
begin=$SECONDS
cat > "$stage/README.txt" <<EOF
Chipinge-SSCA hand-off views of run $run, made by make handoff from its final database.

ssca.gds                    layout (6_final.gds)
ssca.v                      final netlist (6_final.v), flat
ssca.lef                    abstract, with VDD and VSS on the M8 and M9 straps
ssca_ss.spef                parasitics extracted with the platform's rules (rcx_patterns.rules)
ssca_ff.spef                the same extraction: the rules hold one corner, so the FF file is a copy of the SS one
ssca_MODE_CORNER.lib        timing models of the modes func and shift at SS and FF
ssca_MODE_CORNER.sdc        constraints of each mode at each corner, standing alone
ssca_clocks_CORNER.rpt      clock insertion delays that the models hold
ssca_lanes_MODE_CORNER.rpt  slack of each lane capture flop against the pin window, capture-flop skew
                            and rx_clkN insertion, in each mode at SS and FF
ssca_lanes.rpt              the four lane reports merged, with the worst slack of each lane and flop
steps.txt                   time and peak memory of each step
logs/                       log of each OpenROAD session

The timing views rest on the SRAM macros' Liberty, which is typical only (derated by 10% in the
constraints), so their figures are estimates. The models were written without set_driving_cell, one
session a corner. The lane reports time the lane pins against data valid 400 ps before and 350 ps
after each rising rx_clkN edge, as make own-checks does, on the final database with its own SPEF
(6_final.spef), which comes from the same extraction rules as ssca_ss.spef. MANIFEST.sha256 holds the
checksums of the views (sha256sum -c MANIFEST.sha256).
The source database, 6_final.odb of run $run, has the sha256 $(sha256sum < "$results/6_final.odb" | cut -d ' ' -f 1).
EOF
(cd "$stage" && sha256sum ssca.* ssca_* > MANIFEST.sha256)
rm -rf "$stage/work"
note manifest $((SECONDS - begin)) - pass
note total $((SECONDS - started)) - pass

rm -rf "$out"
mv "$stage" "$out"
cat "$out/steps.txt"
echo "handoff: views of run $run in $out"
