#!/usr/bin/env bash
# Four-state reset check. One short run of the top-level testbench starts with
# every register unknown; the bench fails on an unknown in_ready, out_valid,
# out_last, ahb_hreadyout or ahb_hresp once reset has acted. With --early the
# bench also samples before reset, which must fail, so the check is not blind.
set -euo pipefail
cd "$(dirname "$0")/.."

early=0
seed=1
run="+test=stream +case=small"
while [ $# -gt 0 ]; do
  case "$1" in
    --early) early=1 ;;
    --seed) seed=$2; shift ;;
    --run) run=$2; shift ;;
    *) echo "usage: $0 [--early] [--seed N] [--run PLUSARGS]" >&2; exit 2 ;;
  esac
  shift
done

# the four-state simulator takes: file list, top, seed, plusargs
sim=${SIM_FOURSTATE:-tools/sim_fourstate.sh}
if [ ! -x "$sim" ]; then
  echo "XCHECK FAIL: no four-state simulator command at $sim" >&2
  exit 1
fi

work=${XCHECK_DIR:-build/xcheck}
mkdir -p "$work"
python3 - "${DESIGN_JSON:-designs/prawn_mla.json}" "$work/files.f" <<'EOF'
import glob, json, sys
design = json.load(open(sys.argv[1]))
files = design["files"] + sorted(glob.glob("rtl/macros/*.sv")) + sorted(glob.glob("tb/models/*.sv")) + design["bench"]["files"]
open(sys.argv[2], "w").write("".join(name + "\n" for name in files))
EOF

plusargs=($run +period_ns=0.901)
log="$work/xcheck_seed$seed.log"
if [ "$early" = 1 ]; then
  plusargs+=(+xcheck_early)
  log="$work/xcheck_seed${seed}_early.log"
fi
status=0
timeout 1800 "$sim" "$work/files.f" prawn_tb "$seed" "${plusargs[@]}" > "$log" 2>&1 || status=$?

unknown=$(grep -c "BENCH FAIL.*unknown .* control output" "$log" || true)
failed=$(grep -c "BENCH FAIL" "$log" || true)
last=$(grep "^BENCH " "$log" | tail -n 1 || true)
echo "log $log, exit $status, $failed failure lines, $unknown on unknown control outputs"
echo "last bench line: ${last:-none}"

if [ "$early" = 1 ]; then
  # sampling before reset must see unknown outputs
  if [ "$unknown" -gt 0 ]; then
    echo "XCHECK EARLY FAILED AS EXPECTED"
    exit 0
  fi
  echo "XCHECK FAIL: the early probe saw no unknown output, so the check is blind"
  exit 1
fi

if [ "$status" = 0 ] && [ "$failed" = 0 ] && [ "$last" = "BENCH PASS" ]; then
  echo "XCHECK PASS"
  exit 0
fi
grep "BENCH FAIL" "$log" | head -n 10 || true
echo "XCHECK FAIL"
exit 1
