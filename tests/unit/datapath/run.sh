#!/usr/bin/env bash
# Datapath unit tests: lint, the pool path, the crossbar's window count, stream egress and distortion benches
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/datapath}
seeds=${SEEDS:-"1 2 3"}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl=${RTL_DIR:-$root/rtl}

passed=0
failed=0

result() {
  if [ "$2" -eq 0 ]; then
    echo "ok   $1"
    passed=$((passed + 1))
  else
    echo "FAIL $1"
    failed=$((failed + 1))
  fi
}

finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit $?
}

mkdir -p "$build"

# prerequisites
command -v verilator >/dev/null
result "verilator found" $?
sram_models=("$kit/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$kit/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
             "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
ls "${sram_models[@]}" >/dev/null
result "SRAM models found under \$PDK_ROOT" $?
if [ "$failed" -ne 0 ]; then
  finish
fi

# lint
for unit in coef_ingress ht_distortion; do
  verilator --lint-only -Wall --top-module $unit "$rtl/$unit.sv" > "$build/lint_$unit.log" 2>&1
  result "lint $unit" $?
done
for coders in 2 3 4; do
  for unit in coef_distributor coef_crossbar stream_egress; do
    verilator --lint-only -Wall -GNUM_CODERS=$coders --top-module $unit "$rtl/$unit.sv" \
      > "$build/lint_${unit}_$coders.log" 2>&1
    result "lint $unit NUM_CODERS=$coders" $?
  done
done
for unit in sram_256x64 sram_256x48 coef_pool; do
  verilator --lint-only -Wall -DFUNCTIONAL --top-module $unit "$here/sram_models.vlt" "$rtl/coef_pool.sv" \
    "$rtl/sram_256x64.sv" "$rtl/sram_256x48.sv" "${sram_models[@]}" > "$build/lint_$unit.log" 2>&1
  result "lint $unit" $?
done

# benches
build_bench() {
  local top=$1 coders=$2
  shift 2
  verilator --binary --timing --assert --timescale 1ns/100ps -GNUM_CODERS=$coders -j 2 --build-jobs 2 \
    -Mdir "$build/${top}_$coders" --top-module $top "$@" > "$build/${top}_$coders.build.log" 2>&1
}

pool_sources=("$here/sram_models.vlt" "$here/datapath_tb_pkg.sv" "$here/coder_stub.sv" "$here/tb_datapath.sv"
              "$rtl/coef_ingress.sv" "$rtl/coef_distributor.sv" "$rtl/coef_pool.sv" "$rtl/coef_crossbar.sv"
              "$rtl/sram_256x64.sv" "${sram_models[@]}")

for coders in 2 3 4; do
  build_bench tb_datapath $coders -DFUNCTIONAL "${pool_sources[@]}"
  status=$?
  result "build tb_datapath NUM_CODERS=$coders" $status
  if [ $status -eq 0 ]; then
    for seed in $seeds; do
      log=$build/tb_datapath_${coders}_$seed.log
      "$build/tb_datapath_$coders/Vtb_datapath" +verilator+seed+$seed > "$log" 2>&1
      status=$?
      grep -q "tb_datapath: PASS" "$log"
      result "tb_datapath NUM_CODERS=$coders seed $seed" $((status | $?))
    done
  fi

  build_bench tb_window $coders "$here/datapath_tb_pkg.sv" "$here/tb_window.sv" "$rtl/coef_crossbar.sv"
  status=$?
  result "build tb_window NUM_CODERS=$coders" $status
  if [ $status -eq 0 ]; then
    for seed in $seeds; do
      log=$build/tb_window_${coders}_$seed.log
      "$build/tb_window_$coders/Vtb_window" +verilator+seed+$seed > "$log" 2>&1
      status=$?
      grep -q "tb_window: PASS" "$log"
      result "tb_window NUM_CODERS=$coders seed $seed" $((status | $?))
    done
  fi

  build_bench tb_egress $coders "$here/tb_egress.sv" "$rtl/stream_egress.sv"
  status=$?
  result "build tb_egress NUM_CODERS=$coders" $status
  if [ $status -eq 0 ]; then
    for seed in $seeds; do
      log=$build/tb_egress_${coders}_$seed.log
      "$build/tb_egress_$coders/Vtb_egress" +verilator+seed+$seed > "$log" 2>&1
      status=$?
      grep -q "tb_egress: PASS" "$log"
      result "tb_egress NUM_CODERS=$coders seed $seed" $((status | $?))
    done
  fi
done

verilator --binary --timing --assert --timescale 1ns/100ps -j 2 --build-jobs 2 -Mdir "$build/tb_distortion" \
  --top-module tb_distortion "$here/tb_distortion.sv" "$rtl/ht_distortion.sv" > "$build/tb_distortion.build.log" 2>&1
status=$?
result "build tb_distortion" $status
if [ $status -eq 0 ]; then
  for seed in $seeds; do
    log=$build/tb_distortion_$seed.log
    "$build/tb_distortion/Vtb_distortion" +verilator+seed+$seed > "$log" 2>&1
    status=$?
    grep -q "tb_distortion: PASS" "$log"
    result "tb_distortion seed $seed" $((status | $?))
  done
fi

# Each bench is also run once with a deliberately wrong expectation, which it
# must report as a failure.
for binary in "$build/tb_datapath_4/Vtb_datapath" "$build/tb_window_4/Vtb_window" "$build/tb_egress_4/Vtb_egress" \
              "$build/tb_distortion/Vtb_distortion"; do
  top=$(basename "$binary")
  top=${top#V}
  log=$build/${top}_bad.log
  if [ -x "$binary" ]; then
    "$binary" +verilator+seed+1 +bad > "$log" 2>&1
    status=$?
    grep -q "^FAIL" "$log"
    [ $status -ne 0 ] && [ $? -eq 0 ]
    result "$top rejects a wrong expectation" $?
  else
    result "$top rejects a wrong expectation (no binary)" 1
  fi
done

finish
