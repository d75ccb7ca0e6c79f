#!/usr/bin/env bash
# Scan shift through every chain of a netlist in poppy
# usage: tools/scan_shift.sh NETLIST CHAINS [OUTPUT_DIR]
set -euo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: $0 NETLIST CHAINS [OUTPUT_DIR]" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath "$1")
chains=$(realpath "$2")
out=$(realpath -m "${3:-$root/build/scan_sim}")
threads=${THREADS:-4}
limit=${SCAN_SIM_TIMEOUT:-600}

for file in "$netlist" "$chains"; do
  if [ ! -f "$file" ]; then
    echo "scan shift: $file not found" >&2
    exit 1
  fi
done
if [ -z "${PDK_ROOT:-}" ] || ! command -v poppy > /dev/null; then
  echo "scan shift: needs PDK_ROOT and poppy on PATH" >&2
  exit 1
fi

cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
srams="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$out"

# patterns
cycles=$(python3 "$root/scripts/scan_shift.py" patterns "$chains" "$out/scan_patterns.txt")
rm -f "$out/scan_capture.txt" "$out/scan_report.txt"
echo "scan shift: $netlist, $cycles cycles"

# simulation, four-state from X with zero-delay cells
start=$(date +%s.%N)
status=0
( cd "$out" && timeout "$limit" poppy sim --threads "$threads" --build-threads "$threads" -nospecify \
    --top scan_shift_tb "$root/tb/netlist/scan_shift_tb.sv" "$netlist" \
    -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" \
    -v "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" -v "$srams/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
    -v "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    +cycles="$cycles" +patterns="$out/scan_patterns.txt" +capture="$out/scan_capture.txt" \
  ) > "$out/scan_sim.log" 2>&1 || status=$?
seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')
echo "scan shift: simulation took $seconds s, exit $status, log $out/scan_sim.log"
if [ $status -ne 0 ] || ! grep -q "^scan bench: $cycles shift cycles done" "$out/scan_sim.log"; then
  tail -n 20 "$out/scan_sim.log"
  echo "scan shift: FAIL, simulation did not finish"
  exit 1
fi

# compare
if python3 "$root/scripts/scan_shift.py" check "$chains" "$out/scan_patterns.txt" "$out/scan_capture.txt" \
    --report "$out/scan_report.txt"; then
  echo "scan shift: PASS"
else
  echo "scan shift: FAIL, see $out/scan_report.txt"
  exit 1
fi
