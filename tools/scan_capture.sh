#!/usr/bin/env bash
# Stuck-at faults on the clock gates, each shown by scan loads and captures in poppy
# usage: tools/scan_capture.sh NETLIST CHAINS [OUTPUT_DIR [power-on|flush]]
set -euo pipefail

if [ $# -lt 2 ] || [ $# -gt 4 ]; then
  echo "usage: $0 NETLIST CHAINS [OUTPUT_DIR [power-on|flush]]" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath "$1")
chains=$(realpath "$2")
out=$(realpath -m "${3:-$root/build/scan_capture}")
start=${4:-power-on}
threads=${THREADS:-4}
jobs=${CAPTURE_JOBS:-2}
limit=${SCAN_CAPTURE_TIMEOUT:-900}
# every run starts from the same random state of the registers; the SRAMs start unknown
seed=${SCAN_CAPTURE_SEED:-7}

# power-on: the test starts from the flops' unknown state, and signoff/pending may list misses;
# flush: a load first replaces that state, and every fault must be detected
case "$start" in
  power-on) flush=(); listed=(--listed "$root/signoff/pending") ;;
  flush) flush=(+flush); listed=() ;;
  *) echo "scan capture: start '$start' is neither power-on nor flush" >&2; exit 2 ;;
esac

for file in "$netlist" "$chains"; do
  if [ ! -f "$file" ]; then
    echo "scan capture: $file not found" >&2
    exit 1
  fi
done
if [ -z "${PDK_ROOT:-}" ] || ! command -v poppy > /dev/null; then
  echo "scan capture: needs PDK_ROOT and poppy on PATH" >&2
  exit 1
fi

cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
srams="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
rm -rf "$out"
mkdir -p "$out/include"

# fault sites and patterns
sites=$(python3 "$root/scripts/scan_capture.py" instrument "$netlist" "$out/netlist.v" \
  "$out/include/fault_sites.svh" "$out/sites.txt")
shift=$(python3 "$root/scripts/scan_capture.py" patterns "$chains" "$out/patterns.txt")
echo "scan capture: $netlist, $sites fault sites, $shift shift cycles a load, $start start"

# one run without a fault, then each site stuck at 0 and at 1; the first builds the cache
run() {
  local name=$1 site=$2 value=$3
  local status=0
  ( cd "$out" && timeout "$limit" poppy sim --threads "$threads" --build-threads "$threads" -nospecify \
      --cache "$out/cache" -I "$out/include" -initreg "random:$seed" \
      --top scan_capture_tb "$root/tb/netlist/scan_capture_tb.sv" "$out/netlist.v" \
      -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" \
      -v "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" -v "$srams/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
      -v "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
      +shift="$shift" +patterns="$out/patterns.txt" +capture="$out/$name.txt" +fault="$site" +stuck="$value" "${flush[@]}" \
    ) > "$out/$name.log" 2>&1 || status=$?
  if [ ${#flush[@]} -ne 0 ] && ! grep -q "^capture bench: flush load done" "$out/$name.log"; then
    status=1
  fi
  if [ $status -ne 0 ] || ! grep -q "^capture bench: 2 loads and" "$out/$name.log"; then
    tail -n 20 "$out/$name.log"
    echo "scan capture: run $name did not finish (exit $status)"
    return 1
  fi
}

start=$(date +%s)
run good -1 0
failed=0
faults=()
pids=()
for site in $(seq 0 $((sites - 1))); do
  for value in 0 1; do
    run "site${site}_sa${value}" "$site" "$value" &
    pids+=($!)
    faults+=("$site:$value:$out/site${site}_sa${value}.txt")
    if [ ${#pids[@]} -ge "$jobs" ]; then
      wait "${pids[0]}" || failed=1
      pids=("${pids[@]:1}")
    fi
  done
done
for pid in "${pids[@]}"; do
  wait "$pid" || failed=1
done
echo "scan capture: simulations took $(( $(date +%s) - start )) s"
if [ $failed -ne 0 ]; then
  echo "scan capture: FAIL, a simulation did not finish"
  exit 1
fi

if python3 "$root/scripts/scan_capture.py" check "$chains" "$out/sites.txt" "$out/good.txt" "${faults[@]}" \
    "${listed[@]}" --report "$out/report.txt"; then
  echo "scan capture: PASS"
else
  echo "scan capture: FAIL, see $out/report.txt"
  exit 1
fi
