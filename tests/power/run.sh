#!/usr/bin/env bash
# ============================================================================
# run.sh  Typical-corner power of ted at three bench loads
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

export NETLIST=${NETLIST:-build/ted/final.v}
export ODB=${ODB:-build/ted/final.odb}
SPEF=${SPEF:-}

build=${POWER_DIR:-build/power}
bench_dir=${BENCH_DIR:-tb}
window_cycles=1280
loads="workload tracking idle"
mkdir -p "$build"

fail() {
  local running
  running=$(jobs -p)
  [ -z "$running" ] || kill $running 2>/dev/null
  echo "power: $*"
  echo "POWER FAIL"
  exit 1
}

# A stage runs again only when its settings or the content of its inputs
# change. The new stamp is kept beside the old one until the stage passes.
stale() {
  local stamp=$1
  local settings=$2
  shift 2
  { echo "$settings" && sha256sum "$@"; } > "$stamp.new" 2>/dev/null || return 0
  ! cmp -s "$stamp.new" "$stamp"
}

elapsed() {
  echo "power: $1 $((SECONDS - $2)) s"
}

# --fault hands the workload's activity to the idle load, which must fail
# the idle ratio at 100%.
report=$build/report
declare -A activity=([workload]=workload [tracking]=tracking [idle]=idle)
case "${1:-}" in
  "") ;;
  --fault)
    report=$build/fault
    activity[idle]=workload
    ;;
  *) fail "unknown option $1" ;;
esac

# ---------------------------------------------------------------------------
# Tools and inputs
# ---------------------------------------------------------------------------

for tool in verilator openroad python3 sha256sum timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for file in "$NETLIST" "$ODB" ${SPEF:+"$SPEF"}; do
  [ -s "$file" ] || fail "$file missing"
done

# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------

python3 tests/power/cell_models.py "$NETLIST" "$build/cells.new.v" --hand tests/power/sequential_cells.v \
  || fail "no cell models for $NETLIST"
if cmp -s "$build/cells.new.v" "$build/cells.v"; then
  rm "$build/cells.new.v"
else
  mv "$build/cells.new.v" "$build/cells.v"
fi

# ---------------------------------------------------------------------------
# Gate-level bench
# ---------------------------------------------------------------------------

sources="$bench_dir/ted_ref_pkg.sv $bench_dir/ted_tb.sv tb/fakeram7_64x256.sv $NETLIST $build/cells.v tests/power/power_window.sv"
bench=$build/bench
simulator=$bench/Vpower

# Instance names from synthesis begin with an underscore, which Verilator
# leaves out of the trace unless told otherwise.
options="--cc --exe --main --timing --trace --trace-underscore --trace-max-width 512 --timescale 1ns/1ps
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP --output-split 20000 --output-split-cfuncs 2000 --prefix Vpower"

# The bench's main sequence becomes one coroutine of some 200,000 lines,
# which gcc takes over half an hour to optimize. Files holding coroutines
# are compiled at -O0, without the header precompiled at -O1, and the
# netlist at -O1.
optimize="OPT_FAST = -O1
OPT_SLOW = -O0
OPT_GLOBAL = -O1"

