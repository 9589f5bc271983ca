#!/usr/bin/env bash
# flat timing across both levels for one corner and mode; fails on negative slack
# usage: flat_timing.sh OUT CORNER MODE TOP_NETLIST TOP_SPEF SLICE_NETLIST SLICE_SPEF
set -eu
out=$1; corner=$2; mode=$3
mkdir -p "$out"
root=$(cd "$(dirname "$0")/.." && pwd)
libs=$(ls $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_${corner}_nldm_*.lib* | tr '\n' ' ')
libs="$libs $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib $FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
sdc=$root/constraints/prawn_mla.sdc
[ "$mode" = shift ] && sdc=$root/constraints/prawn_mla_shift.sdc
for file in "$4" "$5" "$6" "$7" "$sdc"; do
    [ -f "$file" ] || { echo "FLAT FAIL: $file is missing"; exit 1; }
done
FLAT_LIBS="$libs" FLAT_NETLISTS="$4 $6" FLAT_SDC="$sdc" FLAT_TOP_SPEF="$5" FLAT_SLICE_SPEF="$7" \
    FLAT_INSTANCES="u_slice_0 u_slice_1 u_slice_2 u_slice_3" FLAT_OUT="$out" \
    /usr/local/bin/laypnr -no_init -threads ${FLAT_THREADS:-4} -exit "$root/tools/flat_timing.tcl" > "$out/flat.log" 2>&1 \
    || { echo "FLAT FAIL: the timer stopped, see $out/flat.log"; tail -n 5 "$out/flat.log"; exit 1; }
python3 - "$out/flat.log" "$corner" "$mode" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
slacks = re.findall(r"worst slack (max|min) (-?[\d.]+)", text)
tns = re.findall(r"tns (max|min) (-?[\d.]+)", text)
if len(slacks) != 2 or len(tns) != 2:
    sys.exit(f"FLAT FAIL: no slack figures in {sys.argv[1]}")
figures = {f"{kind} wns": float(value) for kind, value in slacks}
figures.update({f"{kind} tns": float(value) for kind, value in tns})
line = ", ".join(f"{key} {value:.1f} ps" for key, value in figures.items())
verdict = "PASS" if figures["max wns"] >= 0 and figures["min wns"] >= 0 else "FAIL"
print(f"FLAT {verdict}: {sys.argv[2]} {sys.argv[3]}: {line}")
sys.exit(0 if verdict == "PASS" else 1)
PY
