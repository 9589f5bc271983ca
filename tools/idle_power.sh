#!/usr/bin/env bash
# Idle against full-load standard-cell power of one level. poppy runs the
# workload with the level's instance from its netlist and writes one SAIF for
# the load window and one for the idle window; laypnr reports TT power of each
# on the level's DEF.
# usage: tools/idle_power.sh LEVEL OUT_DIR DEF NETLIST [NETLIST ...]
# POWER_LEFS and POWER_LIBS (TT) are required. POWER_SPEF and POWER_PROPAGATED=1
# take the clock tree's parasitics and clocks. IDLE_FROM and IDLE_TO name the
# bench's idle window figures, POWER_LIMIT the limit in percent.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

if [ $# -lt 4 ]; then
  echo "usage: $0 LEVEL OUT_DIR DEF NETLIST [NETLIST ...]" >&2
  exit 2
fi
level=$1
out=$2
def=$3
shift 3
for input in "$def" "$@"; do
  if [ ! -f "$input" ]; then
    echo "POWER FAIL: no file $input"
    exit 1
  fi
done
if [ -z "${POWER_LEFS:-}" ] || [ -z "${POWER_LIBS:-}" ]; then
  echo "POWER FAIL: POWER_LEFS and POWER_LIBS must be set"
  exit 1
fi
netlists=("$@")
threads=${POWER_THREADS:-3}
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -f "$out"/*.saif "$out"/*.log "$out"/result.txt

# workload and windows from the sign-off configuration
IFS=$'\t' read -r workload load_from load_to < <(python3 scripts/power_windows.py settings "signoff/$level.toml")
idle_from=${IDLE_FROM:-idle_start_ns}
idle_to=${IDLE_TO:-idle_end_ns}
period=$(python3 -c "import json; print(json.load(open('designs/$level.json'))['clocks'][0]['period_ns'])")

python3 scripts/asap7_models.py "$out/models" > /dev/null
read -r config instance scope < <(python3 scripts/power_windows.py prepare --design "designs/$level.json" \
  --out "$out" --models "$out/models/models.f" "${netlists[@]}")

simulate() {
  local log=$1
  shift
  local status=0
  timeout 5400 poppy sim --seed 1 --timescale 1ns/1ps -nospecify --threads "$threads" --build-threads "$threads" \
    $workload +period_ns="$period" "$@" > "$log" 2>&1 || status=$?
  if [ "$status" != 0 ]; then
    grep -v '^ ' "$log" | tail -n 20
    echo "POWER FAIL: the simulator exited with $status (log $log)"
    exit 1
  fi
}

# the RTL run names the windows
simulate "$out/rtl.log" -f "$out/rtl.f" --top power_window_tb
read -r load_start load_end < <(python3 scripts/power_windows.py window "$out/rtl.log" "$load_from" "$load_to")
read -r idle_start idle_end < <(python3 scripts/power_windows.py window "$out/rtl.log" "$idle_from" "$idle_to")
echo "windows from the RTL run: load $load_from to $load_to ($load_start to $load_end ps), idle $idle_from to $idle_to ($idle_start to $idle_end ps)"

# the netlist runs, one window each; the second runs the bench to its end
simulate "$out/load.log" -f "$out/files.f" --top "$config" +stop_ns="$(echo "$load_end / 1000" | bc -l)" \
  --activity "$out/load_nets.saif" --activity-scope "$instance" --activity-from "$load_start"
simulate "$out/idle.log" -f "$out/files.f" --top "$config" +stop_ns="$(echo "$idle_end / 1000" | bc -l)" \
  --activity "$out/idle_nets.saif" --activity-scope "$instance" --activity-from "$idle_start"

# The netlist runs must pass the bench as far as they go and print the RTL's
# windows. A window figure that the bench prints only after both runs stop
# cannot be confirmed, which fails the check after the power is reported.
unconfirmed=()
if grep -q "BENCH FAIL" "$out/load.log" "$out/idle.log"; then
  grep -h "BENCH FAIL" "$out/load.log" "$out/idle.log" | head -n 5
  unconfirmed+=("the bench fails on the netlist")
fi
for name in "$load_from" "$load_to" "$idle_from" "$idle_to"; do
  rtl=$(grep -m1 "^FIGURE $name " "$out/rtl.log" | cut -d' ' -f3)
  gates=$(cat "$out/load.log" "$out/idle.log" | grep -m1 "^FIGURE $name " | cut -d' ' -f3 || true)
  if [ -z "$gates" ]; then
    if [ "$name" != "$idle_to" ]; then
      unconfirmed+=("$name, $rtl ns on the RTL, is printed by neither netlist run")
    fi
  elif ! python3 -c "import sys; sys.exit(abs($rtl - $gates) > 0.01)"; then
    unconfirmed+=("$name is $rtl ns on the RTL and $gates ns on the netlist")
  fi
done

for window in load idle; do
  python3 scripts/power_windows.py pins --scope "$scope" --netlist "${netlists[@]}" --top "$level" \
    "$out/${window}_nets.saif" "$out/$window.saif"
  env POWER_DEF="$def" POWER_SDC="${POWER_SDC:-$root/constraints/$level.sdc}" POWER_SAIF="$out/$window.saif" \
    POWER_SCOPE="$scope" POWER_SPEF="${POWER_SPEF:-}" POWER_PROPAGATED="${POWER_PROPAGATED:-0}" \
    laypnr -no_init -threads "$threads" -exit "$root/scripts/power_report.tcl" > "$out/power_$window.log" 2>&1
done

estimate=""
if [ -z "${POWER_SPEF:-}" ]; then
  estimate="estimate: no clock tree and placement parasitics, so the clock tree's power, most of idle power, is not counted"
fi
status=0
python3 scripts/power_windows.py judge --load "$out/power_load.log" --idle "$out/power_idle.log" \
  --limit "${POWER_LIMIT:-15}" --estimate "$estimate" > "$out/result.txt" || status=$?
cat "$out/result.txt"
for reason in "${unconfirmed[@]}"; do
  echo "POWER FAIL: $reason" | tee -a "$out/result.txt"
  status=1
done
exit "$status"
