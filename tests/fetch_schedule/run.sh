#!/bin/sh
# ---------------------------------------------------------------------------
# run.sh  Build and run the front-end schedule simulation
# ---------------------------------------------------------------------------
# Arguments are LANES values, 4 5 6 when none is given.

set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/front/fetch_schedule"
clock_gate=$root/rtl/ted_clock_gate.sv

command -v verilator >/dev/null || { echo "FAIL: verilator not found"; exit 1; }
[ -f "$clock_gate" ] || { echo "FAIL: $clock_gate not found"; exit 1; }

mkdir -p "$build"

status=0
for lanes in ${*:-4 5 6}; do
  obj="$build/lanes_$lanes"
  log="$obj/run.log"
  mkdir -p "$obj"
  verilator --binary --timing --assert -j 4 --timescale 1ns/1ps \
    -Wno-fatal -Wno-DECLFILENAME \
    --top-module fetch_schedule_tb -GLANES="$lanes" --Mdir "$obj" \
    "$root/tests/models/ICGx1_ASAP7_75t_L.sv" "$clock_gate" \
    "$root/tb/fakeram7_64x256.sv" \
    "$root/rtl/ted_sram.sv" "$root/rtl/ted_capture.sv" \
    "$root/rtl/ted_ring.sv" "$root/rtl/ted_fetch.sv" \
    "$root/tests/fetch_schedule/fetch_schedule_tb.sv" > "$obj/build.log" 2>&1 \
    || { echo "FAIL: LANES=$lanes build, see $obj/build.log"; status=1; continue; }
  result=0
  timeout 120 "$obj/Vfetch_schedule_tb" > "$log" 2>&1 || result=$?
  cat "$log"
  # The testbench's last line of its own is the count of spectra checked.
  verdict=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [ "$result" -ne 0 ] || ! echo "$verdict" | grep -Eq '^[1-9][0-9]* passed, 0 failed$'; then
    echo "FAIL: LANES=$lanes"
    status=1
  fi
done
exit $status
