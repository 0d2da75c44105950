#!/usr/bin/env bash
# Usage: scripts/run_bench.sh [test ...]
# RANDOM_START=N runs from a random register state with seed N.
set -euo pipefail
cd "$(dirname "$0")/.."

build=build/bench
mkdir -p "$build"

if [ -f design.json ]; then
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
  period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
else
  rtl=(rtl/timpani_pkg.sv)
  for file in rtl/*.sv; do
    [ "$file" = rtl/timpani_pkg.sv ] || rtl+=("$file")
  done
  runs=()
  for test in workload random subset_errors backpressure ahb mbist reset_core reset_ahb reset_tap resets_together fullscale_ties; do
    runs+=("+test=$test")
  done
  runs+=("+test=mbist_fault +mem_fault=u_acc0,u_report_buf")
  period=0.68
fi
# A named test takes its whole line of plusargs from the list, if it is there.
if [ $# -gt 0 ]; then
  listed=("${runs[@]}")
  runs=()
  for test in "$@"; do
    line="+test=$test"
    for plusargs in "${listed[@]}"; do
      case "$plusargs" in
        "+test=$test"|"+test=$test "*) line="$plusargs" ;;
      esac
    done
    runs+=("$line")
  done
fi

verilator --binary --timing --timescale 1ns/1ps -j 3 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  --x-initial unique --x-assign unique \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --top-module timpani_pmi_tb --Mdir "$build/obj" -o bench \
  tb/models/*.sv "${rtl[@]}" tb/timpani_pmi_tb.sv > "$build/build.log" 2>&1 || {
    grep -m 5 '%Error' "$build/build.log" || tail -5 "$build/build.log"
    echo "bench build failed, see $build/build.log"
    exit 1
  }

start_args=()
if [ -n "${RANDOM_START:-}" ]; then
  start_args=(+verilator+rand+reset+2 "+verilator+seed+$RANDOM_START")
else
  start_args=(+verilator+seed+1)
fi

failed=0
total=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/run.$name.log"
  begin=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/bench" "${start_args[@]}" $plusargs "+period_ns=$period" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^$' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-4s %-22s %6.1f s  %s\n' "$verdict" "$name" "$seconds" \
    "$( (grep -m 1 'BENCH FAIL' "$log" || grep '^FIGURE' "$log" || true) | tr '\n' ' ' | cut -c 1-200)"
done
printf 'total %.1f s, %d of %d runs failed\n' "$total" "$failed" "${#runs[@]}"
[ "$failed" -eq 0 ]
