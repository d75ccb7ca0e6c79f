#!/usr/bin/env bash
# Builds the top-level testbench against the RTL and runs every entry of a run list (tb/runs.txt by default).
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build="${TB_BUILD:-$root/build/tb}"
rtl=rtl
runs=tb/runs.txt
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl=$2; shift 2 ;;
    --runs) runs=$2; shift 2 ;;
    *) echo "usage: tb/run.sh [--rtl FOLDER] [--runs LIST]" >&2; exit 2 ;;
  esac
done
mkdir -p "$build"
cd "$root"

mapfile -t bench < tb/files.txt
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
top_coders=$(sed -n 's/.*parameter int NUM_CODERS = \([0-9]*\).*/\1/p' "$rtl/mopti_htbc.sv" | head -n 1)
if [ -z "$top_coders" ]; then
  echo "NUM_CODERS not found in $rtl/mopti_htbc.sv"
  exit 1
fi

# Another coder count builds from a copy of the RTL whose top has that default.
# The copy is rewritten only when it changes, so the simulator can skip an
# unchanged build.
build_bench() {
  local coders=$1 sources=$rtl obj=$build/obj file
  if [ "$coders" != "$top_coders" ]; then
    sources=$build/rtl_$coders
    obj=$build/obj_$coders
    mkdir -p "$sources"
    for file in "$rtl"/*.sv; do
      cmp -s "$file" "$sources/$(basename "$file")" || cp -p "$file" "$sources/"
    done
    sed "s/parameter int NUM_CODERS = $top_coders\b/parameter int NUM_CODERS = $coders/" \
      "$rtl/mopti_htbc.sv" > "$build/top_$coders.sv"
    if cmp -s "$rtl/mopti_htbc.sv" "$build/top_$coders.sv"; then
      echo "NUM_CODERS could not be set to $coders in a copy of $rtl/mopti_htbc.sv"
      return 1
    fi
    cmp -s "$build/top_$coders.sv" "$sources/mopti_htbc.sv" || cp "$build/top_$coders.sv" "$sources/mopti_htbc.sv"
  fi
  echo "build: $obj ($coders coders, $sources)"
  if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --build-jobs 4 \
      --top-module mopti_htbc_tb -Mdir "$obj" -o mopti_htbc_tb \
      "$sources"/*.sv "${bench[@]}" -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" \
      > "$obj.log" 2>&1; then
    grep -m 20 "%Error" "$obj.log"
    echo "build failed, see $obj.log"
    return 1
  fi
}

# Lines of an extra list start with the coder count; the sign-off list has none
mapfile -t lines < <(grep -v '^[[:space:]]*\(#\|$\)' "$runs")
declare -A built
for line in "${lines[@]}"; do
  coders=$top_coders
  [[ "$line" =~ ^([0-9]+)[[:space:]] ]] && coders=${BASH_REMATCH[1]}
  if [ -z "${built[$coders]:-}" ]; then
    build_bench "$coders" || exit 1
    built[$coders]=1
  fi
done

# The high-rate cases come from the block model at run time
cases=$build/cases
if grep -q '+test=rates\b' "$runs"; then
  if ! python3 tb/rate_cases.py --out "$cases" > "$build/cases.log" 2>&1; then
    cat "$build/cases.log"
    echo "the rate cases could not be written"
    exit 1
  fi
  cat "$build/cases.log"
fi

failed=0
total_start=$(date +%s.%N)
for line in "${lines[@]}"; do
  coders=$top_coders
  obj=$build/obj
  arguments=$line
  if [[ "$line" =~ ^([0-9]+)[[:space:]]+(.*)$ ]]; then
    coders=${BASH_REMATCH[1]}
    arguments="${BASH_REMATCH[2]} +num_coders=$coders"
    [ "$coders" != "$top_coders" ] && obj=$build/obj_$coders
  fi
  name=$(echo "$arguments" | sed 's/^+test=\([^ ]*\).*/\1/')
  if [[ "$arguments" =~ \+case=([^ ]+) ]]; then
    name=${BASH_REMATCH[1]}
  fi
  [ "$line" != "$arguments" ] && name="${name}_$coders"
  [[ "$arguments" == *+test=rates* ]] && arguments="$arguments +extra_cases=$cases"
  log="$build/$name.log"
  start=$(date +%s.%N)
  timeout 300 "$obj/mopti_htbc_tb" $arguments +period_ns=6.4 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # The simulator's own closing lines start with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  figures=$(grep '^FIGURE' "$log" | tr '\n' ' ')
  printf '%-18s %6.1f s  %s  %s\n' "$name" "$seconds" "$last" "$figures"
  if [ "$last" != "BENCH PASS" ] || [ $status -ne 0 ] || grep -q '%Error' "$log"; then
    failed=$((failed + 1))
  fi
done
printf 'all runs: %.1f s, %d failed\n' "$(echo "$(date +%s.%N) - $total_start" | bc)" "$failed"
[ $failed -eq 0 ]
