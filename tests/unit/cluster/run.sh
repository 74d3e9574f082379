#!/bin/sh
# builds the cluster bench with Verilator and runs the tests named, or all of them
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${CLUSTER_BUILD:-$root/build/unit_cluster}
tests=${*:-"dense workload diagonal conflict saturate shapes random reset weights_queued weights_in_flight weights_running long_runs word_spans"}

mkdir -p "$build"
cd "$root"
verilator --binary --timing --timescale 1ps/1ps -j 4 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style \
  --top-module pec_cluster_tb --Mdir "$build/obj" -o pec_cluster_tb \
  rtl/pec_pkg.sv rtl/pec_clock_gate.sv rtl/pec_reset_pipe.sv rtl/pec_sram_256x64.sv rtl/pec_sram_128x64.sv \
  rtl/pec_cluster*.sv rtl/pec_pe*.sv rtl/pec_psum_file.sv rtl/pec_multiplier.sv rtl/pec_pair_switch.sv \
  rtl/pec_rl_decoder.sv tb/models/*.sv tests/unit/cluster/pec_cluster_tb.sv > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; exit 1; }

status=0
for test in $tests; do
  "$build/obj/pec_cluster_tb" +test=$test +period_ns=0.943 > "$build/$test.log" 2>&1 || true
  result=$(grep -E "^BENCH (PASS|FAIL)" "$build/$test.log" | tail -n 1)
  grep -q "^FIGURE" "$build/$test.log" && grep "^FIGURE" "$build/$test.log" | sed "s/^/  /"
  echo "$test: $result"
  case "$result" in
    "BENCH PASS") ;;
    *) status=1 ;;
  esac
done
exit $status
