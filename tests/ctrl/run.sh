#!/bin/sh
# ============================================================================
# run.sh : build and run the control unit testbench
# ============================================================================
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/ctrl/unit"
mkdir -p "$out"
cd "$root"

verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module ctrl_tb --Mdir "$out/obj" -o ctrl_tb \
  tests/models/ICGx1_ASAP7_75t_L.sv tests/models/tie_models.v \
  rtl/ted_clock_gate.sv rtl/ted_sync.sv rtl/ted_reset_sync.sv \
  rtl/ted_version.sv rtl/ted_apb.sv rtl/ted_cdc.sv tests/ctrl/ctrl_tb.sv > "$out/build.log" 2>&1 || {
  tail -n 30 "$out/build.log"
  echo "build failed"
  echo "0 passed, 1 failed"
  exit 1
}

timeout 120 "$out/obj/ctrl_tb" > "$out/run.log" 2>&1 || {
  tail -n 30 "$out/run.log"
  echo "run failed"
  echo "0 passed, 1 failed"
  exit 1
}

grep '^FAIL' "$out/run.log" || true
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run.log" | tail -n 1)
if [ -z "$summary" ]; then
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$summary"
case "$summary" in
  *" passed, 0 failed") exit 0 ;;
  *) exit 1 ;;
esac
