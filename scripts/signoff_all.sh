#!/usr/bin/env bash
# make signoff: both builds from RTL to GDS, the sign-off command on all four
# configurations, the project's own checks on the final layouts of both
# builds, and the hand-off.
#
#   frozen build   prawn_slice, prawn_mla (each with its closure ECO)
#   late change    the patched copy, the ECO stage on the frozen routed slice,
#                  the top with the ECO slice (prawn_slice_eco, prawn_mla_eco)
#
# The run takes longer than one working session, so it resumes.
# build/signoff/steps.log names the commit on its first line and every
# finished step with its result and time. Started again on the same commit
# (and the same uncommitted changes, if any), the run keeps each finished
# step and continues from the first unfinished one; a step that was in
# flight is run again whole. On another commit, or with no log, build/ is
# emptied and the run starts over (SIGNOFF_FRESH=1 forces that, and
# SIGNOFF_FRESH=0 never empties build/, for work on this script).
#
# A step starts only if its usual time ends before SIGNOFF_UNTIL (seconds
# since the epoch), and none starts once build/signoff/stop exists; the run
# then ends with exit status 3 between steps, to be continued later.
#
# Each step runs even when one before it fails; the run fails if any did.
# The sign-off runs go one after the other with nothing beside them, since a
# whole run of the slice comes near the build machine's memory, and their
# lines give the verdict and the peak memory in use on the machine. Thread
# counts are pinned (SIGNOFF_JOBS for the sign-off command, THREADS for
# layout, synthesis and the own checks), so that runs repeat.
# SIGNOFF_RECORD=1 adds --record to the four sign-off runs.
set -u
cd "$(dirname "$0")/.."
root=$(pwd)
build=${BUILD:-$root/build}
jobs=${SIGNOFF_JOBS:-4}
threads=${THREADS:-4}
record=${SIGNOFF_RECORD:-0}

out=$build/signoff
log=$out/steps.log
# runs/signoff.csv is left out, since --record writes it during the run
commit=$(git rev-parse HEAD 2> /dev/null || echo unknown)
if ! git diff --quiet HEAD -- . ':(exclude)runs/signoff.csv' 2> /dev/null; then
    commit="$commit with uncommitted changes $(git diff HEAD -- . ':(exclude)runs/signoff.csv' | sha1sum | cut -c1-12)"
fi
header="make signoff on commit $commit"

fresh=${SIGNOFF_FRESH:-auto}
if [ "$fresh" = auto ]; then
    if [ -f "$log" ] && [ "$(head -n 1 "$log")" = "$header" ]; then fresh=0; else fresh=1; fi
fi
if [ "$fresh" = 1 ]; then
    # build/ may be a link: its contents go, not the link
    mkdir -p "$build"
    find "$build"/ -mindepth 1 -maxdepth 1 -exec rm -rf {} +
fi
mkdir -p "$out"
rm -f "$out/stop"
if [ -f "$log" ] && [ "$(head -n 1 "$log")" = "$header" ]; then
    echo "resumed $(date -u '+%Y-%m-%d %H:%M UTC')" >> "$log"
else
    echo "$header" > "$log"
    echo "started $(date -u '+%Y-%m-%d %H:%M UTC')" >> "$log"
fi
status=0
mk=(make --no-print-directory PNR_THREADS="$threads" SYNTH_THREADS="$threads" CHECK_THREADS="$threads")

# usual minutes of each step on the build machine, for SIGNOFF_UNTIL
declare -A minutes=(
    [slice_final]=25 [slice_views]=5 [slice_equiv]=65 [top_final]=12
    [eco_designs]=3 [eco_slice_final]=30 [eco_slice_views]=5 [eco_slice_equiv]=5 [eco_top_final]=12
    [signoff_prawn_slice]=85 [signoff_prawn_mla]=140 [signoff_prawn_slice_eco]=80 [signoff_prawn_mla_eco]=140
    [frozen_idle_power]=25 [eco_idle_power]=25 [frozen_ir_standin]=10 [eco_ir_standin]=10
)

# A step that the log shows finished keeps its result. Otherwise it may not
# start after a stop request or too close to SIGNOFF_UNTIL; the run then ends.
# SIGNOFF_SKIP lists steps (shell patterns) to leave out while working on
# this script; each is written down as skipped, and the run then fails.
skipped() {
    local pattern
    if grep -Eq "^(pass|fail|open) $1 in " "$log"; then
        echo "kept $(grep -E "^(pass|fail|open) $1 in " "$log" | tail -n 1)"
        return 0
    fi
    if [ -e "$out/stop" ]; then
        echo "stopped before $1: build/signoff/stop exists, $(date -u '+%Y-%m-%d %H:%M UTC')" | tee -a "$log"
        exit 3
    fi
    if [ -n "${SIGNOFF_UNTIL:-}" ] && [ $(($(date +%s) + ${minutes[$1]:-10} * 60)) -gt "$SIGNOFF_UNTIL" ]; then
        echo "stopped before $1: its ${minutes[$1]:-10} minutes would pass SIGNOFF_UNTIL, $(date -u '+%Y-%m-%d %H:%M UTC')" | tee -a "$log"
        exit 3
    fi
    local -a patterns
    read -ra patterns <<< "${SIGNOFF_SKIP:-}"
    for pattern in "${patterns[@]}"; do
        # shellcheck disable=SC2254
        case $1 in $pattern) echo "skipped $1 (SIGNOFF_SKIP)" | tee -a "$log"; status=1; return 0 ;; esac
    done
    return 1
}

