#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci/logs
step_timeout=${CI_STEP_TIMEOUT:-3600}
rm -rf "$log_dir"
mkdir -p "$log_dir"

# Lanes run side by side, each in its own order. The top's bench with its mutants takes longest,
# so it has a lane to itself, and each lane synthesizes the levels that it reads.
mutant_lane=(ci-function-fsa_top)
bench_lane=(ci-function-fsa_bank ci-function-fsa_reorder fourstate fourstate-bad ci-docs)
layout_lane=(synth-fsa_bank ci-global ci-flow-check ci-flow-fault ci-equivalence ci-early-fsa_bank
  ci-floorplan ci-floorplan-bad)
early_lane=(synth-fsa_reorder synth-fsa_top ci-early-fsa_reorder ci-early-fsa_top)

run_lane() {
  local step start status
  for step in "$@"; do
    start=$SECONDS
    timeout --kill-after=60 "$step_timeout" make --no-print-directory "$step" < /dev/null > "$log_dir/$step.log" 2>&1
    status=$?
    echo "$status $((SECONDS - start))" > "$log_dir/$step.result"
    if [ "$status" -eq 0 ]; then
      echo "PASS $step ($((SECONDS - start)) s)"
    else
      echo "FAIL $step ($((SECONDS - start)) s)"
    fi
  done
}

run_lane "${mutant_lane[@]}" &
run_lane "${bench_lane[@]}" &
run_lane "${layout_lane[@]}" &
run_lane "${early_lane[@]}" &
wait

# tails of the failed steps, then the count
passed=0
failed=0
for step in "${mutant_lane[@]}" "${bench_lane[@]}" "${layout_lane[@]}" "${early_lane[@]}"; do
  status=1
  [ -f "$log_dir/$step.result" ] && read -r status _ < "$log_dir/$step.result"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo
    echo "FAIL $step, last lines of $log_dir/$step.log:"
    tail -n 25 "$log_dir/$step.log" | sed 's/^/    /'
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
