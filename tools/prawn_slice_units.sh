#!/usr/bin/env bash
# unit benches of the slice front end, score array and FP32 primitives
# usage: tools/prawn_slice_units.sh [BENCH...] (default: all), BUILD_DIR sets the scratch folder
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/unit}
mkdir -p "$build"
cd "$build"

benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(fp32_add fp32_from_int bf16_round score_dot score_array query_store slice)
fi

run() {
  local log=$1
  shift
  if ! poppy sim "$@" > "$log" 2>&1; then
    tail -n 20 "$log"
    echo "FAIL $log"
    return 1
  fi
  grep -E "passed, [0-9]+ failed" "$log"
}

status=0
for bench in "${benches[@]}"; do
  case $bench in
    fp32_add)
      python3 "$root/tb/unit/prawn_fp32_vectors.py" add add.hex --count 30000
      for stages in 1 2 3; do
        run add_$stages.log "$root/rtl/common/prawn_fp32_add.sv" "$root/tb/unit/prawn_fp32_add_tb.sv" \
          --top prawn_fp32_add_tb -G STAGES=$stages +vectors="$build/add.hex" || status=1
      done
      ;;
    fp32_from_int)
      for width in 17 25 31 32; do
        python3 "$root/tb/unit/prawn_fp32_vectors.py" from_int from_int_$width.hex --width $width --seed $width
        for stages in 1 2; do
          run from_int_${width}_$stages.log "$root/rtl/common/prawn_fp32_from_int.sv" "$root/tb/unit/prawn_fp32_from_int_tb.sv" \
            --top prawn_fp32_from_int_tb -G WIDTH=$width -G STAGES=$stages +vectors="$build/from_int_$width.hex" || status=1
        done
      done
      ;;
    bf16_round)
      python3 "$root/tb/unit/prawn_fp32_vectors.py" bf16 bf16.hex
      run bf16.log "$root/rtl/common/prawn_bf16_round.sv" "$root/tb/unit/prawn_bf16_round_tb.sv" \
        --top prawn_bf16_round_tb +vectors="$build/bf16.hex" || status=1
      ;;
    score_dot)
      mkdir -p score
      python3 "$root/tb/unit/prawn_score_vectors.py" score --seed 5
      run score_dot.log "$root/rtl/prawn_pkg.sv" "$root/rtl/slice/prawn_score_key.sv" "$root/rtl/slice/prawn_score_dot.sv" \
        "$root/rtl/slice/prawn_score_tree.sv" "$root/tb/unit/prawn_score_dot_tb.sv" \
        --top prawn_score_dot_tb +vectors="$build/score/dot.hex" || status=1
      ;;
    score_array)
      mkdir -p score
      python3 "$root/tb/unit/prawn_score_vectors.py" score --seed 7 --tiles 6 --rows 48
      sources=("$root/rtl/prawn_pkg.sv" "$root"/rtl/slice/prawn_score_*.sv "$root/rtl/common/prawn_fp32_add.sv" \
        "$root/rtl/common/prawn_fp32_from_int.sv")
      for lanes in 128 64; do
        for gaps in 0 25; do
          run score_array_${lanes}_$gaps.log "${sources[@]}" "$root/tb/unit/prawn_score_array_tb.sv" \
            --top prawn_score_array_tb -G LANES=$lanes -G GAP_PERCENT=$gaps +vectors="$build/score" +seed=$gaps || status=1
        done
      done
      ;;
    query_store)
      for gaps in 20 50; do
        run query_store_$gaps.log "$root/rtl/slice/prawn_query_store.sv" "$root/rtl/common/prawn_sram_64x256.sv" \
          "$root/rtl/macros/fakeram7_64x256.sv" "$root/tb/unit/prawn_query_store_tb.sv" \
          --top prawn_query_store_tb -G GAP_PERCENT=$gaps +seed=$gaps || status=1
      done
      ;;
    slice)
      run slice.log "$root/rtl/prawn_pkg.sv" "$root"/rtl/slice/*.sv "$root"/rtl/common/*.sv "$root"/rtl/macros/*.sv \
        "$root/tb/models/ICGx1_ASAP7_75t_L.sv" "$root/tb/unit/prawn_slice_tb.sv" --top prawn_slice_tb || status=1
      ;;
    *)
      echo "unknown bench $bench"
      status=1
      ;;
  esac
done
exit $status
