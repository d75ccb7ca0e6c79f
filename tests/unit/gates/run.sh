#!/usr/bin/env bash
# Clock-gate monitor on the top-level testbench; --mutants checks that it catches broken gates
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/gates
cd "$root"

if [ -z "${PDK_ROOT:-}" ]; then
  echo "PDK_ROOT is not set, so the cell models cannot be found" >&2
  exit 1
fi
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mapfile -t bench < tb/files.txt
mkdir -p "$build"

# The bench's own build, plus the monitor. The C++ is compiled without
# optimization and with two jobs: the build then takes about 30 s instead of
# three minutes, and the runs used here stay within a few seconds.
build_bench() {
  local rtl=$1 obj=$2 log=$3
  if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --build-jobs 2 -MAKEFLAGS OPT_FAST=-O0 \
      --top-module mopti_htbc_tb -Mdir "$obj" -o mopti_htbc_tb \
      "$rtl"/*.sv "${bench[@]}" "$here/gate_monitor.sv" -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" \
      > "$log" 2>&1; then
    grep -m 20 "%Error" "$log"
    echo "build failed, see $log"
    return 1
  fi
}

run_bench() {
  local obj=$1 name=$2 log=$3 arguments start status
  arguments=$(grep -m 1 "^+test=$name " tb/runs.txt)
  if [ -z "$arguments" ]; then
    echo "no run $name in tb/runs.txt"
    return 1
  fi
  rm -f "$log"
  start=$(date +%s.%N)
  timeout 120 "$obj/mopti_htbc_tb" $arguments +period_ns=6.4 > "$log" 2>&1
  status=$?
  printf '%-10s %5.1f s  exit %d\n' "$name" "$(echo "$(date +%s.%N) - $start" | bc)" "$status"
  return $status
}

# Monitor output of one gate
gate_line() {
  awk -v gate="$2" '$1 == "GATE" && $2 == gate { print; exit }' "$1"
}

gate_count() {
  gate_line "$1" "$2" | awk -v field="$3" '{ for (i = 1; i < NF; i++) if ($i == field) print $(i + 1) }'
}

# Edge ranges of a gate's held or passed stretches, one per line
gate_ranges() {
  gate_line "$1" "$2" | sed -n "s/.* $3_runs [0-9]* \[ *\([^]]*\)\].*/\1/p" | tr ' ' '\n' | sed '/^$/d'
}

failures=0
fail() {
  echo "FAIL  $*"
  failures=$((failures + 1))
}

# Mutants
if [ "${1:-}" = "--mutants" ]; then
  total_start=$(date +%s.%N)
  # Run bist holds the coders and opens the BIST gate, and it is the shortest
  # run. Only run tap raises scan_en over the held coders.
  mutants=(
    "coder_enable_one|mopti_htbc.sv|coder|bist|s/\.enable(coder_clock_enable)/.enable(1'b1)/"
    "coder_enable_scan|mopti_htbc.sv|coder|bist|s/assign coder_clock_enable = !dp_hold;/assign coder_clock_enable = !scan_en;/"
    "coder_test_enable_zero|mopti_htbc.sv|coder|tap|s/\.test_enable(scan_en)/.test_enable(1'b0)/"
    "bist_test_enable_inverted|mbist_ctrl.sv|bist|bist|s/\.test_enable(scan_en)/.test_enable(!scan_en)/"
    "bist_enable_one|mbist_ctrl.sv|bist|bist|s/\.enable(active_q)/.enable(1'b1)/"
  )
  for entry in "${mutants[@]}"; do
    IFS='|' read -r name file label run expression <<< "$entry"
    folder=$build/mutants/$name
    rm -rf "$folder"
    mkdir -p "$folder"
    cp -r rtl "$folder/rtl"
    sed -i "$expression" "$folder/rtl/$file"
    if cmp -s "rtl/$file" "$folder/rtl/$file"; then
      fail "$name: the edit did not apply to $file"
      continue
    fi

    # Every mutant shares one object folder, since the whole model is rebuilt anyway
    start=$(date +%s.%N)
    if ! build_bench "$folder/rtl" "$build/mutants/obj" "$folder/build.log"; then
      fail "$name: build"
      continue
    fi
    printf '%-26s build %5.1f s\n' "$name" "$(echo "$(date +%s.%N) - $start" | bc)"

    run_bench "$build/mutants/obj" "$run" "$folder/$run.log"
    verdict=$(grep -m 1 "^GATE MONITOR [A-Z]* $label" "$folder/$run.log")
    if [[ "$verdict" == "GATE MONITOR FAIL $label"* ]]; then
      echo "killed  $name: ${verdict#GATE MONITOR FAIL $label, }"
    else
      fail "$name survived (${verdict:-no verdict from the $label monitor})"
    fi
  done
  printf 'mutants: %.1f s, %d not killed\n' "$(echo "$(date +%s.%N) - $total_start" | bc)" "$failures"
  [ $failures -eq 0 ]
  exit
fi

total_start=$(date +%s.%N)
obj=$build/obj
echo "build: $obj"
build_bench rtl "$obj" "$build/build.log" || exit 1

coders=$(sed -n 's/.*parameter int NUM_CODERS = \([0-9]*\).*/\1/p' rtl/mopti_htbc.sv | head -n 1)
if [ -z "$coders" ]; then
  echo "NUM_CODERS not found in rtl/mopti_htbc.sv"
  exit 1
