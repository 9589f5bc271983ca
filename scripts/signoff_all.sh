#!/usr/bin/env bash
# Every level from its RTL to GDS, then the sign-off command at each level and
# the project's own checks on the routed layouts. Each step runs even when one
# before it fails; the script fails if any did, and build/signoff/steps.log
# lists them. The two sign-off runs go one after the other: together they
# need more memory than the build machine has.
set -u
cd "$(dirname "$0")/.."
build=${BUILD:-build}
jobs=${SIGNOFF_JOBS:-4}
out=$build/signoff
mkdir -p "$out"
log=$out/steps.log
: > "$log"
status=0
step() {
    echo "== $*" >> "$log"
    if "$@"; then echo pass >> "$log"; else echo fail >> "$log"; status=1; fi
}
slice_v=$build/prawn_slice/final/prawn_slice.v
top_v=$build/prawn_mla/final/prawn_mla.v
step make prawn_slice-final
step make prawn_slice-views SLICE_VIEW_DB=../eco/6_final.odb SLICE_VIEW_SPEF=../eco/6_final.spef
step make prawn_mla-final
step signoff run signoff/prawn_slice.toml -j "$jobs" --out "$out/prawn_slice"
step signoff run signoff/prawn_mla.toml -j "$jobs" --out "$out/prawn_mla"
step make scan-shift LEVEL=prawn_slice NETLIST="$slice_v"
step make scan-shift LEVEL=prawn_mla NETLIST="$top_v $slice_v"
step python3 scripts/check_floorplan.py prawn_slice --build "$build"
step python3 scripts/check_floorplan.py prawn_mla --build "$build"
step make slvt-share LEVEL=prawn_slice NETLIST="$slice_v"
step make slvt-share LEVEL=prawn_mla NETLIST="$top_v"
step make flat-timing
step make idle-power LEVEL=prawn_slice NETLIST="$slice_v" DEF="$build/prawn_slice/final/prawn_slice.def"
step make engine-power
step make engine-slvt
step make routed-floorplan-prawn_slice
step make routed-floorplan-prawn_mla
step make clock-skew-prawn_slice
step make clock-skew-prawn_mla
cat "$log"
exit $status
