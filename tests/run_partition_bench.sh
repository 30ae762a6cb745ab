#!/usr/bin/env bash
# usage: tests/run_partition_bench.sh [grs_lane|grs_tile_fetch|grs_top ...]
#
# Runs every [[extra_bench]] of each level's sign-off configuration (a
# partition's own bench, the top's directed reset benches) in Verilator and in
# the four-state simulator. The RTL list comes from designs/LEVEL.json and the
# benches and runs from signoff/LEVEL.toml.
set -u
cd "$(dirname "$0")/.."

levels=("$@")
if [ ${#levels[@]} -eq 0 ]; then
  levels=(grs_lane grs_tile_fetch)
fi

threads=${BENCH_THREADS:-3}

# the kit's models of the cells that the RTL instantiates (clock gates)
cell_models=${BENCH_CELL_MODELS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}
if [ ! -f "$cell_models" ]; then
  echo "FAIL no cell models at $cell_models"
  exit 1
fi
simulators=${BENCH_SIMULATORS:-verilator four-state}
defines=()

failed=0
passed=0

judge() {
  local status=$1 log=$2 name=$3 last
  last=$(grep -v -e '^FIGURE ' -e '^- ' -e '^[[:space:]]*$' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name ($log): $last"
    failed=$((failed + 1))
  fi
}

hook=${BENCH_SIM_HOOK:-tools/bench_sim.sh}
if [[ " $simulators " == *" four-state "* ]]; then
  if [ -f "$hook" ]; then
    # shellcheck source=/dev/null
    source "$hook"
  else
    echo "FAIL four-state runs: no simulator hook $hook"
    failed=$((failed + 1))
  fi
fi

run_bench() {
  local level=$1 index=$2
  build=${BENCH_BUILD:-build/partition_bench}/$level/$index
  mkdir -p "$build"
  rtl_list=$build/rtl.f
  bench_list=$build/bench.f
  bench_dut=$level

  # bench top, files and runs from the sign-off configuration
  if ! python3 - "$level" "$index" "$rtl_list" "$bench_list" > "$build/runs.txt" <<'PYTHON'
import json
import sys
import tomllib

level, index, rtl_list, bench_list = sys.argv[1:]
design = json.load(open(f"designs/{level}.json"))
bench = tomllib.load(open(f"signoff/{level}.toml", "rb"))["extra_bench"][int(index)]
open(rtl_list, "w").write("\n".join(design["files"]) + "\n")
open(bench_list, "w").write("\n".join(bench["files"]) + "\n")
print(bench["top"])
for run in bench["plusargs"]:
    print(run.removeprefix("+test="))
PYTHON
  then
    echo "FAIL $level: extra bench $index of signoff/$level.toml unreadable"
    failed=$((failed + 1))
    return
  fi
  bench_top=$(head -n 1 "$build/runs.txt")
  mapfile -t runs < <(tail -n +2 "$build/runs.txt")

  if [[ " $simulators " == *" verilator "* ]]; then
    echo "building $bench_top in Verilator"
    start=$(date +%s)
    if verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --x-initial unique --x-assign unique -j "$threads" --Mdir "$build/verilator" -o bench \
        --top-module "$bench_top" -f "$rtl_list" -f "$bench_list" "$cell_models" > "$build/verilator.log" 2>&1; then
      echo "built in $(( $(date +%s) - start )) s"
      for run in "${runs[@]}"; do
        for state in zero ones random; do
          case $state in
            zero) start_state=() ;;
            ones) start_state=(+verilator+rand+reset+1) ;;
            random) start_state=(+verilator+rand+reset+2 +verilator+seed+7) ;;
          esac
          log=$build/verilator.$run.$state.log
          timeout 300 "$build/verilator/bench" "${start_state[@]}" "+test=$run" +period_ns=0.68 > "$log" 2>&1
          judge $? "$log" "verilator $bench_top $run from $state"
        done
      done
    else
      echo "FAIL build of $bench_top ($build/verilator.log)"
      grep -m 5 '%Error' "$build/verilator.log"
      failed=$((failed + 1))
    fi
  fi

  if [[ " $simulators " == *" four-state "* ]] && [ -f "$hook" ]; then
    for run in "${runs[@]}"; do
      for random in 0 1; do
        log=$build/four_state.$run.$random.log
        four_state_run "$log" 7 "$random" "$cell_models" "+test=$run" +period_ns=0.68
        judge $? "$log" "four-state $bench_top $run$([ "$random" = 1 ] && echo ' from a random start')"
      done
    done
  fi
}

for level in "${levels[@]}"; do
  if ! benches=$(python3 -c "import sys, tomllib; print(len(tomllib.load(open(sys.argv[1], 'rb')).get('extra_bench', [])))" "signoff/$level.toml") \
      || [ "$benches" -eq 0 ]; then
    echo "FAIL $level: no extra bench in signoff/$level.toml"
    failed=$((failed + 1))
    continue
  fi
  for ((index = 0; index < benches; index++)); do
    run_bench "$level" "$index"
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