step() {
    local name=$1
    shift
    skipped "$name" && return
    local start=$SECONDS result
    echo "== $name: $*" | tee -a "$log"
    if "$@" > "$out/$name.log" 2>&1; then
        result=pass
    elif python3 scripts/pending.py "$name" "$out/$name.log"; then
        # a step that a row of signoff/pending covers is open, not failed
        result=open
    else
        result=fail
        status=1
    fi
    echo "$result $name in $((SECONDS - start)) s (log $out/$name.log)" | tee -a "$log"
}

# peak memory in use on the machine, sampled every 5 s while PID lives
memory_peak() {
    local pid=$1 peak=0 used
    while kill -0 "$pid" 2> /dev/null; do
        used=$(awk '/MemTotal/ {t = $2} /MemAvailable/ {a = $2} END {print int((t - a) / 1024)}' /proc/meminfo)
        [ "$used" -gt "$peak" ] && peak=$used
        sleep 5
    done
    echo "$peak"
}

signoff_step() {
    local config=$1 start=$SECONDS result verdict pid peak
    skipped "signoff_$config" && return
    local args=(run "signoff/$config.toml" -j "$jobs" --out "$out/$config")
    [ "$record" = 1 ] && args+=(--record)
    echo "== signoff_$config: signoff ${args[*]}" | tee -a "$log"
    signoff "${args[@]}" > "$out/$config.log" 2>&1 &
    pid=$!
    peak=$(memory_peak "$pid")
    if wait "$pid"; then result=pass; else result=fail; status=1; fi
    verdict=$(grep '^SIGNOFF ' "$out/$config.log" | tail -n 1)
    echo "$result signoff_$config in $((SECONDS - start)) s, peak memory in use ${peak} MB: ${verdict:-no verdict line}" | tee -a "$log"
    [ -n "$verdict" ] || status=1
}

slice_v=$build/prawn_slice/final/prawn_slice.v
top_v=$build/prawn_mla/final/prawn_mla.v
eco_slice_v=$build/prawn_slice_eco/final/prawn_slice.v
eco_top_v=$build/prawn_mla_eco/final/prawn_mla.v
eco_spef=$build/prawn_slice_eco/pnr/results/asap7/prawn_slice/base/6_final.spef

# frozen build: slice to its closure ECO, its views from the closed layout, top
step slice_final "${mk[@]}" prawn_slice-final
step slice_views "${mk[@]}" prawn_slice-views SLICE_VIEW_DB=../eco/6_final.odb SLICE_VIEW_SPEF=../eco/6_final.spef
# the final netlist from the reset, within the checker's hour
step slice_equiv "${mk[@]}" equiv LEVEL=prawn_slice EQUIV_NETLIST_prawn_slice="$slice_v" \
    EQUIV_RESET=rst_n=0 EQUIV_RESET_CYCLES=8 EQUIV_WALL_S=3600
step top_final "${mk[@]}" prawn_mla-final

# late change: the patched copy, the ECO slice and its views, the top on them
step eco_designs "${mk[@]}" eco-designs
step eco_slice_final "${mk[@]}" prawn_slice_eco-final
step eco_slice_views "${mk[@]}" prawn_slice_eco-views
step eco_slice_equiv "${mk[@]}" prawn_slice_eco-equiv
step eco_top_final "${mk[@]}" prawn_mla_eco-final

# sign-off, one configuration at a time; each top after its slice, whose
# report its levels check reads
for config in prawn_slice prawn_mla prawn_slice_eco prawn_mla_eco; do
    signoff_step "$config"
done

# the top's static drop with each slice's current at its grid crossings,
# evenly and by the slice run's own current map
step frozen_ir_standin "${mk[@]}" ir-standin NAME=prawn_mla
step eco_ir_standin "${mk[@]}" ir-standin NAME=prawn_mla_eco
step frozen_ir_standin_map "${mk[@]}" ir-standin NAME=prawn_mla IR_LOAD=map
step eco_ir_standin_map "${mk[@]}" ir-standin NAME=prawn_mla_eco IR_LOAD=map IR_SLICE_OUT="$out/prawn_slice_eco"

