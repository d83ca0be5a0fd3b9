#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks run on every landing
# ============================================================================
set -u
cd "$(dirname "$0")/.."

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

# Each step logs to its own file and leaves a verdict file beside it.
step() {
  local name="$1"
  shift
  if "$@" >"$logs/$name.log" 2>&1; then
    echo pass >"$logs/$name.verdict"
  else
    echo fail >"$logs/$name.verdict"
  fi
}

# Partition placement chain, 4 threads
placed=build/ci/rpl_sublink/results/asap7/rpl_sublink/base/3_3_place_gp.odb

floorplan_check() {
  CHECK_ODB="$PWD/$placed" CHECK_STAGE=global make --no-print-directory sublink_run \
    RPL_SUBLINK_WORK="$PWD/build/ci/rpl_sublink" \
    SUBLINK_RUN_SCRIPT=scripts/check_floorplan.tcl SUBLINK_RUN_LOG=check_floorplan
}

placement_chain() {
  step sublink_place make sublink_ci
  step sublink_early signoff run signoff/rpl_sublink.toml -j 2 --out build/ci/sublink_early --early "$placed"
  step floorplan_check floorplan_check
}

# Top level on its synthesized netlist, then its floorplan and die pins
top_floorplan="$PWD/build/ci/marne_rpl/results/asap7/marne_rpl/base/2_floorplan.odb"

# The floorplan reads views of the partition that the other chain places,
# so this step waits until that step has ended, for an hour at most.
top_pins() {
  local waited=0
  while [ ! -f "$logs/sublink_place.verdict" ]; do
    if [ "$waited" -ge 3600 ]; then
      echo "top_pins: no verdict of sublink_place after ${waited} s"
      return 1
    fi
    sleep 10
    waited=$((waited + 10))
  done
  make --no-print-directory top_floorplan_ci &&
    make --no-print-directory top_pins_check TOP_PINS_ODB="$top_floorplan"
}

top_chain() {
  step top_synth make top_synth_ci
  step top_early signoff run signoff/marne_rpl.toml -j 2 --out build/ci/top_early \
    --early build/ci/marne_rpl/results/asap7/marne_rpl/base/1_2_yosys.v
  step top_pins top_pins
}

# Own M1 to M3 spacing check on planted faults and their clean twins. Every
# planted rule must show markers and fail the faulty layout, and the clean
# one must pass with none.
metal_cases() {
  local dir="$PWD/build/ci/metal_cases"
  local planted rule
  mkdir -p "$dir"
  planted=$(python3 tests/cases/metal_spacing.py "$dir") || return 1
  if METAL_SPACING_DIR="$dir/faulty" scripts/metal_spacing.sh rpl_sublink "$dir/metal_faulty.gds" metal_cases \
       >"$dir/faulty.log"; then
    echo "metal_cases: the faulty layout passed"
    return 1
  fi
  cat "$dir/faulty.log"
  grep -q "^metal_spacing: FAIL: .* judged rules" "$dir/faulty.log" || return 1
  for rule in $planted; do
    if ! awk -v rule="$rule" '$1 == rule && $3 > 0 { found = 1 } END { exit !found }' "$dir/faulty.log"; then
      echo "metal_cases: no marker of $rule in the faulty layout"
      return 1
    fi
  done
  METAL_SPACING_DIR="$dir/clean" scripts/metal_spacing.sh rpl_sublink "$dir/metal_clean.gds" metal_cases
}

placement_chain &
placement_pid=$!
top_chain &
top_pid=$!

# Sign-off groups that need only the sources, both levels side by side. The
# top's mutants take longest, so they get the most jobs.
step sublink_bench signoff run signoff/rpl_sublink.toml -j 4 --only lock,design,bench,mutants,coverage --out build/ci/sublink_bench &
sublink_pid=$!
step reset_x scripts/reset_x.sh &
reset_pid=$!
step metal_cases metal_cases &
metal_pid=$!
step top_bench signoff run signoff/marne_rpl.toml -j 8 --only lock,design,bench,mutants,coverage --out build/ci/top_bench

wait "$sublink_pid" "$reset_pid" "$metal_pid" "$placement_pid" "$top_pid"

passed=0
failed=0
for name in sublink_bench top_bench reset_x metal_cases sublink_place sublink_early floorplan_check top_synth top_early top_pins; do
  verdict="$logs/$name.verdict"
  if [ -f "$verdict" ] && [ "$(cat "$verdict")" = pass ]; then
    passed=$((passed + 1))
    echo "pass  $name"
  else
    failed=$((failed + 1))
    echo "FAIL  $name"
    tail -n 25 "$logs/$name.log"
  fi
done

echo "ci: ${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
