#!/usr/bin/env bash
# ============================================================================
# check_flat_timing.sh: flat timing of vrf with its four partitions
# ============================================================================

set -u -o pipefail

modes=${MODES:-func shift}
corners=${CORNERS:-SS FF}
work=${WORK:-build/checks/flat_timing}
sta_command=${STA:-sta}
top_netlist=${TOP_NETLIST:?}
block_netlist=${BLOCK_NETLIST:?}
sdc_pattern=${SDC_PATTERN:-constraints/vrf.MODE.sdc}
mkdir -p "$work"

# A trial before routing times the netlists without parasitics; its lines
# say so, and it is no sign-off result.
without_spef=${WITHOUT_SPEF:-0}

# Path patterns hold LEVEL, MODE and CORNER
expand() {
    local text=${1//LEVEL/$2}
    echo "${text//CORNER/$3}"
}

command -v "$sta_command" >/dev/null || { echo "FAIL  flat_timing  $sta_command is not installed"; exit 1; }

failures=0
for mode in $modes; do
    for corner in $corners; do
        name="$mode/$corner"
        sdc=${sdc_pattern//MODE/$mode}
        top_spef=""
        block_spef=""
        resolved=""
        note=""
        if [ "$without_spef" = 1 ]; then
            note=" (trial without parasitics)"
        else
            top_spef=$(expand "${SPEF_PATTERN:?}" vrf "$corner")
            block_spef=$(expand "$SPEF_PATTERN" bankrow "$corner")
            resolved=${RESOLVED_SDC_PATTERN:?}
            resolved=${resolved//MODE/$mode}
            resolved=${resolved//CORNER/$corner}
        fi
        missing=""
        for file in "$sdc" "$top_netlist" "$block_netlist" $top_spef $block_spef $resolved; do
            [ -f "$file" ] || missing="$missing $file"
        done
        if [ -n "$missing" ]; then
            echo "FAIL  flat_timing  $name: cannot run, missing$missing"
            failures=$((failures + 1))
            continue
        fi

        log=$work/$mode.$corner.log
        env MODE=$mode CORNER=$corner SDC=$sdc TOP_NETLIST=$top_netlist BLOCK_NETLIST=$block_netlist \
            TOP_SPEF=$top_spef BLOCK_SPEF=$block_spef ${resolved:+RESOLVED_SDC=$resolved} \
            "$sta_command" -no_init -no_splash -exit scripts/check_flat_timing.tcl > "$log" 2>&1

        # The resolved constraints must give the clock period of the mode's own
        if [ -n "$resolved" ]; then
            expected=$(grep -m1 -oE 'create_clock -name clk +-period [0-9.]+' "$sdc" | awk '{print $NF}')
            period=$(grep -m1 '^FLAT period clk' "$log" | awk '{print $4}')
            if ! awk -v e="$expected" -v p="$period" 'BEGIN { exit !(e != "" && p != "" && e + 0 == p + 0) }'; then
                echo "FAIL  flat_timing  $name: clk period ${period:-unread} ps from $resolved, ${expected:-unread} ps in $sdc"
                failures=$((failures + 1))
                continue
            fi
            note=", port references of $resolved"
        fi
        result=$(grep '^FLAT setup' "$log")
        if [ -z "$result" ]; then
            echo "FAIL  flat_timing  $name: no result in $log"
            grep -m3 -E '^(Error|FLAT error)' "$log"
            failures=$((failures + 1))
            continue
        fi
        read -r _ _ setup _ hold _ endpoints _ copies <<<"$result"
        if awk -v s="$setup" -v h="$hold" -v e="$endpoints" 'BEGIN { exit !(s >= 0 && h >= 0 && s < 1e6 && h < 1e6 && e > 0) }'; then
            verdict=PASS
        else
            verdict=FAIL
            failures=$((failures + 1))
        fi
        echo "$verdict  flat_timing  $name: setup $setup ps, hold $hold ps over $endpoints endpoints," \
             "vrf with $copies bankrow copies, limit 0 ps$note"
    done
done

if [ "$failures" -gt 0 ]; then
    echo "check_flat_timing: FAIL"
    exit 1
fi
echo "check_flat_timing: PASS"
