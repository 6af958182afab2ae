#!/bin/sh
# ===========================================================================
# expect_failures.sh : items that a check must report as failed
# ===========================================================================
#
# expect_failures.sh STATUS REPORT ITEM...
# Passes when the check exited 1 and every item given has a FAIL line.

status=$1
report=$2
shift 2

if [ "$status" -ne 1 ]; then
    echo "expected the check to fail with status 1, it ended with $status"
    exit 1
fi

missing=0
for item in "$@"; do
    line=$(grep -F "$item" "$report" | head -1)
    case $line in
        *FAIL) echo "failed as expected: $line" ;;
        *)     echo "not failed: $item"; missing=1 ;;
    esac
done
exit $missing
