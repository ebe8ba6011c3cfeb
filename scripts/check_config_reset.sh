#!/usr/bin/env bash
# ============================================================================
# check_config_reset.sh: configuration registers under random resets, in Icarus
# ============================================================================

set -u -o pipefail

# Arguments: work folder, then plusargs for the testbench (+seed=N,
# +scenarios=N). RTL_DIR is the folder that holds the reset and
# configuration modules.
work=${1:-build/checks/config_reset}
shift || true
plusargs=()
for argument in "$@"; do
    case $argument in
        +*) plusargs+=("$argument") ;;
        *) echo "FAIL  config_reset  unknown argument $argument"; exit 1 ;;
    esac
done
rtl_dir=${RTL_DIR:-rtl}
time_limit=300

fail() {
    echo "FAIL  config_reset  $*"
    echo "check_config_reset: FAIL"
    exit 1
}

for tool in iverilog vvp timeout; do
    command -v "$tool" >/dev/null || fail "$tool is not installed"
done

# ============================================================================
# Sources
# ============================================================================

sources=("$rtl_dir/vrf_reset.sv" "$rtl_dir/vrf_config.sv" "$rtl_dir/vrf_config_apply.sv"
         tests/cases/config_reset_tb.sv)
for file in "${sources[@]}"; do
    [ -f "$file" ] || fail "$file is missing"
done
[ "$rtl_dir" = rtl ] || echo "INFO  config_reset  modules from $rtl_dir"

# ============================================================================
# Build and run
# ============================================================================

mkdir -p "$work" || fail "cannot create $work"
iverilog -g2012 -s config_reset_tb -o "$work/config_reset.vvp" "${sources[@]}" > "$work/build.log" 2>&1 \
    || fail "iverilog failed, see $work/build.log"
start=$SECONDS
timeout "$time_limit" vvp -n "$work/config_reset.vvp" ${plusargs[@]+"${plusargs[@]}"} > "$work/run.log" 2>&1
status=$?
seconds=$((SECONDS - start))
[ "$status" -ne 124 ] || fail "vvp stopped after $time_limit s, see $work/run.log"

# ============================================================================
# Verdict
# ============================================================================

grep '^ERROR' "$work/run.log" | head -n 10
summary=$(grep '^CONFIG_RESET ' "$work/run.log") || fail "no summary line in $work/run.log (vvp exit $status)"
read -r scenarios holes errors <<<"$(sed -E \
    's/^CONFIG_RESET scenarios ([0-9]+) edges [0-9]+ holes ([0-9]+) errors ([0-9]+)$/\1 \2 \3/' <<<"$summary")"
[[ "$errors" =~ ^[0-9]+$ && "$holes" =~ ^[0-9]+$ ]] || fail "unparsed summary: $summary"

overlap=$(sed -n 's/^SCENARIOS overlap //p' "$work/run.log")
spacing=$(sed -n 's/^SCENARIOS spacing //p' "$work/run.log")
cycles=$(sed -n 's/^CHANGE_CYCLES //p' "$work/run.log")
echo "INFO  config_reset  scenarios by spacing in axi_clk edges: $spacing"
echo "INFO  config_reset  reset starts by cycle of a write: $cycles"

if [ "$status" -eq 0 ] && [ "$errors" -eq 0 ] && [ "$holes" -eq 0 ]; then
    echo "PASS  config_reset  0 errors in $scenarios scenarios, $seconds s;" \
         "scenarios by overlap in axi_clk edges $overlap (limit 0 errors, 0 coverage holes)"
    echo "check_config_reset: PASS"
    exit 0
fi
echo "INFO  config_reset  failing scenarios by spacing: $(sed -n 's/^FAILED spacing //p' "$work/run.log")"
echo "FAIL  config_reset  $errors errors and $holes coverage holes in $scenarios scenarios, $seconds s" \
     "(vvp exit $status); failing scenarios by overlap $(sed -n 's/^FAILED overlap //p' "$work/run.log")" \
     "of $overlap (limit 0 errors, 0 coverage holes)"
echo "check_config_reset: FAIL"
exit 1
