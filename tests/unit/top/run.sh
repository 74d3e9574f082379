#!/bin/sh
# unit benches of the top's own logic, run from any folder
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit_top"
here="$root/tests/unit/top"
mkdir -p "$build"

benches=${*:-"tb_regs tb_requant tb_encoder tb_sequencer tb_tile"}
failed=0
passed=0

for bench in $benches; do
  case $bench in
    tb_tile)
      sources="$here/stub_cluster.sv $here/stub_router.sv $root/rtl/pec_tile.sv $root/rtl/pec_reset_pipe.sv"
      ;;
    *)
      sources=""
      ;;
  esac

  verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --Mdir "$build/$bench" --top-module "$bench" -o "$bench" \
    "$root/rtl/pec_pkg.sv" "$here/top_ref_pkg.sv" \
    "$root/rtl/pec_clock_gate.sv" "$root/tb/models/ICGx2_ASAP7_75t_L.sv" \
    "$root/rtl/pec_regs.sv" "$root/rtl/pec_sequencer.sv" "$root/rtl/pec_reduce.sv" \
    "$root/rtl/pec_requant.sv" "$root/rtl/pec_encoder.sv" "$root/rtl/pec_perf.sv" \
    "$root/rtl/pec_top_status_hook.sv" \
    $sources "$here/$bench.sv" > "$build/$bench.build.log" 2>&1 || {
      echo "$bench: build failed, see $build/$bench.build.log"
      failed=$((failed + 1))
      continue
    }

  "$build/$bench/$bench" > "$build/$bench.log" 2>&1 || true
  if grep -q "^$bench: PASS" "$build/$bench.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  grep "^$bench: \(PASS\|FAIL\)" "$build/$bench.log" || echo "$bench: FAIL, no verdict"
done

echo "$passed passed, $failed failed"
test "$failed" -eq 0
