#!/usr/bin/env bash
# Usage: scripts/mutant_check.sh N [N ...]
# Applies tests/cases/mutants/N.patch to a copy of the RTL, builds the testbench on it and runs every run of
# design.json, then the directed cases, until one fails. Exits non-zero when a mutant is not caught or cannot
# be built. N = none builds the RTL as it is, which every run must pass.
set -uo pipefail
cd "$(dirname "$0")/.."
root=$PWD

if [ $# -eq 0 ]; then
  echo "usage: $0 N [N ...]   (N from tests/cases/mutants, or none)"
  exit 2
fi

jobs=${JOBS:-4}
run_limit=${RUN_LIMIT:-60}
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# Directed cases are vector sets in tests/cases that no test of the bench reads. The bench reads a case from
# tests/cases/NAME below the folder it runs in, and its workload test sends every request of the case in order
# and compares every report, so each directed case runs as that test in a folder whose tests/cases/workload is
# the case.
directed=(kept_boundary)
for case in "${directed[@]}"; do
  if [ ! -f "tests/cases/$case/requests.hex" ]; then
    echo "directed case $case: tests/cases/$case/requests.hex missing"
    exit 1
  fi
  runs+=("case=$case")
done

bad=0
for number in "$@"; do
  work=build/mutant-work/m$number
  rm -rf "$work"
  mkdir -p "$work"
  cp -r rtl "$work/rtl"

  if [ "$number" != none ]; then
    patch_file=tests/cases/mutants/$number.patch
    if [ ! -f "$patch_file" ] || ! patch -s -p1 -d "$work" < "$patch_file" > "$work/patch.log" 2>&1; then
      echo "mutant $number: patch not applied"
      bad=$((bad + 1))
      continue
    fi
  fi

  sources=()
  for file in "${rtl[@]}"; do
    sources+=("$work/$file")
  done
  if ! verilator --binary --timing --timescale 1ns/1ps -j "$jobs" \
       -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
       --x-initial unique --x-assign unique \
       -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
       --top-module timpani_pmi_tb --Mdir "$work/obj" -o bench \
       tb/models/*.sv "${sources[@]}" tb/timpani_pmi_tb.sv > "$work/build.log" 2>&1; then
    echo "mutant $number: build failed, see $work/build.log"
    bad=$((bad + 1))
    continue
  fi

  # Runs start from all ones, as at sign-off. A run that fails, crashes or hangs catches the mutant.
  caught=""
  for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    log="$root/$work/run.$name.log"
    folder=.
    case "$plusargs" in
      case=*)
        folder=$work/$name
        mkdir -p "$folder/tests/cases"
        ln -sfn "$root/tests/cases/${plusargs#case=}" "$folder/tests/cases/workload"
        plusargs=+test=workload
        ;;
    esac
    # shellcheck disable=SC2086
    (cd "$folder" && timeout "$run_limit" "$root/$work/obj/bench" +verilator+seed+1 +verilator+rand+reset+1 \
      $plusargs "+period_ns=$period") > "$log" 2>&1
    last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^$' "$log" | tail -1)
    if [ "$last" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log"; then
      caught="$name: $( (grep -m 1 'BENCH FAIL' "$log" || echo "no BENCH PASS") | cut -c 1-160)"
      [ "$number" = none ] || break
      echo "unmodified RTL fails $caught"
      bad=$((bad + 1))
    fi
  done

  if [ "$number" = none ]; then
    [ -n "$caught" ] || echo "unmodified RTL: all ${#runs[@]} runs pass"
  elif [ -n "$caught" ]; then
    echo "mutant $number: caught by $caught"
  else
    echo "mutant $number: not caught, all ${#runs[@]} runs pass"
    bad=$((bad + 1))
  fi
done
[ "$bad" -eq 0 ]
