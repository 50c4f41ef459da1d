#!/bin/bash
# =============================================================================
# run_mutants.sh  Loop freeze mutants against the testbench
# =============================================================================

set -euo pipefail
cd "$(dirname "$0")/../.."

work=${FREEZE_WORK:-build/freeze_mutants}
if [ $# -gt 0 ]; then
  mutants=("$@")
else
  mutants=(tests/cases/freeze_mutant_no_hold.patch
           tests/cases/freeze_mutant_wrong_code.patch
           tests/cases/freeze_mutant_loop_filter.patch)
fi

fail() {
  echo "run_mutants: $*" >&2
  echo "FREEZE MUTANTS FAIL"
  exit 1
}

# -----------------------------------------------------------------------------
# Tools and inputs
# -----------------------------------------------------------------------------

for tool in signoff patch python3 verilator diff; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in design.json signoff/ted.toml "${mutants[@]}"; do
  [ -s "$file" ] || fail "$file missing or empty"
done

# -----------------------------------------------------------------------------
# One copy with its own design file and configuration
# -----------------------------------------------------------------------------

make_copy() {
  local copy=$1
  local mutant=${2:-}
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl tb model "$copy/"
  if [ -n "$mutant" ]; then
    cp -r "$copy/rtl" "$copy/rtl_unmutated"
    patch -s -p1 --fuzz=0 -d "$copy" < "$mutant" || fail "$mutant does not apply in $copy"
    if diff -rq "$copy/rtl_unmutated" "$copy/rtl" > /dev/null; then
      fail "$mutant changes nothing in the RTL"
    fi
    rm -rf "$copy/rtl_unmutated"
  fi

  python3 - "$copy" <<'EOF' || fail "cannot write $copy/design.json"
import json
import os
import sys

copy = sys.argv[1]
with open("design.json") as handle:
    design = json.load(handle)
design["files"] = [f"{copy}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{copy}/{name}" for name in design["bench"]["files"]]
design["model"] = f"{copy}/{design['model']}"
for name in design["files"] + design["bench"]["files"] + [design["model"]]:
    if not os.path.isfile(name):
        sys.exit(f"design.json names {name}, which the copy lacks")
with open(f"{copy}/design.json", "w") as handle:
    json.dump(design, handle, indent=2)
EOF

  sed "s#^design *= *\"design.json\"#design   = \"$copy/design.json\"#" signoff/ted.toml > "$copy/bench.toml"
  grep -q "^design   = \"$copy/design.json\"" "$copy/bench.toml" || fail "no design line replaced in $copy/bench.toml"
}

# -----------------------------------------------------------------------------
# Bench verdict of one copy: pass, fail, or an error for anything unread
# -----------------------------------------------------------------------------

bench_verdict() {
  local copy=$1
  local status=0
  signoff run "$copy/bench.toml" --only design,bench --out "$copy/signoff" -j 8 > "$copy/signoff.txt" 2>&1 || status=$?
  [ -s "$copy/signoff/report.json" ] || fail "no report from signoff for $copy (exit $status)"
  python3 - "$copy" <<'EOF'
import json
import re
import sys

copy = sys.argv[1]
try:
    with open(f"{copy}/signoff/report.json") as handle:
        checks = json.load(handle)["checks"]
    design = checks["design"]["status"]
    bench = checks["bench"]
    runs = [item for item in bench["items"] if item["name"].startswith("run/")]
except (OSError, KeyError, TypeError, ValueError) as error:
    print(f"error unread report: {error}")
    sys.exit(0)

if design != "pass":
    print(f"error design check {design}")
elif len(runs) != 12 or any(item["status"] not in ("pass", "fail") for item in runs):
    print(f"error {len(runs)} bench runs reported, not 12")
elif bench["status"] == "pass" and all(item["status"] == "pass" for item in runs):
    print("pass")
elif bench["status"] == "fail" and any(item["status"] == "fail" for item in runs):
    print("fail")
else:
    print(f"error bench {bench['status']} does not agree with its runs")

for item in runs:
    name = item["name"][4:]
    seconds = "?"
    try:
        with open(f"{copy}/signoff/bench/run.{name}.log") as handle:
            found = re.findall(r"walltime ([0-9.]+) s", handle.read())
        if found:
            seconds = found[-1]
    except OSError:
        pass
    print(f"  {name:<24} {item['status']:<5} {seconds:>6} s", file=sys.stderr)
EOF
}

# -----------------------------------------------------------------------------
# Unmutated copy, then each mutant
# -----------------------------------------------------------------------------

mkdir -p "$work"
make_copy "$work/unmutated"
verdict=$(bench_verdict "$work/unmutated") || fail "the unmutated copy could not be judged"
echo "unmutated                    bench $verdict"
[ "$verdict" = "pass" ] || fail "the unmutated copy must pass the bench, got: $verdict"

caught=0
for mutant in "${mutants[@]}"; do
  name=$(basename "$mutant" .patch)
  make_copy "$work/$name" "$mutant"
  verdict=$(bench_verdict "$work/$name") || fail "$name could not be judged"
  case "$verdict" in
    fail) caught=$((caught + 1)); echo "$(printf '%-28s' "$name") bench fail, caught" ;;
    pass) echo "$(printf '%-28s' "$name") bench pass, SURVIVED" ;;
    *)    fail "$name: $verdict" ;;
  esac
done

echo "freeze mutants: $caught caught of ${#mutants[@]}, unmutated bench passes"
[ "$caught" -eq "${#mutants[@]}" ] || fail "$(( ${#mutants[@]} - caught )) mutant(s) survived"
echo "FREEZE MUTANTS PASS"
