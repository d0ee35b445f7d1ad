#!/usr/bin/env bash
# Runs every CI check as its own make target, several side by side, and closes with a count
set -u
cd "$(dirname "$0")/.."
build=${BUILD:-build}
cores=${CI_CORES:-$(nproc)}
limit=${CI_CHECK_SECONDS:-2400}
mkdir -p "$build/ci"

# The top-level bench takes half the cores for its simulations.
export TOPTB_JOBS=${TOPTB_JOBS:-$(( (cores + 1) / 2 ))}

# One check per line, longest first, with the cores it keeps busy when more
# than one. A check is given its cores before it starts, so the checks running
# at any time never ask for more than the machine has.
checks="
test-top $TOPTB_JOBS
mutants 4
synth-checks
test-cells
test-engine 4
test-host 2
test-trace 2
test-trace-fifo 2
test-xstate
test-ebr 2
test-samplepath
test-bridge-release
test-bus-crossing
size-sequencer
lint-engine
lint-host
lint-top
lint-trace
lint-samplepath
test-model
model-smoke
test-host-protocol
doc-check
check-constraints
test-flow
pinplan
"

passed=0
failed=0
started=$(date +%s)

report() {
  local check=$1 status=$2 seconds=$3 log=$build/ci/$1.log
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: $check passed in $seconds s"
    if [ "$check" = synth-checks ]; then
      grep -E "Info:.*(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18|EHXPLLL|TRELLIS_IO):" "$log" | sed 's/^/    /'
    fi
    return
  fi
  failed=$((failed + 1))
  if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
    echo "ci: $check FAILED, timed out after $limit s, last lines of $log:"
  else
    echo "ci: $check FAILED in $seconds s, last lines of $log:"
  fi
  tail -n 25 "$log" | sed 's/^/    /'
}

# Shared prerequisites
# The model tool and library are built once here, because several checks use
# them and two makes must not write the same file.
make model-build > "$build/ci/model-build.log" 2>&1
report model-build $? $(( $(date +%s) - started ))

# Side-by-side runs
# Each check runs under timeout in its own process group, so a time-out ends
# its simulations and builds too. An interrupt is passed on to every group.
declare -A check_of cores_of since
queue=()
while read -r check weight; do
  [ -n "$check" ] && queue+=("$check ${weight:-1}")
done <<< "$checks"
echo "ci: $(( ${#queue[@]} + 1 )) checks on $cores cores, top-level bench on $TOPTB_JOBS jobs"
trap 'kill -TERM ${!check_of[*]} 2>/dev/null; exit 130' INT TERM

free=$cores
while [ ${#queue[@]} -gt 0 ] || [ ${#check_of[@]} -gt 0 ]; do
  waiting=()
  for entry in "${queue[@]}"; do
    read -r check weight <<< "$entry"
    [ "$weight" -gt "$cores" ] && weight=$cores
    if [ "$weight" -le "$free" ]; then
      timeout -k 30 "$limit" make "$check" > "$build/ci/$check.log" 2>&1 &
      check_of[$!]=$check
      cores_of[$!]=$weight
      since[$!]=$(date +%s)
      free=$((free - weight))
    else
      waiting+=("$entry")
    fi
  done
  queue=("${waiting[@]}")

  pid=
  wait -n -p pid
  status=$?
  if [ -z "$pid" ]; then
    failed=$((failed + 1))
    echo "ci: lost the running checks, wait returned $status"
    break
  fi
  report "${check_of[$pid]}" $status $(( $(date +%s) - since[$pid] ))
  free=$((free + cores_of[$pid]))
  unset "check_of[$pid]" "cores_of[$pid]" "since[$pid]"
done

echo "ci: wall time $(( $(date +%s) - started )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
