#!/usr/bin/env bash
# Scan shift check: traces every chain of a netlist, shifts a pattern through
# all of them at once in poppy from an unknown start, and compares each
# scan_out with the traced length and polarity.
# usage: tools/scan_shift.sh LEVEL OUT_DIR LIMIT NETLIST [NETLIST ...]
# SCAN_SDC sets the shift constraints (default constraints/LEVEL_shift.sdc),
# SCAN_HOLD the inputs held during shift, such as resets (PORT=VALUE ...).
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

if [ $# -lt 4 ]; then
  echo "usage: $0 LEVEL OUT_DIR LIMIT NETLIST [NETLIST ...]" >&2
  exit 2
fi
level=$1
out=$2
limit=$3
shift 3
netlists=()
for netlist in "$@"; do
  if [ ! -f "$netlist" ]; then
    echo "SCAN FAIL: no netlist $netlist"
    exit 1
  fi
  netlists+=("$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")")
done
sdc=${SCAN_SDC:-$root/constraints/${level}_shift.sdc}
hold=${SCAN_HOLD:-}

mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -f "$out/sim.log" "$out/chains.json"

# chains and testbench
python3 "$root/scripts/scan_chains.py" bench --top "$level" --sdc "$sdc" --out "$out" --limit "$limit" \
  --hold $hold -- "${netlists[@]}" | tee "$out/trace.log"

# cell models for every threshold voltage
python3 "$root/scripts/asap7_models.py" "$out/models" > /dev/null
{
  cat "$out/models/models.f"
  ls "$root"/rtl/macros/*.sv
  printf '%s\n' "${netlists[@]}"
  echo "$out/scan_shift_tb.sv"
} > "$out/files.f"

# Specify blocks are off: the run is a zero-delay shift, and the cells' timing
# checks would only add notifier X on the unannotated netlist.
status=0
timeout 3600 poppy sim -f "$out/files.f" --top scan_shift_tb --seed 1 --timescale 1ns/1ps -nospecify \
  --threads "${SIM_THREADS:-3}" --build-threads "${SIM_THREADS:-3}" > "$out/sim.log" 2>&1 || status=$?
if [ "$status" != 0 ]; then
  grep -v '^SHIFT' "$out/sim.log" | tail -n 20
  echo "SCAN FAIL: the simulator exited with $status (log $out/sim.log)"
  exit 1
fi

python3 "$root/scripts/scan_chains.py" check "$out" "$out/sim.log" | tee "$out/result.txt"
exit "${PIPESTATUS[0]}"
