#!/usr/bin/env bash
# own_checks.sh TARGET...: the project's own checks after a sign-off run, each
# to a log of its own, summed up in checks/summary.txt; exits 1 if any fails.
# A failing check whose target leads a row of the pending list is a listed
# miss: OPEN, not a failure.
build=${BUILD:-build}
pending=${PENDING:-tb/pending}
out=$build/checks
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"
status=0

for target in "$@"; do
    start=$SECONDS
    if make --no-print-directory "$target" BUILD="$build" ${CHECK_SETTINGS:-} > "$out/$target.log" 2>&1; then
        result=PASS
    elif grep -q "^$target[[:space:]]" "$pending" 2>/dev/null; then
        result=OPEN
    else
        result=FAIL
        status=1
    fi
    printf '%-20s %s %6d s\n' "$target" "$result" $((SECONDS - start)) | tee -a "$summary"
done
exit $status
