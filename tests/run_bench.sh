#!/usr/bin/env bash
# usage: tests/run_bench.sh [RUN ...]
#
# The four-state simulator is called through four_state_run LOG SEED
# RANDOM_START PLUSARGS..., which tools/bench_sim.sh (or BENCH_SIM_HOOK)
# defines. The hook reads rtl_list, defines, threads and build from here.
#
# For another LINE_UNITS, tests/run_range.sh sets BENCH_UNITS, BENCH_CASES,
# BENCH_RTL_LIST and BENCH_BUILD.
set -u
cd "$(dirname "$0")/.."

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(workload backpressure copies phases reload ahb_map reset_core reset_ahb reset_both source_errors)
fi

build=${BENCH_BUILD:-build/bench}
rtl_list=${BENCH_RTL_LIST:-tests/rtl.f}
threads=${BENCH_THREADS:-4}

# the kit's models of the cells that the RTL instantiates (clock gates)
cell_models=${BENCH_CELL_MODELS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}
if [ ! -f "$cell_models" ]; then
  echo "FAIL no cell models at $cell_models"
  exit 1
fi
simulators=${BENCH_SIMULATORS:-verilator four-state}
mkdir -p "$build"

# size of the bench and the folder of its cases
defines=()
case_folder=()
if [ -n "${BENCH_UNITS:-}" ]; then
  defines=("-DBENCH_LINE_UNITS=$BENCH_UNITS")
  case_folder=("+cases=$BENCH_CASES")
fi

failed=0
passed=0

# a run passes when its last line is BENCH PASS and nothing failed before it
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

# random start state for the run that starts from it
random_start() {
  [ "$1" = reset_both ]
}

if [[ " $simulators " == *" verilator "* ]]; then
  echo "building the bench in Verilator"
  start=$(date +%s)
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --x-initial unique --x-assign unique -j "$threads" --Mdir "$build/verilator" -o bench "${defines[@]}" \
      --top-module grs_tb -f "$rtl_list" -f tests/bench.f "$cell_models" > "$build/verilator.log" 2>&1; then
    echo "FAIL build ($build/verilator.log)"
    grep -m 5 '%Error' "$build/verilator.log"
    exit 1
  fi
  echo "built in $(( $(date +%s) - start )) s"

  start=$(date +%s)
  for run in "${runs[@]}"; do
    log="$build/verilator.$run.log"
    start_state=()
    if random_start "$run"; then
      start_state=(+verilator+rand+reset+2 +verilator+seed+7)
    fi
    timeout 300 "$build/verilator/bench" "${start_state[@]}" "+test=$run" +period_ns=0.68 "${case_folder[@]}" \
      > "$log" 2>&1
    judge $? "$log" "verilator $run"
  done
  echo "verilator runs took $(( $(date +%s) - start )) s"
fi

hook=${BENCH_SIM_HOOK:-tools/bench_sim.sh}
if [[ " $simulators " == *" four-state "* ]]; then
  if [ -f "$hook" ]; then
    # shellcheck source=/dev/null
    source "$hook"
    start=$(date +%s)
    for run in "${runs[@]}"; do
      log="$build/four_state.$run.log"
      random=0
      if random_start "$run"; then
        random=1
      fi
      four_state_run "$log" 7 "$random" "$cell_models" "+test=$run" +period_ns=0.68 "${case_folder[@]}"
      judge $? "$log" "four-state $run"
    done
    echo "four-state runs took $(( $(date +%s) - start )) s"
  else
    echo "FAIL four-state runs: no simulator hook $hook"
    failed=$((failed + 1))
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
