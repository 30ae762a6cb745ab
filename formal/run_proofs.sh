#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build}/formal
time_limit=${FORMAL_TIME_LIMIT:-540}
parallel=2

# name, job, task, file to break, sed edit
proofs=(
  "residual_range.lane8|residual_range|lane8||"
  "residual_range.lane3|residual_range|lane3||"
  "residual_range.inner|residual_range|inner||"
  "residual_range.first|residual_range|first||"
  "residual_range.reach|residual_range|reach||"
  "residual_range.broken|residual_range|inner|line_unit.sv|s/assign step_up = check >= 14'sd0 /assign step_up = check >= 14'sd16 /"
  "lane_credits.u3|lane_credits|units3||"
  "lane_credits.u8|lane_credits|units8||"
  "lane_credits.u12|lane_credits|units12||"
  "lane_credits.reach|lane_credits|reach||"
  "lane_credits.broken|lane_credits|units3|lane_ingress.sv|s/credits_due <= '0;/credits_due <= CREDIT_BITS'(TILE_LINK_WORDS);/"
  "tile_fetch_credits.u3|tile_fetch_credits|units3||"
  "tile_fetch_credits.u7|tile_fetch_credits|units7||"
  "tile_fetch_credits.u8|tile_fetch_credits|units8||"
  "tile_fetch_credits.u12|tile_fetch_credits|units12||"
  "tile_fetch_credits.reach|tile_fetch_credits|reach||"
  "tile_fetch_credits.broken|tile_fetch_credits|units8|tile_fetch_lane.sv|s/credits <= credits + 9'd1;/credits <= credits + 9'd2;/"
)

run_proof() {
  local name=$1 job=$2 task=$3 target=$4 edit=$5
  local stage=$build/$name
  local start=$SECONDS
  local status

  rm -rf "$stage"
  mkdir -p "$stage/formal"
  cp -r "$root/rtl" "$stage/rtl"
  cp "$root"/formal/*.sby "$root"/formal/*.sv "$root"/formal/*.f "$stage/formal/"

  if [ -n "$target" ]; then
    cp "$stage/rtl/$target" "$stage/original.sv"
    sed -i "$edit" "$stage/rtl/$target"
    if cmp -s "$stage/original.sv" "$stage/rtl/$target"; then
      echo "NOPATCH $((SECONDS - start))" > "$stage/result"
      return
    fi
  fi

  (cd "$stage/formal" && timeout "$time_limit" sby -f -j 2 -d ../work "$job.sby" "$task") > "$stage/sby.log" 2>&1
  if [ $? -eq 124 ]; then
    status=TIMEOUT
  else
    status=$(awk 'NR == 1 { print $1 }' "$stage/work/status" 2>/dev/null)
  fi
  echo "${status:-ERROR} $((SECONDS - start))" > "$stage/result"
}

# selection by name prefix
if [ $# -gt 0 ]; then
  picked=()
  for entry in "${proofs[@]}"; do
    for prefix in "$@"; do
      if [[ $entry == "$prefix"* ]]; then
        picked+=("$entry")
        break
      fi
    done
  done
  proofs=("${picked[@]}")
  if [ ${#proofs[@]} -eq 0 ]; then
    echo "no proof matches $*"
    exit 1
  fi
fi

mkdir -p "$build"
for entry in "${proofs[@]}"; do
  IFS='|' read -r name job task target edit <<< "$entry"
  while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
    wait -n
  done
  run_proof "$name" "$job" "$task" "$target" "$edit" &
done
wait

passed=0
failed=0
printf '%-28s %-8s %-8s %s\n' proof result expected time
for entry in "${proofs[@]}"; do
  IFS='|' read -r name job task target edit <<< "$entry"
  expected=PASS
  if [ -n "$target" ]; then
    expected=FAIL
  fi
  status=MISSING
  seconds=0
  if [ -f "$build/$name/result" ]; then
    read -r status seconds < "$build/$name/result"
  fi
  printf '%-28s %-8s %-8s %s s\n' "$name" "$status" "$expected" "$seconds"
  if [ "$status" = "$expected" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
