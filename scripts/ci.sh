#!/usr/bin/env bash
# landing checks: model, function at both levels, the flow through detailed
# routing and the slice's closure ECO, routed timing, equivalence, early
# sign-off and floorplan rules
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
rm -f "$out"/*.result

# A failing step is open, not failed, when a row of signoff/pending covers it
# (scripts/pending.py).
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" >"$out/$name.log" 2>&1; then
        echo pass >"$out/$name.result"
    elif python3 scripts/pending.py "$name" "$out/$name.log"; then
        echo open >"$out/$name.result"
    else
        echo fail >"$out/$name.result"
    fi
    echo "== $name: $(cat "$out/$name.result") in $((SECONDS - start)) s"
}

signoff_step() {
    local name=$1
    shift
    step "$name" signoff run "$@" --out "$out/signoff/$name"
}

# function on the RTL, beside the flow
function_checks() {
    step model python3 -m pytest model -q
    step scripts python3 -m pytest scripts -q
    step xcheck scripts/xcheck_reset.sh
    signoff_step slice_function signoff/prawn_slice.toml --only lock,design,bench,coverage,mutants
    signoff_step top_function signoff/prawn_mla.toml --only lock,design,bench,coverage,mutants
}

# The slice from its placement to detailed routing and its closure ECO,
# beside the top. Its routed database misses setup at SS until the ECO
# repairs it (runs/ci_route_checks.rst), so the ECO's layout is the one that
# is timed.
slice_eco=$PWD/build/prawn_slice/pnr/results/asap7/prawn_slice/eco
slice_route() {
    step slice_route make prawn_slice-route PNR_THREADS=6
    step slice_route_check make prawn_slice-route-check
    step slice_eco make prawn_slice-eco PNR_THREADS=6
    step slice_eco_route_check python3 scripts/route_check.py "$slice_eco/5_route_drc.rpt" "$slice_eco/eco.log"
    step slice_route_timing make prawn_slice-route-timing SLICE_TIMING_DB="$slice_eco/6_final.odb"
    step slice_equiv make equiv LEVEL=prawn_slice EQUIV_NETLIST_prawn_slice=build/prawn_slice/final/prawn_slice.v
}

function_checks &
function_job=$!

# the slice placed, judged, then routed and proved beside the top's steps
step slice_flow make place LEVEL=prawn_slice PNR_THREADS=6 SYNTH_THREADS=6
step slice_views make prawn_slice-views
signoff_step slice_early signoff/prawn_slice.toml --early build/prawn_slice/place/prawn_slice.def
step slice_floorplan python3 scripts/check_floorplan.py prawn_slice
step slice_scan_shift make scan-shift LEVEL=prawn_slice
step slice_slvt make slvt-share LEVEL=prawn_slice
slice_route &
route_job=$!

# the top on the placed slice's views
step top_flow make place LEVEL=prawn_mla PNR_THREADS=3 SYNTH_THREADS=3
signoff_step top_early signoff/prawn_mla.toml --early build/prawn_mla/place/prawn_mla.def
step top_floorplan python3 scripts/check_floorplan.py prawn_mla
step top_scan_shift make scan-shift LEVEL=prawn_mla
step top_route make prawn_mla-route PNR_THREADS=3
step top_route_check make prawn_mla-route-check
step top_route_timing make prawn_mla-route-timing
step top_equiv make equiv LEVEL=prawn_mla EQUIV_NETLIST_prawn_mla=build/prawn_mla/route/prawn_mla.v

wait $route_job $function_job

echo
passed=0
failed=0
for result in "$out"/*.result; do
    name=$(basename "$result" .result)
    case $(cat "$result") in
        pass) passed=$((passed + 1)) ;;
        open) echo "open, listed in signoff/pending: $name (log $out/$name.log)" ;;
        *) failed=$((failed + 1)); echo "failed: $name (log $out/$name.log)"; tail -n 25 "$out/$name.log" ;;
    esac
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
