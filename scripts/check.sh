#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# check.sh: the test command's items, independent ones side by side
# ------------------------------------------------------------------------------
# Usage: check.sh LEVEL_ITEMS... where each argument is LEVEL:ITEM,ITEM,...
# The source checks need only the RTL and the benches, so they run beside the
# layout chain, which takes the lane, then the top, then the top's ECO stage. Each
# job's output is printed whole when it ends, and every item counts.

set -uo pipefail

work=build/check
rm -rf "$work"
mkdir -p "$work"

# Usage: run_job NAME LEVEL:ITEMS ...
run_job() {
    local name=$1
    shift
    local group level items item start
    for group in "$@"; do
        level=${group%%:*}
        items=${group#*:}
        for item in ${items//,/ }; do
            start=$(date +%s)
            if make --no-print-directory LEVEL="$level" "$item" >> "$work/$name.log" 2>&1; then
                echo "PASS $level $item ($(( $(date +%s) - start )) s)" >> "$work/$name.results"
            else
                echo "FAIL $level $item ($(( $(date +%s) - start )) s)" >> "$work/$name.results"
            fi
        done
    done
    touch "$work/$name.results"
}

# Usage: print_job NAME
print_job() {
    echo "==== $1"
    cat "$work/$1.log" 2>/dev/null
    cat "$work/$1.results"
}

# The patched sources are made once, before both jobs that read them.
make --no-print-directory eco-source > "$work/eco_source.log" 2>&1 || {
    cat "$work/eco_source.log"
    echo "FAIL eco-source"
    echo "check: 0 passed, 1 failed"
    exit 1
}

jobs_started=()
job=0
for spec in "$@"; do
    job=$((job + 1))
    name=job$job
    # shellcheck disable=SC2086
    run_job "$name" ${spec//;/ } &
    jobs_started+=("$name")
done
wait

passed=0
failed=0
for name in "${jobs_started[@]}"; do
    print_job "$name"
    passed=$((passed + $(grep -c '^PASS' "$work/$name.results")))
    failed=$((failed + $(grep -c '^FAIL' "$work/$name.results")))
done

echo "check: $passed passed, $failed failed"
test "$passed" -gt 0 && test "$failed" -eq 0
