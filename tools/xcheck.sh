#!/usr/bin/env bash
# Four-state reset check of a netlist in poppy
# usage: tools/xcheck.sh NETLIST [OUTPUT_DIR] [+skip_reset=NAME]
set -euo pipefail

if [ $# -lt 1 ] || [ $# -gt 3 ]; then
  echo "usage: $0 NETLIST [OUTPUT_DIR] [+skip_reset=NAME]" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath "$1")
out=$(realpath -m "${2:-$root/build/scan_sim}")
extra=${3:-}
threads=${THREADS:-4}
limit=${XCHECK_TIMEOUT:-600}

if [ ! -f "$netlist" ]; then
  echo "reset check: $netlist not found" >&2
  exit 1
fi
if [ -z "${PDK_ROOT:-}" ] || ! command -v poppy > /dev/null; then
  echo "reset check: needs PDK_ROOT and poppy on PATH" >&2
  exit 1
fi

cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
srams="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$out"
log="$out/xcheck.log"

# four states from an unknown start, zero-delay cells
start=$(date +%s.%N)
status=0
( cd "$out" && timeout "$limit" poppy sim --threads "$threads" --build-threads "$threads" -nospecify \
    --top reset_x_tb "$root/tb/netlist/reset_x_tb.sv" "$netlist" \
    -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" \
    -v "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" -v "$srams/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
    -v "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" $extra \
  ) > "$log" 2>&1 || status=$?
seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')
grep "^reset check:" "$log" | head -n 40 || true
echo "reset check: simulation took $seconds s, exit $status, log $log"
if [ $status -ne 0 ] || ! grep -q "^reset check: PASS" "$log"; then
  echo "reset check: FAIL"
  exit 1
fi
