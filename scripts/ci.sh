#!/usr/bin/env bash
# Every step that CI runs, in order; a step that fails is counted and the rest still run.
set -u
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-6}
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -30 "$out/$name.log"
    echo "   FAIL ($((SECONDS - start)) s), log $out/$name.log"
  fi
  grep -E "^(PASS|FAIL|OPEN|SIGNOFF|figures)" "$out/$name.log" | sed 's/^/   /' || true
}

# sign-off tool: lock, design, bench, coverage and mutants at both levels,
# and on the patched sources of design revision 2
step top-function signoff run signoff/mps_top.toml --only lock,design,bench,coverage,mutants --out "$out/signoff-top" -j "$jobs"
step part-function signoff run signoff/mps_part.toml --only lock,design,bench,coverage,mutants --out "$out/signoff-part" -j "$jobs"
step eco-src make eco-src
step eco-function signoff run signoff/mps_top_eco.toml --only lock,design,bench,coverage,mutants --out "$out/signoff-eco" -j "$jobs"

# own checks seen to fail on a bad input
step check-cells-selftest make check-cells-selftest
step check-floorplan-selftest make check-floorplan-selftest
step check-crossing-resets-selftest make check-crossing-resets-selftest
step flat-timing-selftest make flat-timing-selftest
step clock-insertion-selftest make clock-insertion-selftest
step hold-area-selftest make hold-area-selftest
step channels-selftest make channels-selftest
step ir-sum-selftest make ir-sum-selftest
step cell-usage-selftest make cell-usage-selftest
step rate-selftest make rate-selftest
step spare-list-selftest make spare-list-selftest

# flow: synthesis of both levels, the partition through detailed placement
step check-cells make check-cells
step check-crossing-resets make check-crossing-resets
step place-part make place-part
step check-floorplan-part make check-floorplan-part

# constraints against the specification's limits
step part-early signoff run signoff/mps_part.toml --early build/part/pnr/5_gpl.odb --out "$out/early-part" -j "$jobs"
step top-early signoff run signoff/mps_top.toml --early build/reference/synth/mps_top.v --out "$out/early-top" -j "$jobs"

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
