#!/usr/bin/env bash
# usage: tests/run_range.sh [UNITS ...]
#
# Cases for another size are written under build/bench_range, never into
# tests/cases, which holds U = 8.
set -u
cd "$(dirname "$0")/.."

sizes=("$@")
if [ ${#sizes[@]} -eq 0 ]; then
  sizes=(3 12)
fi

runs=(workload backpressure copies phases reload ahb_map reset_core reset_ahb reset_both source_errors)
root=build/bench_range
summary=$root/summary.txt
mkdir -p "$root"
: > "$summary"
status=0

for units in "${sizes[@]}"; do
  folder=$root/u$units
  rm -rf "$folder"
  mkdir -p "$folder/rtl"

  echo "== LINE_UNITS $units: cases"
  if ! python3 tests/gen_cases.py --units "$units" --out "$folder/cases" > "$folder/cases.log" 2>&1; then
    echo "FAIL u$units cases ($folder/cases.log)" | tee -a "$summary"
    status=1
    continue
  fi

  # the partitions take their size from the package default, not from the
  # top's parameter. a copy of the package sets it for every level, as the
  # hardened build does with LINE_UNITS at each level.
  sed "s/DEFAULT_LINE_UNITS = [0-9]*;/DEFAULT_LINE_UNITS = $units;/" rtl/grs_pkg.sv > "$folder/rtl/grs_pkg.sv"
  if ! grep -q "DEFAULT_LINE_UNITS = $units;" "$folder/rtl/grs_pkg.sv"; then
    echo "FAIL u$units package copy: no DEFAULT_LINE_UNITS in rtl/grs_pkg.sv" | tee -a "$summary"
    status=1
    continue
  fi
  sed "s|^rtl/grs_pkg.sv$|$folder/rtl/grs_pkg.sv|" tests/rtl.f > "$folder/rtl.f"

  echo "== LINE_UNITS $units: every level at U"
  BENCH_UNITS=$units BENCH_CASES=$folder/cases BENCH_RTL_LIST=$folder/rtl.f BENCH_BUILD=$folder/levels \
    BENCH_THREADS=${BENCH_THREADS:-3} tests/run_bench.sh "${runs[@]}" | tee "$folder/levels.txt"
  [ "${PIPESTATUS[0]}" -eq 0 ] || status=1
  grep -e '^PASS' -e '^FAIL' "$folder/levels.txt" | sed "s/^\(PASS\|FAIL\) /\1 u$units levels /" >> "$summary"

  # the top's parameter alone, with the RTL as it stands
  echo "== LINE_UNITS $units: grs_top parameter only"
  BENCH_UNITS=$units BENCH_CASES=$folder/cases BENCH_BUILD=$folder/top_parameter BENCH_SIMULATORS=four-state \
    BENCH_THREADS=${BENCH_THREADS:-3} tests/run_bench.sh workload | tee "$folder/top_parameter.txt"
  [ "${PIPESTATUS[0]}" -eq 0 ] || status=1
  grep -e '^PASS' -e '^FAIL' "$folder/top_parameter.txt" | sed "s/^\(PASS\|FAIL\) /\1 u$units top_parameter /" >> "$summary"
done

echo "== summary ($summary)"
cat "$summary"
echo "$(grep -c '^PASS' "$summary") passed, $(grep -c '^FAIL' "$summary") failed"
exit $status
