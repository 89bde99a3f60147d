#!/usr/bin/env bash
# Runs every check that a landing must pass and prints one line per check and a
# closing count. A check that cannot run counts as failed.
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=""

check() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/      /'
  fi
}

# mutants and gatesim repeat the bench many times: give them most cores, and
# a share to the checks of revision final, which run beside the others
cores=${CHECK_CORES:-$(( $(nproc) > 4 ? $(nproc) - 2 : 2 ))}
final_cores=$(( cores > 8 ? 4 : 1 ))
cores=$(( cores - final_cores > 1 ? cores - final_cores : 1 ))

signoff_only() {
  signoff run "$1" --only "$2" --out "$3" -j "$cores"
}

# Revision final, in the background: its patches apply, its benches pass in
# sign-off's function checks of both levels, the top bench's run of
# configuration, keys and region sizes passes in the four-state simulator too,
# and its slice's constraints pass sign-off's early check on its synthesized
# netlist. Each result is counted with the others at the end.
final_names="final_patches final_slice_signoff_function final_top_signoff_function final_top_key_runs final_slice_early"
final_checks() {
  local name status start
  for name in $final_names; do
    start=$SECONDS
    case $name in
      final_patches) make final-rtl final-tb ;;
      final_slice_signoff_function)
        signoff run signoff/media_slice_final.toml --only lock,design,bench --out build/ci/signoff_slice_final -j "$final_cores" ;;
      final_top_signoff_function)
        signoff run signoff/media_top_final.toml --only lock,design,bench --out build/ci/signoff_top_final -j "$final_cores" ;;
      final_top_key_runs) make bench-top-final FINAL_TOP_RUNS="test=config+keys+sizes" THREADS="$final_cores" ;;
      final_slice_early) make final-slice-early ;;
    esac > "$out/$name.log" 2>&1
    status=$?
    echo "$status $((SECONDS - start))" > "$out/$name.status"
  done
}
rm -f $(for name in $final_names; do echo "$out/$name.status"; done)
final_checks &
final_pid=$!

# function checks of both levels
check slice_signoff_function signoff_only signoff/media_slice.toml lock,design,bench,mutants,coverage build/ci/signoff_slice
check top_signoff_function signoff_only signoff/media_top.toml lock,design,bench,mutants,coverage build/ci/signoff_top

# the benches in the four-state simulator, and the directed hazard cases
check slice_bench_four_state make bench-slice
check top_bench_four_state make bench-top
check slice_hazard_bench make bench-slice-hazards

# unit tests of the code and the FIFO
check ecc_unit make unit-ecc
check fifo_unit make unit-fifo

# slice flow through global placement, its checks and equivalence
check slice_flow_gpl make slice-gpl
check slice_equivalence make slice-equivalence
check slice_floorplan_targets make slice-check-floorplan
check slice_floorplan_check_fails_on_bad_input make slice-check-floorplan-bad

# the project's own checks: four-state after reset, scan shift through the
# stitched slice, and each check failing on its bad input
check four_state_after_reset make check-four-state
check slice_scan_shift make check-scan-shift-slice
check own_checks_fail_on_bad_input make checks-bad

# constraints of every level, early
check slice_early make slice-early
check top_early make top-early-check

# documents
check docs make docs

# the checks of revision final, once they end
wait "$final_pid"
for name in $final_names; do
  if [ -f "$out/$name.status" ] && read -r status seconds < "$out/$name.status" && [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "pass  $name ($seconds s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL  $name, last lines of $out/$name.log:"
    tail -n 15 "$out/$name.log" 2>/dev/null | sed 's/^/      /'
  fi
done

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed:$failures"
  exit 1
fi
