#!/usr/bin/env bash
# Idle against full-load standard-cell power of one level. poppy runs the
# workload with the level's instance from its netlists and writes one SAIF for
# the load window and one for the idle window; laypnr reports TT power of each
# on the level's DEF.
# usage: tools/idle_power.sh LEVEL OUT_DIR DEF NETLIST [NETLIST ...]
# POWER_LEFS and POWER_LIBS (TT) are required. POWER_SPEF and POWER_PROPAGATED=1
# take the clock tree's parasitics and clocks. IDLE_FROM and IDLE_TO name the
# bench's idle window figures, POWER_LIMIT the limit in percent, POWER_UNKNOWN
# the most share of nets with unknown activity.
# POWER_BLOCKS lists hardened instances inside the level whose cells count
# too, each with its own activity, on POWER_BLOCK_DEF and POWER_BLOCK_SPEF
# (module POWER_BLOCK_MODULE, views POWER_BLOCK_LEFS and POWER_BLOCK_LIBS).
# POWER_REUSE_ACTIVITY=1 keeps the SAIF files of an earlier run in OUT_DIR.
# POWER_DESIGN and POWER_SIGNOFF name another design description and sign-off
# configuration than designs/LEVEL.json and signoff/LEVEL.toml (the late
# change's patched copy).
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
blocks=(${POWER_BLOCKS:-})
if [ ${#blocks[@]} -gt 0 ]; then
  for input in "${POWER_BLOCK_DEF:-}" "${POWER_BLOCK_SPEF:-}"; do
    if [ ! -f "$input" ]; then
      echo "POWER FAIL: no block layout or parasitics file '$input'"
      exit 1
    fi
  done
  if [ -z "${POWER_BLOCK_MODULE:-}" ] || [ -z "${POWER_BLOCK_LEFS:-}" ] || [ -z "${POWER_BLOCK_LIBS:-}" ]; then
    echo "POWER FAIL: POWER_BLOCK_MODULE, POWER_BLOCK_LEFS and POWER_BLOCK_LIBS must be set with POWER_BLOCKS"
    exit 1
  fi
fi
reuse=${POWER_REUSE_ACTIVITY:-0}
mkdir -p "$out"
out=$(cd "$out" && pwd)
if [ "$reuse" = 1 ]; then
  for window in load idle; do
    if [ ! -f "$out/${window}_nets.saif" ] || [ ! -f "$out/$window.log" ]; then
      echo "POWER FAIL: no activity of an earlier run in $out to reuse"
      exit 1
    fi
  done
  echo "activity of the earlier run in $out is reused"
  rm -f "$out"/power_*.log "$out"/*_pins.txt "$out"/result.txt
else
  rm -f "$out"/*.saif "$out"/*.log "$out"/*_pins.txt "$out"/result.txt
fi

# workload and windows from the sign-off configuration
design=${POWER_DESIGN:-designs/$level.json}
signoff_config=${POWER_SIGNOFF:-signoff/$level.toml}
IFS=$'\t' read -r workload load_from load_to < <(python3 scripts/power_windows.py settings "$signoff_config")
idle_from=${IDLE_FROM:-idle_start_ns}
idle_to=${IDLE_TO:-idle_end_ns}
period=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" "$design")

python3 scripts/asap7_models.py "$out/models" > /dev/null
read -r config instance scope < <(python3 scripts/power_windows.py prepare --design "$design" \
  --out "$out" --models "$out/models/models.f" "${netlists[@]}")

simulate() {
  local log=$1 run_threads=$2
  shift 2
  local status=0
  timeout 5400 poppy sim --seed 1 --timescale 1ns/1ps -nospecify --threads "$run_threads" --build-threads "$run_threads" \
    $workload +period_ns="$period" "$@" > "$log" 2>&1 || status=$?
  if [ "$status" != 0 ]; then
    grep -v '^ ' "$log" | tail -n 20
    echo "POWER FAIL: the simulator exited with $status (log $log)"
    return 1
  fi
}

# the RTL run names the windows
if [ "$reuse" != 1 ]; then
  simulate "$out/rtl.log" "$threads" -f "$out/rtl.f" --top power_window_tb || exit 1
fi
read -r load_start load_end < <(python3 scripts/power_windows.py window "$out/rtl.log" "$load_from" "$load_to")
read -r idle_start idle_end < <(python3 scripts/power_windows.py window "$out/rtl.log" "$idle_from" "$idle_to")
echo "windows from the RTL run: load $load_from to $load_to ($load_start to $load_end ps), idle $idle_from to $idle_to ($idle_start to $idle_end ps)"

# The netlist runs, one window each, go side by side; the idle run is the
# longer and gets the larger share of threads. Flops start from a random
# state (POWER_INITREG), as in silicon: from an unknown start, the bits that
# no reset reaches stay unknown and count as no activity.
initreg=${POWER_INITREG:-random:1}
initreg_option=()
[ "$initreg" != x ] && initreg_option=(-initreg "$initreg")
if [ "$reuse" != 1 ]; then
  load_threads=$(( threads / 2 > 0 ? threads / 2 : 1 ))
  idle_threads=$(( threads - load_threads > 0 ? threads - load_threads : 1 ))
  simulate "$out/load.log" "$load_threads" "${initreg_option[@]}" -f "$out/files.f" --top "$config" \
    +stop_ns="$(echo "$load_end / 1000" | bc -l)" \
    --activity "$out/load_nets.saif" --activity-scope "$instance" --activity-from "$load_start" &
  load_job=$!
  simulate "$out/idle.log" "$idle_threads" "${initreg_option[@]}" -f "$out/files.f" --top "$config" \
    +stop_ns="$(echo "$idle_end / 1000" | bc -l)" \
    --activity "$out/idle_nets.saif" --activity-scope "$instance" --activity-from "$idle_start" &
  idle_job=$!
  sim_status=0
  wait "$load_job" || sim_status=1
  wait "$idle_job" || sim_status=1
  [ "$sim_status" = 0 ] || exit 1
fi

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

# the level's own cells, then each block instance's
windows=()
block_windows=()
for window in load idle; do
  python3 scripts/power_windows.py pins --scope "$scope" --netlist "${netlists[@]}" --top "$level" \
    "$out/${window}_nets.saif" "$out/$window.saif" | tee "$out/${window}_pins.txt"
  windows+=("$window $scope $out/$window.saif")
  for block in "${blocks[@]}"; do
    python3 scripts/power_windows.py pins --scope "$scope/$block" --netlist "${netlists[@]}" --top "$POWER_BLOCK_MODULE" \
      "$out/${window}_nets.saif" "$out/${window}_$block.saif" | tee "$out/${window}_${block}_pins.txt"
    block_windows+=("$window:$block $scope/$block $out/${window}_$block.saif")
  done
done
report() {
  local log=$1
  shift
  if ! env "$@" laypnr -no_init -threads "$threads" -exit "$root/scripts/power_report.tcl" > "$log" 2>&1; then
    tail -n 5 "$log"
    echo "POWER FAIL: the power report stopped (log $log)"
    exit 1
  fi
}
report "$out/power_level.log" POWER_LEFS="$POWER_LEFS" POWER_LIBS="$POWER_LIBS" POWER_DEF="$def" \
  POWER_SDC="${POWER_SDC:-$root/constraints/$level.sdc}" POWER_SAIFS="$(printf '{%s} ' "${windows[@]}")" \
  POWER_SPEF="${POWER_SPEF:-}" POWER_PROPAGATED="${POWER_PROPAGATED:-0}"
reports=("$out/power_level.log")
if [ ${#blocks[@]} -gt 0 ]; then
  report "$out/power_blocks.log" POWER_LEFS="$POWER_BLOCK_LEFS" POWER_LIBS="$POWER_BLOCK_LIBS" POWER_DEF="$POWER_BLOCK_DEF" \
    POWER_SDC="${POWER_BLOCK_SDC:-$root/constraints/$POWER_BLOCK_MODULE.sdc}" POWER_SAIFS="$(printf '{%s} ' "${block_windows[@]}")" \
    POWER_SPEF="$POWER_BLOCK_SPEF" POWER_PROPAGATED=1
  reports+=("$out/power_blocks.log")
fi

estimate=""
if [ -z "${POWER_SPEF:-}" ]; then
  estimate="estimate: no clock tree and placement parasitics, so the clock tree's power, most of idle power, is not counted"
fi
status=0
python3 scripts/power_windows.py judge --reports "${reports[@]}" --parts $(( ${#blocks[@]} + 1 )) \
  --pins "$out"/*_pins.txt --limit "${POWER_LIMIT:-15}" --unknown "${POWER_UNKNOWN:-1}" \
  --estimate "$estimate" > "$out/result.txt" || status=$?
cat "$out/result.txt"
for reason in "${unconfirmed[@]}"; do
  echo "POWER FAIL: $reason" | tee -a "$out/result.txt"
  status=1
done
exit "$status"
