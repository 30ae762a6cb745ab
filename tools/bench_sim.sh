four_state_run() {
  local log=$1 seed=$2 random=$3
  shift 3
  local start=()
  if [ "$random" = 1 ]; then
    start=(--two-state="random:$seed" --two-state-module "${bench_dut:-grs_top}")
  fi
  timeout 600 poppy sim -f "$rtl_list" -f "${bench_list:-tests/bench.f}" --top "${bench_top:-grs_tb}" --timescale 1ns/1ps \
    "${defines[@]}" --seed "$seed" --threads "$threads" --cache "$build/poppy" "${start[@]}" "$@" > "$log" 2>&1
}
