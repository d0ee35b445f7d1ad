#!/usr/bin/env bash
# Runs every CI check, each as its own make target, and closes with a count
set -u
cd "$(dirname "$0")/.."
build=${BUILD:-build}
mkdir -p "$build/ci"

checks="doc-check check-constraints test-flow pinplan lint-engine lint-samplepath lint-host lint-trace lint-top
test-model model-smoke test-host-protocol test-engine test-cells test-samplepath test-bridge-release test-host test-trace
test-top test-xstate test-trace-fifo test-bus-crossing test-ebr mutants"

# synthesis takes longest and runs beside the simulations
make synth-pack > "$build/ci/synth-pack.log" 2>&1 &
synth=$!

passed=0
failed=0
for check in $checks; do
  start=$(date +%s)
  if make "$check" > "$build/ci/$check.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $check passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    echo "ci: $check FAILED in $(( $(date +%s) - start )) s, last lines of $build/ci/$check.log:"
    tail -n 25 "$build/ci/$check.log" | sed 's/^/    /'
  fi
done

if wait $synth; then
  passed=$((passed + 1))
  echo "ci: synth-pack passed"
  grep -E "Info:.*(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18|EHXPLLL|TRELLIS_IO):" "$build/ci/synth-pack.log" | sed 's/^/    /'
else
  failed=$((failed + 1))
  echo "ci: synth-pack FAILED, last lines of $build/ci/synth-pack.log:"
  tail -n 25 "$build/ci/synth-pack.log" | sed 's/^/    /'
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
