#!/usr/bin/env bash
# ============================================================================
# compare_views.sh: partition port classes, views against flat
# ============================================================================

set -u -o pipefail

work=${WORK:-build/checks/compare_views}
sta_command=${STA:-sta}
sdc=${SDC:-constraints/vrf.func.sdc}
top_netlist=${TOP_NETLIST:?}
block_netlist=${BLOCK_NETLIST:?}
mkdir -p "$work"

# Path patterns hold LEVEL and CORNER
expand() {
    local text=${1//LEVEL/$2}
    echo "${text//CORNER/$3}"
}

# ============================================================================
# Sessions
# ============================================================================

# Setup at SS and hold at FF, each timed once with the partition's timing
# model and once flat.
failures=0
for corner in SS FF; do
    for view in views flat; do
        name=$view.$corner
        top_spef=$(expand "${SPEF_PATTERN:?}" vrf "$corner")
        block_spef=$(expand "$SPEF_PATTERN" bankrow "$corner")
        block_liberty=$(expand "${BLOCK_LIBERTY_PATTERN:?}" bankrow "$corner")
        resolved=""
        if [ -n "${RESOLVED_SDC_PATTERN:-}" ]; then
            resolved=${RESOLVED_SDC_PATTERN//MODE/func}
            resolved=${resolved//CORNER/$corner}
        fi
        missing=""
        for file in "$sdc" "$top_netlist" "$block_netlist" "$top_spef" "$block_spef" "$block_liberty" $resolved; do
            [ -f "$file" ] || missing="$missing $file"
        done
        if [ -n "$missing" ]; then
            echo "FAIL  compare_views  $name: cannot run, missing$missing"
            failures=$((failures + 1))
            continue
        fi
        start=$(date +%s)
        VIEW=$view CORNER=$corner OUTPUT=$work/$name SDC=$sdc TOP_NETLIST=$top_netlist \
            BLOCK_NETLIST=$block_netlist TOP_SPEF=$top_spef BLOCK_SPEF=$block_spef \
            BLOCK_LIBERTY=$block_liberty PINS=${PINS:-} RESOLVED_SDC=$resolved \
            "$sta_command" -no_init -no_splash -exit scripts/compare_views.tcl > "$work/$name.log" 2>&1
        status=$?
        echo "compare_views  $name: $((  $(date +%s) - start )) s, exit $status"
        if [ $status -ne 0 ] || ! grep -q '^VIEWS done' "$work/$name.log"; then
            echo "FAIL  compare_views  $name: no result in $work/$name.log"
            grep -m3 -E '^(Error|VIEWS error)' "$work/$name.log"
            failures=$((failures + 1))
            continue
        fi

        # The resolved constraints must give the clock period of the top's own
        if [ -n "$resolved" ]; then
            expected=$(grep -m1 -oE 'create_clock -name clk +-period [0-9.]+' "$sdc" | awk '{print $NF}')
            period=$(grep -m1 '^VIEWS period clk' "$work/$name.log" | awk '{print $4}')
            if ! awk -v e="$expected" -v p="$period" 'BEGIN { exit !(e != "" && p != "" && e + 0 == p + 0) }'; then
                echo "FAIL  compare_views  $name: clk period ${period:-unread} ps from $resolved, ${expected:-unread} ps in $sdc"
                failures=$((failures + 1))
            fi
        fi
    done
done

# The partition alone at FF, for the hold buffers behind its inputs
block_spef=$(expand "$SPEF_PATTERN" bankrow FF)
block_sdc=${BLOCK_SDC:-constraints/bankrow.func.sdc}
start=$(date +%s)
VIEW=partition CORNER=FF OUTPUT=$work/partition.FF BLOCK_NETLIST=$block_netlist BLOCK_SPEF=$block_spef \
    BLOCK_SDC=$block_sdc "$sta_command" -no_init -no_splash -exit scripts/compare_views.tcl \
    > "$work/partition.FF.log" 2>&1
status=$?
echo "compare_views  partition.FF: $(( $(date +%s) - start )) s, exit $status"
if [ $status -ne 0 ] || ! grep -q '^VIEWS done' "$work/partition.FF.log"; then
    echo "FAIL  compare_views  partition.FF: no result in $work/partition.FF.log"
    failures=$((failures + 1))
fi
[ "$failures" -eq 0 ] || exit 1

# ============================================================================
# Tables
# ============================================================================

# Worst slack by class and placement, views and flat, with differences over
# 10 ps flagged; then the flat split of each class against the partition's
# budgets (signoff/bankrow.toml, func entries, the first match binds).
python3 - "$work" "${BUDGETS:-signoff/bankrow.toml}" <<'PYTHON' | tee "$work/table.txt"
import fnmatch
import sys
import tomllib

work, budget_file = sys.argv[1:3]
period = 943.0
worst, pins, means = {}, [], {}
for name in ("views.SS", "flat.SS", "views.FF", "flat.FF"):
    for line in open(f"{work}/{name}.tsv"):
        field = line.rstrip("\n").split("\t")
        if field[0] == "worst":
            worst[tuple(field[1:5])] = (float(field[7]), field[6])
        elif field[0] == "pin":
            pins.append(field[1:7] + [float(field[7]), float(field[8])])
        elif field[0] == "mean":
            means[tuple(field[1:4])] = float(field[4])

copies = sorted({key[2] for key in worst})
classes = sorted({key[3] for key in worst})
print(f"{'class':6} {'copy':11} {'setup views':>11} {'flat':>8} {'diff':>7} {'hold views':>11} {'flat':>8} {'diff':>7}")
for cls in classes:
    for copy in copies:
        row, flags = f"{cls:6} {copy:11}", []
        for corner, check in (("SS", "setup"), ("FF", "hold")):
            views = worst.get(("views", corner, copy, cls))
            flat = worst.get(("flat", corner, copy, cls))
            if views and flat:
                difference = flat[0] - views[0]
                row += f" {views[0]:11.1f} {flat[0]:8.1f} {difference:7.1f}"
                if abs(difference) > 10:
                    flags.append(check)
            else:
                row += f" {'--':>11} {'--':>8} {'--':>7}"
        print(row + ("  over 10 ps: " + ", ".join(flags) if flags else ""))

entries = [entry for entry in tomllib.load(open(budget_file, "rb"))["timing"]["port"]
           if "func" in entry.get("modes", ["func"])]

def budget(port, direction):
    for entry in entries:
        if fnmatch.fnmatch(port, entry["name"]):
            low, high = entry["input_ns" if direction == "input" else "output_ns"]
            return 1000 * low, 1000 * high
    return None, None

# Setup at SS: the top's time runs from the mean clock arrival of the copy's
# registers to the pin (inputs) or from the pin to its capture (outputs);
# the partition's time is the rest of the period less the slack. Hold at
# FF: the earliest arrival at the pin against that mean, and the latest
# that the capture side needs.
split = {}
for view, corner, copy, cls, direction, port, slack, arrival in pins:
    if view != "flat":
        continue
    mean = means[("flat", corner, copy)]
    key = (cls, direction, copy)
    low, high = budget(port, direction)
    record = split.setdefault(key, {"budget": high, "minimum": low})
    if corner == "SS":
        outside = arrival - mean if direction == "input" else period + mean - arrival - slack
        inside = period - outside - slack
        record["top"] = max(record.get("top", -1e9), outside)
        record["partition"] = max(record.get("partition", -1e9), inside)
    else:
        record["earliest"] = min(record.get("earliest", 1e9), arrival - mean)
        record["needed"] = max(record.get("needed", -1e9), arrival - slack - mean)

# Over: beyond the budget for the top, beyond the period less the budget
# for the partition. Hold: the earliest arrival less the minimum delay of
# an input, or plus that of an output, is the margin of the side that
# launches.
print()
print(f"{'class':6} {'dir':6} {'copy':11} {'budget':>6} {'top':>7} {'over':>7} {'part':>7} {'over':>7}"
      f" {'min':>5} {'earliest':>9} {'margin':>7} {'needed':>7}")
for key in sorted(split):
    cls, direction, copy = key
    record = split[key]
    share = record["budget"]
    top, inside = record.get("top"), record.get("partition")
    setup = (f" {top:7.1f} {top - share:7.1f} {inside:7.1f} {inside - (period - share):7.1f}"
             if top is not None else f" {'--':>7}" * 4)
    minimum = record["minimum"]
    if "earliest" in record:
        hold_margin = record["earliest"] - minimum if direction == "input" else record["earliest"] + minimum
        hold = f" {minimum:5.0f} {record['earliest']:9.1f} {hold_margin:7.1f} {record['needed']:7.1f}"
    else:
        hold = f" {minimum:5.0f} {'--':>9} {'--':>7} {'--':>7}"
    print(f"{cls:6} {direction:6} {copy:11} {share:6.0f}" + setup + hold)

# Verdict: each side within its share at SS and each minimum kept at FF in
# every copy; a class without a figure is a miss, not a pass.
misses = []
for key in sorted(split):
    cls, direction, copy = key
    record = split[key]
    if "top" not in record or "earliest" not in record:
        misses.append(f"{cls} {direction} {copy}: no figure")
        continue
    if record["top"] > record["budget"]:
        misses.append(f"{cls} {direction} {copy}: top {record['top']:.1f} of {record['budget']:.0f} ps")
    if record["partition"] > period - record["budget"]:
        misses.append(f"{cls} {direction} {copy}: partition {record['partition']:.1f} of {period - record['budget']:.0f} ps")
    margin = record["earliest"] - record["minimum"] if direction == "input" else record["earliest"] + record["minimum"]
    if margin < 0:
        misses.append(f"{cls} {direction} {copy}: earliest {record['earliest']:.1f} ps, minimum {record['minimum']:.0f}")

# Hold buffers on each input's worst hold path in the partition alone,
# against a minimum input delay of what the top delivers in every
# placement, 5 ps less, in steps of 5 ps. A buffer can go when the path
# keeps the flow's 6 ps routed hold margin without it; a negative delay
# needs BUFx2 stages of about 12 ps at FF.
margin = 6.0
earliest = {}
for (cls, direction, copy), record in split.items():
    if direction == "input" and "earliest" in record:
        earliest[cls] = min(earliest.get(cls, 1e9), record["earliest"])
hold = {}
for line in open(f"{work}/partition.FF.tsv"):
    field = line.rstrip("\n").split("\t")
    delays = [float(value) for value in field[6].split(",")] if field[6] else []
    hold.setdefault(field[3], []).append((float(field[5]), delays))
print()
print(f"{'class':6} {'pins':>5} {'buffers':>8} {'earliest':>9} {'min delay':>10} {'removable':>10} {'more':>5}")
for cls in sorted(hold):
    if cls not in earliest:
        continue
    proposed = 5 * ((earliest[cls] - 5) // 5)
    removable = more = buffers = 0
    for slack, delays in hold[cls]:
        buffers += len(delays)
        room = slack + proposed - margin
        if room < 0:
            more += int(-(-(-room) // 12))
            continue
        for delay in sorted(delays):
            if delay > room:
                break
            room -= delay
            removable += 1
    print(f"{cls:6} {len(hold[cls]):5d} {buffers:8d} {earliest[cls]:9.1f} {proposed:10.0f} {removable:10d} {more:5d}")

print()
if not split:
    print("FAIL  budgets  no port class was timed")
    sys.exit(1)
if misses:
    print(f"FAIL  budgets  {len(misses)} misses: " + "; ".join(misses))
    sys.exit(1)
print(f"PASS  budgets  {len(split)} classes and copies within their maxima and minima")
PYTHON