fi
gates=(bist)
for ((coder = 0; coder < coders; coder++)); do
  gates+=("coder[$coder]")
done

for name in bist tap workload; do
  log=$build/$name.log
  run_bench "$obj" "$name" "$log" || fail "$name: exit status"
  if [ ! -s "$log" ]; then
    fail "$name: no log"
    continue
  fi
  grep -q '%Error' "$log" && fail "$name: simulator error"
  if ! grep -qx 'BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log"; then
    fail "$name: bench verdict"
  fi
  for label in coder bist; do
    grep -qx "GATE MONITOR PASS $label" "$log" || fail "$name: $label monitor $(grep -m 1 "^GATE MONITOR FAIL $label" "$log" || echo 'gave no verdict')"
  done
  for gate in "${gates[@]}"; do
    line=$(gate_line "$log" "$gate")
    if [ -z "$line" ]; then
      fail "$name: no count line for $gate"
    else
      echo "  $line"
    fi
  done
done

# A BIST run holds dp_hold high for 2,571 clk edges, and run bist starts two
# runs, the second with a reload of MBIST in mid-run that must not restart it.
# The BIST gate's enable flop rises one edge after dp_hold and falls with it,
# so that gate passes the last 2,570 of each hold.
hold_edges=2571
bist_runs=2
log=$build/bist.log
mapfile -t bist_passes < <(gate_ranges "$log" bist pass)
for gate in "${gates[@]}"; do
  [ "$gate" = bist ] && continue
  mapfile -t holds < <(gate_ranges "$log" "$gate" hold)
  if [ "${#holds[@]}" -ne $bist_runs ] || [ "$(gate_count "$log" "$gate" held)" != $((bist_runs * hold_edges)) ]; then
    fail "bist: $gate held ${holds[*]:-nothing}, expected $bist_runs holds of $hold_edges edges"
    continue
  fi
  for ((run = 0; run < bist_runs; run++)); do
    first=${holds[$run]%-*}
    last=${holds[$run]#*-}
    [ $((last - first + 1)) -eq $hold_edges ] || fail "bist: $gate hold ${holds[$run]} is not $hold_edges edges"
    [ "${bist_passes[$run]:-}" = "$((first + 1))-$last" ] \
      || fail "bist: BIST gate passed ${bist_passes[$run]:-nothing} in $gate hold ${holds[$run]}"
  done
done
[ "${#bist_passes[@]}" -eq $bist_runs ] || fail "bist: BIST gate passed ${bist_passes[*]:-nothing}, expected $bist_runs runs"

# Run tap raises scan_en for the bench's SCAN_ENABLE_CYCLES edges twice. The
# first time the BIST controller is idle, so only the BIST gate opens. The
# second time is in a BIST run that all three resets then cut short, so the
# held coders' gates open between two holds, and the BIST gate passes that
# whole hold but its first edge.
scan_edges=$(sed -n 's/.*localparam int SCAN_ENABLE_CYCLES = \([0-9]*\).*/\1/p' tb/mopti_htbc_tb.sv | head -n 1)
log=$build/tap.log
mapfile -t bist_passes < <(gate_ranges "$log" bist pass)
if [ -z "$scan_edges" ]; then
  fail "SCAN_ENABLE_CYCLES not found in tb/mopti_htbc_tb.sv"
elif [ "${#bist_passes[@]}" -ne 2 ]; then
  fail "tap: BIST gate passed ${bist_passes[*]:-nothing}, expected 2 stretches"
else
  first=${bist_passes[0]%-*}
  last=${bist_passes[0]#*-}
  [ $((last - first + 1)) -eq "$scan_edges" ] \
    || fail "tap: BIST gate passed ${bist_passes[0]} with the controller idle, expected $scan_edges edges"
  for gate in "${gates[@]}"; do
    [ "$gate" = bist ] && continue
    mapfile -t holds < <(gate_ranges "$log" "$gate" hold)
    if [ "${#holds[@]}" -ne 2 ]; then
      fail "tap: $gate held ${holds[*]:-nothing}, expected 2 stretches"
      continue
    fi
    first=${holds[0]%-*}
    last=${holds[1]#*-}
    opened=$((${holds[1]%-*} - ${holds[0]#*-} - 1))
    [ $opened -eq "$scan_edges" ] || fail "tap: $gate passed $opened edges between its holds ${holds[*]}, expected $scan_edges"
    [ $((last - first + 1)) -lt $hold_edges ] || fail "tap: $gate holds ${holds[*]} were not cut short by the resets"
    [ "${bist_passes[1]}" = "$((first + 1))-$last" ] \
      || fail "tap: BIST gate passed ${bist_passes[1]} in $gate holds ${holds[*]}"
  done
fi

log=$build/workload.log
for gate in "${gates[@]}"; do
  field=held
  [ "$gate" = bist ] && field=passed
  [ "$(gate_count "$log" "$gate" $field)" = 0 ] || fail "workload: $gate $field edges outside a BIST run"
done

printf 'gates: %.1f s, %d failed checks\n' "$(echo "$(date +%s.%N) - $total_start" | bc)" "$failures"
[ $failures -eq 0 ] && echo "GATES PASS" || echo "GATES FAIL"
[ $failures -eq 0 ]
