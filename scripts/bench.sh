#!/usr/bin/env bash
# Build the mps_top testbench with Verilator and run every bench run
set -u

cd "$(dirname "$0")/.."
build=${BENCH_BUILD:-build/bench}
threads=${BENCH_JOBS:-4}
testbench=${BENCH_TB:-tb/mps_tb.sv}

# Random start states, as the gate-level runs of sign-off use them. Each seed
# repeats every run with all flops and memories filled at random, and 0 is
# the plain run from zeros.
seeds=${BENCH_SEEDS:-0}

# The run list of design.json, so that both stay the same
mapfile -t runs < <(python3 -c 'import json; [print(entry) for entry in json.load(open("design.json"))["bench"]["plusargs"]]')
if [ ${#runs[@]} -eq 0 ]; then
  echo "bench: no runs in design.json" >&2
  exit 1
fi

# run only the named tests, if any are given
if [ $# -gt 0 ]; then
  runs=()
  for name in "$@"; do
    runs+=("+test=$name")
  done
fi

if [ -z "${PDK_ROOT:-}" ]; then
  echo "bench: PDK_ROOT is not set" >&2
  exit 1
fi
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build/logs"

# The sign-off tool brings its own clock-gate cell model; this one follows
# the cell: the latch is open while CLK is low and GCLK = CLK & latched GATE.
cat > "$build/sg13g2_lgcp_1.v" <<'EOF'
module sg13g2_lgcp_1 (input CLK, input GATE, output GCLK);
  reg latched;
  always_latch begin
    if (!CLK) latched = GATE;
  end
  assign GCLK = CLK & latched;
endmodule
EOF

rtl=(rtl/mps_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/mps_pkg.sv ] || rtl+=("$file")
done

# build
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  -j "$threads" --top-module mps_tb -Mdir "$build/obj" -o mps_tb \
  --x-initial unique --x-assign unique \
  +define+FUNCTIONAL \
  "${rtl[@]}" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$build/sg13g2_lgcp_1.v" \
  model/mps_model.sv "$testbench" \
  > "$build/logs/build.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -x "$build/obj/mps_tb" ]; then
  grep -E '%Error' "$build/logs/build.log" | head -20
  echo "bench: build failed, see $build/logs/build.log"
  exit 1
fi

# run each entry; the last line that Verilator itself did not print decides
failed=0
total=0
printf '%-30s %-6s %10s %8s\n' run result sim_ns wall_s
for seed in $seeds; do
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  start_state=()
  if [ "$seed" != 0 ]; then
    name="$name,seed$seed"
    start_state=(+verilator+rand+reset+2 "+verilator+seed+$seed")
  fi
  log="$build/logs/${name//[=,]/_}.log"
  start=$(date +%s.%N)
  total=$((total + 1))
  # shellcheck disable=SC2086
  "$build/obj/mps_tb" $entry +period_ns=8.51 "${start_state[@]}" > "$log" 2>&1
  code=$?
  wall=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  simulated=$(grep -oE '\$finish at [0-9.]+[a-z]*' "$log" | tail -n 1 | sed 's/.* at //')
  result=PASS
  if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-30s %-6s %10s %8.1f\n' "$name" "$result" "${simulated:-?}" "$wall"
  grep -h '^FIGURE' "$log" | sed 's/^/    /'
done
done

if [ $failed -ne 0 ]; then
  echo "bench: $failed of $total runs failed, logs in $build/logs"
  exit 1
fi
echo "bench: all $total runs passed"