start=$SECONDS
if stale "$build/bench.inputs" "$options $optimize" $sources || [ ! -x "$simulator" ]; then
  rm -rf "$bench" "$build/bench.inputs"
  verilator $options --Mdir "$bench" $sources > "$build/bench.log" 2>&1 \
    || { tail -n 20 "$build/bench.log"; fail "verilator failed, see $build/bench.log"; }

  coroutines=$(grep -l "^VlCoroutine " "$bench"/*.cpp | xargs -n 1 basename | sed 's/\.cpp$/.o/')
  [ -n "$coroutines" ] || fail "no bench coroutine found in $bench"
  cat > "$bench/optimize.mk" <<MAKE
$optimize
$(echo $coroutines): OPT_FAST = -O0
$(echo $coroutines): VK_PCH_I_FAST =
MAKE
  make -j 3 -C "$bench" -f Vpower.mk -f optimize.mk >> "$build/bench.log" 2>&1 \
    || { tail -n 20 "$build/bench.log"; fail "bench build failed, see $build/bench.log"; }
  mv "$build/bench.inputs.new" "$build/bench.inputs"
fi
rm -f "$build/bench.inputs.new"
elapsed "bench build" $start

# ---------------------------------------------------------------------------
# Bench runs
# ---------------------------------------------------------------------------

# One run for each load, three at a time, each dumping the same number of
# clk cycles. A run whose bench and window are unchanged is kept.
start=$SECONDS
declare -A runs=()
for load in $loads; do
  dir=$build/loads/$load
  mkdir -p "$dir"
  if stale "$dir/run.inputs" "window_cycles=$window_cycles" "$simulator" || [ ! -s "$dir/activity.vcd" ]; then
    rm -f "$dir/activity.vcd" "$dir/run.inputs"
    timeout 1200 "$simulator" +test=$load +power_vcd="$dir/activity.vcd" +power_cycles=$window_cycles \
      > "$dir/sim.log" 2>&1 &
    runs[$load]=$!
  fi
done
for load in "${!runs[@]}"; do
  dir=$build/loads/$load
  wait "${runs[$load]}" || fail "$load run failed, see $dir/sim.log"
  [ -s "$dir/activity.vcd" ] || fail "$load run wrote no activity"
  mv "$dir/run.inputs.new" "$dir/run.inputs"
done
rm -f "$build"/loads/*/run.inputs.new
elapsed "bench runs" $start

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

start=$SECONDS
if [ -n "$SPEF" ]; then
  echo "read from $SPEF" > "$build/parasitics.txt"
else
  SPEF=$build/ted.spef
  if stale "$build/parasitics.inputs" "" "$ODB" tests/power/parasitics.tcl tests/power/typical.tcl \
     || [ ! -s "$SPEF" ]; then
    rm -f "$SPEF" "$build/parasitics.inputs"
    POWER_THREADS=3 SPEF_OUT=$SPEF timeout 1800 openroad -no_init -no_splash -exit \
      -log "$build/parasitics.log" tests/power/parasitics.tcl > /dev/null 2>&1 \
      || fail "parasitics failed, see $build/parasitics.log"
    [ -s "$SPEF" ] || fail "no SPEF written, see $build/parasitics.log"
    grep "^PARASITICS " "$build/parasitics.log" | sed 's/^PARASITICS //' > "$build/parasitics.txt"
    mv "$build/parasitics.inputs.new" "$build/parasitics.inputs"
  fi
  rm -f "$build/parasitics.inputs.new"
fi
[ -s "$build/parasitics.txt" ] || fail "parasitics source unknown"
export SPEF
elapsed parasitics $start

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# Three sessions of one thread each, so that three threads run at once
start=$SECONDS
declare -A sessions=()
for load in $loads; do
  dir=$report/$load
  rm -rf "$dir"
  mkdir -p "$dir"
  # The bench's real variables (clock period, limits) leave real value
  # changes in the dump, on which this OpenSTA's VCD reader stops with a
  # stoll exception (OpenSTA issue 360, "read_vcd fails on stoll"). A
  # gate-level netlist has no real nets, so the analysis reads a copy
  # without the value changes that start with r.
  vcd=$build/loads/${activity[$load]}/activity.vcd
  [ -s "$vcd" ] || fail "no activity for $load: $vcd"
  awk 'definitions && /^r/ { next } /\$enddefinitions/ { definitions = 1 } { print }' \
    "$vcd" > "$dir/activity.vcd" || fail "cannot filter $vcd"
  POWER_THREADS=1 POWER_OUT=$dir VCD=$dir/activity.vcd \
    timeout 1800 openroad -no_init -no_splash -exit -log "$dir/power.log" tests/power/power.tcl \
    > /dev/null 2>&1 &
  sessions[$load]=$!
done
for load in "${!sessions[@]}"; do
  wait "${sessions[$load]}" || fail "$load power analysis failed, see $report/$load/power.log"
done
elapsed "power analysis" $start

# ---------------------------------------------------------------------------
# Ratios
# ---------------------------------------------------------------------------

arguments=()
for load in $loads; do
  arguments+=(--activity "$load=${activity[$load]}")
done
python3 tests/power/ratios.py "$build" "$report" "${arguments[@]}" | tee "$report/ratios.txt"
status=${PIPESTATUS[0]}
echo "power: $SECONDS s in all"
exit $status
