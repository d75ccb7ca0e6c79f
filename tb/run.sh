#!/usr/bin/env bash
# Builds the top-level testbench against the RTL and runs every entry of tb/runs.txt.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build="${TB_BUILD:-$root/build/tb}"
mkdir -p "$build"
cd "$root"

mapfile -t bench < tb/files.txt
sources=$(ls rtl/*.sv)
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"

echo "build: $build/obj"
if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --build-jobs 4 \
    --top-module mopti_htbc_tb -Mdir "$build/obj" -o mopti_htbc_tb \
    $sources "${bench[@]}" -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" \
    > "$build/build.log" 2>&1; then
  grep -m 20 "%Error" "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi

failed=0
total_start=$(date +%s.%N)
while read -r line; do
  [ -z "$line" ] && continue
  name=$(echo "$line" | sed 's/^+test=\([^ ]*\).*/\1/')
  log="$build/$name.log"
  start=$(date +%s.%N)
  timeout 300 "$build/obj/mopti_htbc_tb" $line +period_ns=6.4 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # The simulator's own closing lines start with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  figures=$(grep '^FIGURE' "$log" | tr '\n' ' ')
  printf '%-16s %6.1f s  %s  %s\n' "$name" "$seconds" "$last" "$figures"
  if [ "$last" != "BENCH PASS" ] || [ $status -ne 0 ] || grep -q '%Error' "$log"; then
    failed=$((failed + 1))
  fi
done < tb/runs.txt
printf 'all runs: %.1f s, %d failed\n' "$(echo "$(date +%s.%N) - $total_start" | bc)" "$failed"
[ $failed -eq 0 ]
