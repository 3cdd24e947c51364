#!/bin/bash
# Build and run the infrastructure unit benches with Verilator: run.sh [sram|clkmux|clkrst|mbist|chip|all]
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${OUT:-/var/cache/jrx/infra/unit}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"
failures=0

build() {
  name=$1
  top=$2
  shift 2
  verilator --binary --timing --assert -j ${JOBS:-4} -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    --timescale 1ns/1ps +define+FUNCTIONAL -Mdir "$out/$name" --top-module "$top" \
    "$here/lint.vlt" "$@" -o "$top" > "$out/$name.build.log" 2>&1
}

# A run passes when it prints PASS, or, with "expect_fail", when it prints no PASS.
run() {
  mode=$1
  build_name=$2
  top=$3
  shift 3
  log="$out/$build_name$(printf '_%s' "${@#+}").log"
  "$out/$build_name/$top" "$@" > "$log" 2>&1 || true
  if grep -q "^PASS" "$log"; then passed=1; else passed=0; fi
  if [ "$mode" = expect_fail ]; then passed=$((1 - passed)); fi
  if [ $passed = 1 ]; then result=ok; else result=FAILED; failures=$((failures + 1)); fi
  printf '%-7s %-8s %s %s\n' "$result" "$mode" "$build_name" "$*"
  grep -E "^(PASS|FAIL|BIST|minimum|macro)|Assertion failed" "$log" | head -3 | sed 's/^/          /'
}

common="$root/rtl/jrx_clkgate.sv $root/rtl/jrx_sync2.sv $root/tb/models/sg13g2_slgcp_1.sv"
kitcore="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
wrappers="$root/rtl/jrx_bist_check.sv $root/rtl/jrx_sram_512x64.sv $root/rtl/jrx_sram_256x64.sv $root/rtl/jrx_sram_512x32.sv \
  $root/rtl/jrx_sram_256x48.sv $root/rtl/jrx_sram_2p_512x16.sv"
muxes="$root/rtl/jrx_clkmux.sv $root/rtl/jrx_clkmux_gf.sv $here/sg13g2_mux2_2.sv"
target=${1:-all}

# SRAM WRAPPERS
if [ "$target" = sram ] || [ "$target" = all ]; then
  build tb_sram tb_sram "$here/tb_sram.sv" $wrappers $common $kitcore -y "$sram"
  run pass tb_sram tb_sram
  run expect_fail tb_sram tb_sram +bad_idle
fi

# GLITCH-FREE MUX
if [ "$target" = clkmux ] || [ "$target" = all ]; then
  build tb_clkmux_gf tb_clkmux_gf "$here/tb_clkmux_gf.sv" $muxes
  run pass tb_clkmux_gf tb_clkmux_gf
  run expect_fail tb_clkmux_gf tb_clkmux_gf +bad_force
fi

# CLOCK CLUSTER AND RESETS
if [ "$target" = clkrst ] || [ "$target" = all ]; then
  build tb_clkrst tb_clkrst "$here/tb_clkrst.sv" "$root/rtl/jrx_clkrst.sv" $muxes $common
  run pass tb_clkrst tb_clkrst
fi

# MEMORY SELF TEST
if [ "$target" = mbist ] || [ "$target" = all ]; then
  infra="$root/rtl/jrx_mbist.sv $root/rtl/jrx_clkrst.sv $muxes $wrappers $common $kitcore"
  build tb_mbist tb_mbist "$here/tb_mbist.sv" $infra -y "$sram"
  build tb_mbist_fault tb_mbist "$here/tb_mbist.sv" "$here/faulty_sram_256x48.sv" $infra -y "$sram"
  run pass tb_mbist tb_mbist
  run pass tb_mbist tb_mbist +host_stop
  run pass tb_mbist tb_mbist +host_reset
  run pass tb_mbist tb_mbist +host_stop +host_reset
  for fault in h0 h1 h2 h3 c f0 f1 b0 b1 x qa qb; do
    run pass tb_mbist tb_mbist +fault=$fault
  done
  run pass tb_mbist_fault tb_mbist +fault_x
  run expect_fail tb_mbist_fault tb_mbist
fi

# CHIP LEVEL
if [ "$target" = chip ] || [ "$target" = all ]; then
  build tb_chip tb_chip "$here/tb_chip.sv" "$root/rtl/jrx_chip.sv" "$here/jrx_core_stub.sv" "$here/sg13g2_io_models.sv"
  run pass tb_chip tb_chip
fi

echo "$failures failed"
[ $failures = 0 ]
