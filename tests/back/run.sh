#!/usr/bin/env bash
# ============================================================================
# run.sh  Build and run the back-end unit benches
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/back}
rtl=$root/rtl
bench=$root/tests/back
status=0
total_passed=0
total_failed=0

gate="$root/tests/models/ICGx1_ASAP7_75t_L.sv $rtl/ted_clock_gate.sv"
mkdir -p "$build"

run_bench() {
  local name=$1
  local top=$2
  shift 2
  local dir=$build/$name
  local log=$dir/run.log
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! verilator --binary --timing -j 4 -Wno-fatal --assert -Wno-WIDTH \
       --top-module "$top" --Mdir "$dir/obj" -o "$top" "$@" \
       $gate "$bench/back_model_pkg.sv" >"$dir/build.log" 2>&1; then
    echo "$name: build failed, see $dir/build.log"
    total_failed=$((total_failed + 1))
    status=1
    return
  fi
  timeout 600 "$dir/obj/$top" >"$log" 2>&1
  local code=$?
  local line
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [ $code -ne 0 ] || [ -z "$line" ] || grep -q '%Error' "$log"; then
    echo "$name: run failed (exit $code), see $log"
    grep -E 'FAIL|%Error' "$log" | head -n 5
    total_failed=$((total_failed + 1))
    status=1
    return
  fi
  echo "$name: $line"
  total_passed=$((total_passed + ${line%% passed*}))
  local bad=${line#*, }
  bad=${bad%% failed}
  total_failed=$((total_failed + bad))
  if [ "$bad" -ne 0 ]; then
    grep FAIL "$log" | head -n 5
    status=1
  fi
}

# Lint of every back-end unit
lint_log=$build/lint.log
: >"$lint_log"
for unit in ted_lane ted_accum ted_det ted_norm ted_atan ted_loop; do
  if verilator --lint-only -Wall --top-module "$unit" $gate "$rtl/$unit.sv" >>"$lint_log" 2>&1; then
    total_passed=$((total_passed + 1))
  else
    echo "lint: $unit failed, see $lint_log"
    total_failed=$((total_failed + 1))
    status=1
  fi
done
echo "lint: $total_passed units clean"

for lanes in 4 5 6; do
  run_bench "lane_accum_$lanes" tb_lane_accum -GLANES=$lanes "$rtl/ted_lane.sv" "$rtl/ted_accum.sv" \
    "$bench/tb_lane_accum.sv"
done
run_bench det_norm tb_det_norm "$rtl/ted_det.sv" "$rtl/ted_norm.sv" "$rtl/ted_atan.sv" \
  "$bench/tb_det_norm.sv"
for lanes in 4 6; do
  run_bench "back_$lanes" tb_back -GLANES=$lanes "$rtl/ted_lane.sv" "$rtl/ted_accum.sv" "$rtl/ted_det.sv" \
    "$rtl/ted_norm.sv" "$rtl/ted_atan.sv" "$rtl/ted_loop.sv" "$bench/tb_back.sv"
done
run_bench atan tb_atan "$rtl/ted_atan.sv" "$bench/tb_atan.sv"
run_bench loop tb_loop "$rtl/ted_loop.sv" "$bench/tb_loop.sv"

echo "$total_passed passed, $total_failed failed"
exit $status
