#!/bin/sh
# Usage: verdict.sh STATUS...
# Prints the exit status that each sign-off run or check left in its status
# file, and fails if any of them failed or left none.
result=0
for file in "$@"; do
    name=$(basename "$file")
    if [ ! -f "$file" ]; then
        echo "$name: no result"
        result=1
    elif [ "$(cat "$file")" = 0 ]; then
        echo "$name: pass"
    else
        echo "$name: FAIL (exit $(cat "$file"))"
        result=1
    fi
done
exit $result
