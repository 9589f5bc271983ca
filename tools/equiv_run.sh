#!/usr/bin/env bash
# usage: tools/equiv_run.sh WORK_DIR NETLIST HINTS_DIR
# the make include passes the design's settings as EQUIV_* in the environment
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath -e "$2")
hints=$(realpath -e "$3")
top=$EQUIV_TOP
threads=${EQUIV_THREADS:-3}

# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real build folder with its inputs one level down.
work=$(realpath -m "$1")
rm -rf "$work"
mkdir -p "$work/in" "$work/out"
cd "$work"

quoted() {
  local items=()
  for item in "$@"; do items+=("'$item'"); done
  local IFS=,
  echo "[${items[*]}]"
}

libs=()
lib_options=()
for lib in $EQUIV_LIBS; do
  libs+=("$(realpath -e "$lib")")
  lib_options+=(--lib "$(realpath -e "$lib")")
done
remove_options=()
for port in ${EQUIV_REMOVE_PORTS:-}; do
  remove_options+=(--remove-port "$port")
done
files=()
for file in $EQUIV_FILES; do
  files+=("$(realpath -e "$root/$file")")
done

# reference from the RTL
gatesyn ref --top "$top" "${lib_options[@]}" "${remove_options[@]}" --threads "$threads" \
  -o in/ref.v --findings in/findings.txt "${files[@]}" > out/ref.log 2>&1 || {
  tail -n 20 out/ref.log
  echo "equiv: $top: the reference could not be written"
  echo "outcome: failed"
  exit 5
}
grep -E "^(x|z|undriven|latch|full_case|parallel_case|stop)[[:space:]]" in/findings.txt || true

# netlist copy without the ports that the reference leaves out
port_options=()
for port in ${EQUIV_REMOVE_PORTS:-}; do
  port_options+=(--port "$port")
done
if [ ${#port_options[@]} -gt 0 ]; then
  python3 "$root/tools/equiv_drop_port.py" "$netlist" in/netlist.v --top "$top" "${port_options[@]}"
else
  cp "$netlist" in/netlist.v
fi

# hints of the synthesis run that made the netlist
cp -r "$hints" in/hints
needed=$(sed -n 's/^# the job needs //p' in/hints/hints.lec)

clocks=($EQUIV_CLOCKS)
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: $(quoted "${libs[@]}")"
  echo "mode: replace"
  echo "golden_x: ${EQUIV_GOLDEN_X:-free}"
  echo "coarse_cells: true"
  echo "clock: $(quoted "${clocks[@]}")"
  # several clocks leave pulses and crossings to the crossing check
  if [ ${#clocks[@]} -gt 1 ]; then echo "control_rule: off"; fi
  if [ -n "${EQUIV_CONSTANTS:-}" ]; then
    echo "constants: {$(echo "$EQUIV_CONSTANTS" | sed 's/=/: /g; s/ \([^ :]*:\)/, \1/g')}"
  fi
  # the reset that the run starts from, where the checker asks for one
  if [ -n "${EQUIV_RESET:-}" ]; then
    echo "reset: {$(echo "$EQUIV_RESET" | sed 's/=/: /g; s/ \([^ :]*:\)/, \1/g')}"
    echo "reset_cycles: ${EQUIV_RESET_CYCLES:-8}"
  fi
  if [ -n "${EQUIV_IGNORED_CELLS:-}" ]; then
    echo "ignored_cells: $(quoted $EQUIV_IGNORED_CELLS)"
  fi
  if [ -n "$needed" ]; then echo "$needed"; fi
  echo "hints: ['in/hints']"
  echo "threads: $threads"
  echo "budget_wall_s: ${EQUIV_WALL_S:-3600}"
  echo "budget_rss_gb: ${EQUIV_RSS_GB:-8}"
  echo "report_json: 'out/report.json'"
  echo "log_file: 'out/eqcheck.log'"
} > job.yaml

status=0
/usr/bin/time -v -o out/time.txt eqcheck --config job.yaml > out/eqcheck.txt 2>&1 || status=$?
grep -h "Verdict\|PASS\|pass" out/eqcheck.txt | tail -n 5 || true
grep -h "Elapsed\|Maximum resident" out/time.txt | sed 's/^[[:space:]]*//'

# The outcome line carries the checker's answer through make, whose own
# status is 2 for every failure. An exit of 2 counts as undecided only with
# the checker's INCONCLUSIVE verdict beside it.
case $status in
  0) outcome=proved ;;
  1) outcome=different ;;
  2) if grep -q "Verdict: INCONCLUSIVE" out/eqcheck.txt; then outcome=undecided; else outcome=failed; fi ;;
  3 | 4) outcome=refused ;;
  *) outcome=failed ;;
esac
if [ "$status" -ne 0 ]; then
  grep -h "diagnosis" out/eqcheck.txt | head -n 20 || true
  echo "equiv: $top: FAIL (exit $status, $work/out)"
else
  echo "equiv: $top: PASS ($netlist)"
fi
echo "outcome: $outcome"
exit "$status"
