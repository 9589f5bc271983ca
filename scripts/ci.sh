#!/usr/bin/env bash
# landing checks: model, function at both levels, flow through placement, early sign-off, floorplan rules
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()
opened=()

step() {
    local name=$1
    shift
    echo "== $name"
    if "$@" >"$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass"
    elif grep -q "^$name " signoff/pending 2>/dev/null; then
        opened+=("$name")
        echo "   open, listed in signoff/pending (log $out/$name.log)"
        tail -n 10 "$out/$name.log"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL (log $out/$name.log)"
        tail -n 25 "$out/$name.log"
    fi
}

signoff_step() {
    local name=$1
    shift
    step "$name" signoff run "$@" --out "$out/signoff/$name"
    grep -h '^SIGNOFF\|^PASS\|^FAIL\|^OPEN\|^ERROR\|^ *fail\|^ *error' "$out/$name.log" | head -n 40
}

# reference model
step model python3 -m pytest model -q

# four-state reset simulation
step xcheck scripts/xcheck_reset.sh

# function on the RTL
signoff_step slice_function signoff/prawn_slice.toml --only lock,design,bench,mutants
signoff_step top_function signoff/prawn_mla.toml --only lock,design,bench,mutants

# flow at full size, as far as each level goes
step slice_flow make place LEVEL=prawn_slice
step slice_views make prawn_slice-views
step top_flow make place LEVEL=prawn_mla

# constraints and taps on the placed databases
signoff_step slice_early signoff/prawn_slice.toml --early build/prawn_slice/place/prawn_slice.def
signoff_step top_early signoff/prawn_mla.toml --early build/prawn_mla/place/prawn_mla.def

# floorplan and scan rules
step slice_floorplan python3 scripts/check_floorplan.py prawn_slice
step top_floorplan python3 scripts/check_floorplan.py prawn_mla

echo
for name in "${opened[@]}"; do
    echo "open, listed in signoff/pending: $name"
done
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
