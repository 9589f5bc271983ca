#!/usr/bin/env bash
# unit benches of the spine stream path under the simulator
# usage: tools/prawn_spine_units.sh [BENCH...] (default: all), BUILD_DIR sets the scratch folder, THREADS the simulator threads
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/unit}
mkdir -p "$build"
cd "$build"
threads=${THREADS:-3}

benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(quantizer spine)
fi

run() {
  local log=$1
  shift
  if ! poppy sim --threads "$threads" --build-threads "$threads" "$@" > "$log" 2>&1; then
    tail -n 20 "$log"
    echo "FAIL $log"
    return 1
  fi
  grep -E "^FIGURE" "$log" || true
  grep -E "passed, [0-9]+ failed" "$log"
}

status=0
for bench in "${benches[@]}"; do
  case $bench in
    quantizer)
      for seed in 1 2; do
        python3 "$root/tb/unit/prawn_quantizer_vectors.py" quantizer_$seed.hex --count 6000 --seed $seed
        run quantizer_$seed.log "$root/rtl/spine/prawn_quantizer.sv" "$root/tb/unit/prawn_quantizer_tb.sv" \
          --top prawn_quantizer_tb +vectors="$build/quantizer_$seed.hex" +seed=$seed || status=1
      done
      ;;
    spine)
      sources=("$root/rtl/prawn_pkg.sv" "$root/tb/unit/prawn_spine_tb_pkg.sv" "$root/rtl/common/prawn_icg.sv"
        "$root/rtl/common/prawn_sync2.sv" "$root/rtl/common/prawn_sram_64x256.sv" "$root/rtl/macros/fakeram7_64x256.sv"
        "$root/tb/models/ICGx1_ASAP7_75t_L.sv"
        "$root"/rtl/spine/*.sv "$root/rtl/prawn_mla.sv"
        "$root/tb/unit/prawn_spine_slice_model.sv" "$root/tb/unit/prawn_spine_tb.sv")
      for test in throughput sequence gaps; do
        for seed in 1 2; do
          run spine_${test}_$seed.log "${sources[@]}" --top prawn_spine_tb +test=$test +seed=$seed --seed $seed || status=1
        done
      done
      ;;
    *)
      echo "unknown bench $bench"
      status=1
      ;;
  esac
done
exit $status
