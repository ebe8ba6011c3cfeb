#!/usr/bin/env bash
# ============================================================================
# ci.sh: landing checks, from lock to placed partition
# ============================================================================
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name: $*"
    if "$@" >"$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED in $((SECONDS - start)) s; last lines of $out/$name.log:"
        tail -n 30 "$out/$name.log"
    fi
    grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF) ' "$out/$name.log" || true
}

# Sign-off verdicts pass when every failure is on the pending list.
verdict() {
    local log=$1
    shift
    "$@" | tee "$log"
    grep -qE '^SIGNOFF (PASS|PARTIAL|OPEN)' "$log"
}

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
step lock signoff lock
step fourstate make check-fourstate
step config-reset make check-config-reset
step vrf-function verdict "$out/vrf-function.verdict" \
    signoff run signoff/vrf.toml --only lock,design,bench,coverage,mutants --out "$out/vrf-function"
step bankrow-function verdict "$out/bankrow-function.verdict" \
    signoff run signoff/bankrow.toml --only lock,design,bench,coverage,mutants --out "$out/bankrow-function"

# ----------------------------------------------------------------------------
# Partition through global placement
# ----------------------------------------------------------------------------
step bankrow-place make bankrow-place NUM_CORES="${NUM_CORES:-8}"
step bankrow-early verdict "$out/bankrow-early.verdict" \
    signoff run signoff/bankrow.toml --early build/bankrow/place.odb --out "$out/bankrow-early"
step bankrow-floorplan-check make bankrow-check NUM_CORES="${NUM_CORES:-8}"

# ----------------------------------------------------------------------------
# Top on its synthesized netlist
# ----------------------------------------------------------------------------
step vrf-synth make vrf-synth NUM_CORES="${NUM_CORES:-8}"
step vrf-early verdict "$out/vrf-early.verdict" \
    signoff run signoff/vrf.toml --early build/vrf/synth.v --out "$out/vrf-early"

echo
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
