#!/usr/bin/env bash
# The landing checks, in four groups that run side by side on about 14 cores.
set -u
cd "$(dirname "$0")/.."

results=build/ci/results
mkdir -p build/ci
rm -f "$results".*

step() {
  local group=$1
  local name=$2
  shift 2
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" >> "$results.$group"
    return 0
  fi
  {
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/  /'
  } >> "$results.$group"
  return 1
}

# testbench, coverage and mutants at every level, the partitions where they stand in the tile
bench_group() {
  for level in pec_cluster pec_router pec_tile; do
    step bench "bench_$level" signoff run -j 4 "signoff/$level.toml" --only lock,design,bench,coverage,mutants \
      --out "build/ci/signoff_$level"
  done
}

# reference model, generated cases and the own checks on their bad inputs
model_group() {
  step model model_tests python3 -m pytest -q -p no:cacheprovider tests/model
  step model cases_current bash scripts/cases_current.sh build/ci/cases
  step model unit_benches make unit
  step model four_state make four-state
  step model own_checks_bad make check-own-bad
  step model floorplan_check_bad make check-floorplan-bad
}

# the cluster through global placement, its equivalence and early sign-off, then the floorplan
# targets on its detailed placement, which holds the spare groups
cluster_group() {
  step cluster synth_pec_cluster make synth LEVEL=pec_cluster || return
  step cluster ci_place_pec_cluster make ci-place LEVEL=pec_cluster || return
  step cluster eq_pec_cluster make eq LEVEL=pec_cluster
  step cluster early_pec_cluster signoff run -j 2 signoff/pec_cluster.toml \
    --early build/pec_cluster/place_global.def --out build/ci/early_pec_cluster
  step cluster place_detail_pec_cluster make place LEVEL=pec_cluster && \
    step cluster check_floorplan_pec_cluster make check-floorplan LEVEL=pec_cluster
}

# the router and the top by their netlists, since CI lays out no partition to the end
netlist_group() {
  local blank_views=()
  for view in cluster_lef cluster_slow cluster_typical cluster_fast router_lef router_slow router_typical router_fast; do
    blank_views+=(-D "$view=")
  done
  step netlist synth_pec_router make synth LEVEL=pec_router && \
    step netlist early_pec_router signoff run -j 2 signoff/pec_router.toml \
      --early build/pec_router/synth/synth.v --out build/ci/early_pec_router
  step netlist synth_pec_tile make synth LEVEL=pec_tile && \
    step netlist early_pec_tile signoff run -j 2 signoff/pec_tile.toml \
      --early build/pec_tile/synth/synth.v "${blank_views[@]}" --out build/ci/early_pec_tile
}

make views > build/ci/views.log 2>&1 || { cat build/ci/views.log; echo "0 passed, 1 failed"; exit 1; }

bench_group &
model_group &
cluster_group &
netlist_group &
wait

cat "$results".*
passed=$(cat "$results".* | grep -c '^PASS')
failed=$(cat "$results".* | grep -c '^FAIL')
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
