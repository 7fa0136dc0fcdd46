#!/usr/bin/env bash
# Both levels and both design revisions' changed tops to GDS, the sign-off command on each, then the project's own checks.
# A step that fails is counted and the rest still run.
set -u
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}

# SIGNOFF_RELEASE=1 applies the release bars at every level
flags=()
if [ "${SIGNOFF_RELEASE:-0}" = 1 ]; then
  flags+=(--release)
fi

# SIGNOFF_RECORD=1 records sign-off's figures of this build in runs/signoff.csv
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  flags+=(--record)
fi
out=build/signoff
mkdir -p "$out"
rm -f "$out"/*.step

# Each step leaves its verdict in NAME.step, so that steps in a background
# group are counted too.
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    echo pass > "$out/$name.step"
    echo "   $name: pass ($((SECONDS - start)) s)"
  else
    echo fail > "$out/$name.step"
    tail -20 "$out/$name.log"
    echo "   $name: FAIL ($((SECONDS - start)) s), log $out/$name.log"
  fi
  # a self-test prints the rejections that it expects, so only its verdict is shown
  local pattern="^(PASS|FAIL|OPEN|SIGNOFF|figures)|: (PASS|FAIL)"
  [ "$name" = selftests ] && pattern="selftest: (PASS|FAIL)"
  grep -E "$pattern" "$out/$name.log" | sed "s/^/   $name: /" | head -40 || true
}

# layout of both levels, the partition first, then the two revisions'
# metal changes on the routed base layers. The reference netlists that
# sign-off takes for each revision are made beside them.
step route-part make route-part views-part
step route-top make route-top
step route-eco make route-eco
step synth-reference make synth-reference
step synth-eco make synth-eco

# Own checks on the final layouts, beside the sign-off runs. None of these
# reads a sign-off report.
own_checks() {
  step check-floorplan-top make check-floorplan-top
  step check-floorplan-final make check-floorplan-final
  step check-cells-final make check-cells-final
  step flat-timing make flat-timing
  step clock-insertion make clock-insertion
  step hold-area make hold-area
  step channels make channels
  step scan-sim make scan-sim
  step reset-sim make reset-sim
  step views make views
  step cell-usage make cell-usage
  step rate make rate
  step antenna-strict-top make antenna-strict-top

  # the changed top, with the same partitions
  step check-floorplan-eco make check-floorplan-eco
  step check-cells-final-eco make check-cells-final-eco
  step flat-timing-eco make flat-timing-eco
  step clock-insertion-eco make clock-insertion-eco
  step hold-area-eco make hold-area-eco
  step channels-eco make channels-eco
  step scan-sim-eco make scan-sim-eco
  step reset-sim-eco make reset-sim-eco
  step cell-usage-eco make cell-usage-eco
  step rate-eco make rate-eco
  step antenna-strict-eco make antenna-strict-eco

  step selftests make check-cells-selftest check-floorplan-selftest check-floorplan-top-selftest check-crossing-resets-selftest \
    scan-sim-selftest reset-sim-selftest flat-timing-selftest clock-insertion-selftest \
    hold-area-selftest channels-selftest ir-sum-selftest cell-usage-selftest rate-selftest spare-list-selftest \
    eco-change-selftest
}
own_checks &
own=$!

# the sign-off command, every check; the top's levels and LVS checks read
# the partition's finished run, so the partition goes first
step signoff-part signoff run signoff/mps_part.toml --out "$out/mps_part" -j "$jobs" "${flags[@]}"

# Both tops read only the partition's run, so they run side by side.
step signoff-top signoff run signoff/mps_top.toml --out "$out/mps_top" -j "$jobs" "${flags[@]}" &
top=$!
step signoff-eco signoff run signoff/mps_top_eco.toml --out "$out/mps_top_eco" -j "$jobs" "${flags[@]}"
wait "$top"
wait "$own"

# checks that read the sign-off reports
step ir-sum make ir-sum
step ir-sum-eco make ir-sum-eco
step views-check make views-check views-check-selftest

passed=$(grep -lx pass "$out"/*.step | wc -l)
failures=$(grep -lx fail "$out"/*.step | xargs -r -n1 basename | sed 's/\.step$//' | tr '\n' ' ')
failed=$(grep -lx fail "$out"/*.step | wc -l)
echo "signoff: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: $failures"
  exit 1
fi
