#!/bin/sh
# builds the router bench with Verilator and runs its tests, or those named as arguments
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${ROUTER_BUILD:-$root/build/unit_router}
tests=${*:-"routing converge stream latency credits tokens fill gb_conflict fabric staging reset mixed"}

mkdir -p "$build"
cd "$root"
verilator --binary --timing --quiet --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module pec_router_tb --Mdir "$build/obj" -o pec_router_tb \
  rtl/pec_pkg.sv rtl/pec_clock_gate.sv rtl/pec_reset_pipe.sv rtl/pec_sram_256x64.sv rtl/pec_sram_128x64.sv \
  rtl/pec_router*.sv rtl/pec_gb*.sv rtl/pec_os.sv rtl/pec_fabric*.sv tb/models/*.sv \
  tests/unit/router/pec_router_tb.sv > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

status=0
for test in $tests; do
  "$build/obj/pec_router_tb" +test=$test +period_ns=0.943 > "$build/$test.log" 2>&1 || true
  if grep -q "^BENCH PASS$" "$build/$test.log" && ! grep -q "BENCH FAIL" "$build/$test.log"; then
    echo "$test: pass"
  else
    echo "$test: FAIL, see $build/$test.log"
    status=1
  fi
done
exit $status