# own checks on the frozen build
step frozen_scan_shift_slice "${mk[@]}" scan-shift LEVEL=prawn_slice NETLIST="$slice_v"
step frozen_scan_shift_top "${mk[@]}" scan-shift LEVEL=prawn_mla NETLIST="$top_v $slice_v"
step frozen_fourstate env XCHECK_DIR="$build/checks/frozen/xcheck" scripts/xcheck_reset.sh
step frozen_fourstate_probe env XCHECK_DIR="$build/checks/frozen/xcheck" scripts/xcheck_reset.sh --early
step frozen_flat_timing "${mk[@]}" flat-timing CHECKS_BUILD="$build/checks/frozen"
step frozen_floorplan_slice "${mk[@]}" routed-floorplan-prawn_slice
step frozen_floorplan_top "${mk[@]}" routed-floorplan-prawn_mla
step frozen_slvt_slice "${mk[@]}" slvt-share LEVEL=prawn_slice NETLIST="$slice_v"
step frozen_slvt_engine "${mk[@]}" engine-slvt
step frozen_idle_power "${mk[@]}" engine-power CHECKS_BUILD="$build/checks/frozen"
step frozen_clock_slice "${mk[@]}" clock-skew-prawn_slice CHECKS_BUILD="$build/checks/frozen"
step engine_clock_skew "${mk[@]}" clock-skew-prawn_mla CHECKS_BUILD="$build/checks/frozen"

# own checks on the late change's build
step eco_scan_shift_slice "${mk[@]}" scan-shift LEVEL=prawn_slice NETLIST="$eco_slice_v" \
    scan_limit_prawn_slice=500 CHECKS_BUILD="$build/checks/eco"
step eco_scan_shift_top "${mk[@]}" scan-shift LEVEL=prawn_mla NETLIST="$eco_top_v $eco_slice_v" \
    CHECKS_BUILD="$build/checks/eco"
step eco_fourstate env XCHECK_DIR="$build/checks/eco/xcheck" DESIGN_JSON="$build/eco/designs/prawn_mla_eco.json" \
    scripts/xcheck_reset.sh --run "+test=stream +case=small +cases=$build/eco/src/tests/cases"
step eco_flat_timing "${mk[@]}" flat-timing CHECKS_BUILD="$build/checks/eco" \
    FLAT_TOP_NETLIST="$eco_top_v" FLAT_SLICE_NETLIST="$eco_slice_v" FLAT_SLICE_SPEF_SS="$eco_spef"
step eco_floorplan_slice "${mk[@]}" routed-floorplan-prawn_slice DEF="$build/prawn_slice_eco/final/prawn_slice.def" \
    CHAIN_LIMIT=500
step eco_floorplan_top "${mk[@]}" routed-floorplan-prawn_mla DEF="$build/prawn_mla_eco/final/prawn_mla.def"
step eco_slvt_slice "${mk[@]}" slvt-share LEVEL=prawn_slice NETLIST="$eco_slice_v"
step eco_slvt_engine "${mk[@]}" engine-slvt ENGINE_TOP_NETLIST="$eco_top_v" ENGINE_SLICE_NETLIST="$eco_slice_v"
step eco_idle_power "${mk[@]}" engine-power CHECKS_BUILD="$build/checks/eco" \
    ENGINE_DESIGN="$build/eco/designs/prawn_mla_eco.json" ENGINE_SIGNOFF=signoff/prawn_mla_eco.toml \
    ENGINE_TOP_DEF="$build/prawn_mla_eco/final/prawn_mla.def" ENGINE_TOP_NETLIST="$eco_top_v" \
    ENGINE_TOP_SPEF="$out/prawn_mla_eco/parasitics/TT.spef" ENGINE_SLICE_DEF="$build/prawn_slice_eco/final/prawn_slice.def" \
    ENGINE_SLICE_NETLIST="$eco_slice_v" ENGINE_SLICE_SPEF="$out/prawn_slice_eco/parasitics/TT.spef"
step eco_clock_slice "${mk[@]}" clock-skew-prawn_slice CHECKS_BUILD="$build/checks/eco" \
    NETLIST="$eco_slice_v" PARASITICS="$out/prawn_slice_eco/parasitics"
step eco_clock_top "${mk[@]}" clock-skew-prawn_mla CHECKS_BUILD="$build/checks/eco" \
    NETLIST="$eco_top_v" PARASITICS="$out/prawn_mla_eco/parasitics" CLOCK_SLICE_VIEWS="$build/prawn_slice_eco/views"

# hand-off of both builds, from the layouts above
step handoff "${mk[@]}" handoff

# results of every session of this run
grep -Eq '^(fail|skipped) ' "$log" && status=1
echo "make signoff: $(grep -c '^pass ' "$log") steps passed, $(grep -c '^fail ' "$log") failed, $(grep -c '^open ' "$log") open (listed in signoff/pending), $(grep -c '^skipped ' "$log") skipped" | tee -a "$log"
exit $status
