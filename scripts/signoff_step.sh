#!/usr/bin/env bash
# ============================================================================
# signoff_step.sh: one step of make signoff, timed
# ============================================================================
set -u

folder=$1
name=$2
needs=$3
shift 3
verdict=0
if [ "${1:-}" = --verdict ]; then
    verdict=1
    shift
fi

result=$folder/$name.result
log=$folder/$name.log
mkdir -p "$folder"
rm -f "$result" "$folder/$name.time"

# Steps that this one needs. A need ending in ~ is a sign-off run whose
# report is read, which serves whatever its verdict, as long as it ran.
missing=""
for need in $needs; do
    name_needed=${need%\~}
    outcome="no result"
    if [ -f "$folder/$name_needed.result" ]; then
        IFS=$'\t' read -r outcome _ < "$folder/$name_needed.result"
    fi
    if [ "$need" != "$name_needed" ]; then
        [ "$outcome" = pass ] || [ "$outcome" = open ] || [ "$outcome" = FAIL ] \
            || missing+="${missing:+, }$name_needed ($outcome)"
    else
        [ "$outcome" = pass ] || missing+="${missing:+, }$name_needed ($outcome)"
    fi
done
if [ -n "$missing" ]; then
    printf 'not run\t-\t-\tneeds %s\n' "$missing" > "$result"
    echo "== $name: not run, needs $missing"
    exit 0
fi

# GNU time's %M is the largest resident set of any one process of the step
# (the command and every child that it waited for), not the sum of the
# processes that ran at once.
echo "== $name started $(date +%T)"
/usr/bin/time -f '%e %M' -o "$folder/$name.time" "$@" > "$log" 2>&1
status=$?

# Result
read -r seconds kilobytes < <(tail -n 1 "$folder/$name.time" 2>/dev/null)
rm -f "$folder/$name.time"
seconds=${seconds%.*}
elapsed=-
peak=-
if [[ $seconds =~ ^[0-9]+$ && ${kilobytes:-} =~ ^[0-9]+$ ]]; then
    elapsed=$(printf '%d:%02d:%02d' $((seconds / 3600)) $((seconds % 3600 / 60)) $((seconds % 60)))
    peak=$(awk -v kilobytes="$kilobytes" 'BEGIN { printf "%.1f", kilobytes / 1048576 }')
fi
outcome=pass
[ "$status" -eq 0 ] || outcome=FAIL
note=""
if [ "$verdict" = 1 ] || [ "$outcome" = FAIL ]; then
    note=$(grep -v '^[[:space:]]*$' "$log" | tail -n 1 | tr '\t' ' ')
fi

# The sign-off command exits 0 on SIGNOFF OPEN too, which is not signed off.
if [ "$verdict" = 1 ] && [ "$outcome" = pass ] && [[ $note != "SIGNOFF PASS"* ]]; then
    outcome=open
fi
printf '%s\t%s\t%s\t%s\n' "$outcome" "$elapsed" "$peak" "$note" > "$result.tmp"
mv -f "$result.tmp" "$result"
echo "== $name: $outcome after $elapsed"

# The outcome is kept in the result file alone, so that make goes on with
# the steps that do not need this one. make signoff fails from the summary.
exit 0
