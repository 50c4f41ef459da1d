#!/usr/bin/env bash
# ============================================================================
# run.sh  Four-state power-up run of ted in Icarus
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

build=${FOUR_STATE_DIR:-build/four_state}
export DESIGN_JSON=${DESIGN_JSON:-design.json}
mkdir -p "$build"
command -v iverilog >/dev/null || { echo "four-state: iverilog not found"; exit 1; }

files=$(tclsh <<'TCL'
package require json
set channel [open $::env(DESIGN_JSON)]
puts [join [dict get [json::json2dict [read $channel]] files]]
TCL
)

iverilog -g2012 -o "$build/ted.vvp" -s four_state_tb \
  tests/four_state/icgx1_model.v tests/models/tie_models.v tb/fakeram7_64x256.sv $files \
  tests/four_state/four_state_tb.sv 2> "$build/iverilog.log" \
  || { cat "$build/iverilog.log"; exit 1; }

# --fault holds both resets inactive, so the control outputs stay unknown
plusargs=""
if [ "${1:-}" = "--fault" ]; then
  plusargs="+skip_reset"
fi

timeout 120 vvp -n "$build/ted.vvp" $plusargs > "$build/run.log" 2>&1 || true
grep -m 5 "FAIL" "$build/run.log" || true
result=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$build/run.log" | tail -n 1)
echo "four-state: ${result:-no result line}"
[ "$result" = "1 passed, 0 failed" ]
