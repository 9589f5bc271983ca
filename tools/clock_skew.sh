#!/usr/bin/env bash
# clock insertion delay and port-register skew of one routed level at one corner
# usage: clock_skew.sh OUT CORNER LEVEL SPEF NETLIST [NETLIST ...]
# CLOCK_MACRO_LIBS: the macros' Liberty at that corner. At the top,
# CLOCK_BLOCKS names the hardened block and CLOCK_BLOCK_RESULT its own result
# at the same corner, whose insertion delay is added to the arrival at its pin.
set -eu
out=$1; corner=$2; level=$3; spef=$4
shift 4
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"
sdc=$root/constraints/$level.sdc
for file in "$spef" "$sdc" "$@" ${CLOCK_MACRO_LIBS:-} ${CLOCK_BLOCK_RESULT:-}; do
    [ -f "$file" ] || { echo "CLOCK FAIL: $file is missing"; exit 1; }
done
if [ -n "${CLOCK_BLOCKS:-}" ] && [ -z "${CLOCK_BLOCK_RESULT:-}" ]; then
    echo "CLOCK FAIL: CLOCK_BLOCKS needs the block's own result (CLOCK_BLOCK_RESULT)"
    exit 1
fi
libs="$(ls $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_${corner}_nldm_*.lib* | tr '\n' ' ') ${CLOCK_MACRO_LIBS:-}"
CLOCK_LIBS="$libs" CLOCK_NETLISTS="$*" CLOCK_TOP="$level" CLOCK_SPEF="$spef" CLOCK_SDC="$sdc" \
    CLOCK_BLOCKS="${CLOCK_BLOCKS:-}" timeout 3600 sta -no_init -no_splash -threads ${CLOCK_THREADS:-1} -exit \
    "$root/scripts/clock_skew.tcl" > "$out/clock.log" 2>&1 \
    || { echo "CLOCK FAIL: the timer stopped, see $out/clock.log"; tail -n 5 "$out/clock.log"; exit 1; }
python3 "$root/scripts/clock_skew.py" "$out/clock.log" --corner "$corner" --level "$level" \
    ${CLOCK_BLOCK_RESULT:+--block-result "$CLOCK_BLOCK_RESULT"} | tee "$out/result.txt"
exit "${PIPESTATUS[0]}"
