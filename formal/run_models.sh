#!/bin/bash
# Generate, compile and check the Rumur models. Exits non-zero when a model
# fails, times out or cannot be built, or when a variant that must fail passes.
# MODEL_THREADS sets the checker threads (4).

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/formal
threads=${MODEL_THREADS:-4}
limit=300
mkdir -p "$build"

status=0

check() {
    local name=$1
    local source=$2
    local expect=$3

    if ! rumur --threads $threads --pack-state off --set-capacity 134217728 \
            --output "$build/$name.c" "$source" > "$build/$name.rumur.log" 2>&1; then
        echo "$name: rumur failed, see $build/$name.rumur.log"
        status=1
        return
    fi
    if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
        echo "$name: compile failed, see $build/$name.cc.log"
        status=1
        return
    fi

    local start=$(date +%s)
    timeout $limit "$build/$name" > "$build/$name.log" 2>&1
    local code=$?
    local seconds=$(( $(date +%s) - start ))
    local counts=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
    local error=$(grep -A2 'error trace for the error' "$build/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//')

    if [ $code -eq 124 ]; then
        echo "$name: FAIL, timed out after $limit s"
        status=1
    elif [ "$expect" = pass ]; then
        if [ $code -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
            echo "$name: pass, $counts (wall $seconds s)"
        else
            echo "$name: FAIL ($error), $counts, see $build/$name.log"
            status=1
        fi
    else
        if [ $code -ne 0 ] && [ -n "$error" ] && [[ "$error" == *"$expect"* ]]; then
            echo "$name: fails as expected ($error), $counts"
        else
            echo "$name: FAIL, expected \"$expect\" but got exit $code (${error:-no error}), see $build/$name.log"
            status=1
        fi
    fi
}

check bank_pipeline "$root/formal/bank_pipeline.m" pass
check message_exchange "$root/formal/message_exchange.m" pass

# without the rule that a watermark counts only while its stream has nothing
# in flight, the merge order must break
sed 's/^  WATERMARK_NEEDS_EMPTY_STREAM: true;/  WATERMARK_NEEDS_EMPTY_STREAM: false;/' \
    "$root/formal/message_exchange.m" > "$build/message_exchange_any_watermark.m"
if ! grep -q '^  WATERMARK_NEEDS_EMPTY_STREAM: false;' "$build/message_exchange_any_watermark.m"; then
    echo "message_exchange_any_watermark: FAIL, switch not found"
    status=1
else
    check message_exchange_any_watermark "$build/message_exchange_any_watermark.m" "merge order broken"
fi

# both models again under the exact_match revision's tie and update rules
for name in bank_pipeline message_exchange; do
    sed 's/^  EXACT_MATCH: false;/  EXACT_MATCH: true;/' "$root/formal/$name.m" > "$build/${name}_exact_match.m"
    if ! grep -q '^  EXACT_MATCH: true;' "$build/${name}_exact_match.m"; then
        echo "${name}_exact_match: FAIL, switch not found"
        status=1
    else
        check ${name}_exact_match "$build/${name}_exact_match.m" pass
    fi
done

# the exact_match order check with the base release rule must break
sed 's/^    return event_ts < reference_ts;/    return event_ts <= reference_ts;/' \
    "$build/message_exchange_exact_match.m" > "$build/message_exchange_base_release.m"
if cmp -s "$build/message_exchange_exact_match.m" "$build/message_exchange_base_release.m"; then
    echo "message_exchange_base_release: FAIL, release rule not found"
    status=1
else
    check message_exchange_base_release "$build/message_exchange_base_release.m" "merge order broken"
fi

exit $status
