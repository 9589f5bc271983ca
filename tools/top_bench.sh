#!/usr/bin/env bash
# The top-level testbench in two states, as sign-off's bench check runs it:
# built once, then run from the source folder for each plusargs entry with the
# main clock's period added last. A run passes when its last bench line is
# BENCH PASS, with no BENCH FAIL, no error line and exit status 0.
# usage: tools/top_bench.sh SOURCE_DIR WORK_DIR FILE_LIST RUN_LIST (one plusargs entry a line)
set -u

if [ $# -ne 4 ] || [ ! -s "$4" ]; then
  echo "usage: $0 SOURCE_DIR WORK_DIR FILE_LIST RUN_LIST, with at least one run" >&2
  exit 2
fi
source_dir=$(cd "$1" && pwd)
mkdir -p "$2"
work=$(cd "$2" && pwd)
files=$(cd "$(dirname "$3")" && pwd)/$(basename "$3")
mapfile -t runs < "$4"

# build
if ! (cd "$source_dir" && poppy verilate --binary --timing -f "$files" --top-module prawn_tb \
    --timescale 1ns/1ps -Mdir "$work/obj" -j 4 -Wno-fatal -o prawn_tb) > "$work/build.log" 2>&1; then
  tail -n 20 "$work/build.log"
  echo "bench: build failed, log $work/build.log"
  exit 1
fi

# runs
passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log=$work/$name.log
  status=0
  (cd "$source_dir" && timeout 900 "$work/obj/prawn_tb" $run +period_ns=0.901) > "$log" 2>&1 || status=$?
  last=$(grep "^BENCH " "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "^%Error" "$log"; then
    passed=$((passed + 1))
    echo "pass $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name: exit $status, last bench line '${last:-none}', log $log"
    grep -m 4 -e "BENCH FAIL" -e "^%Error" "$log" | sed 's/^/  /'
  fi
done
echo "bench: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
