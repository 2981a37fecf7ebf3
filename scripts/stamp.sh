#!/bin/sh
# Usage: stamp.sh STAMP FILE...
# Writes the checksums of FILE... to STAMP only when they differ from what
# STAMP holds, so a make rule that depends on STAMP runs again when the
# content of its inputs changes, not their dates. A new stamp is dated at the
# epoch when a result it guards already exists (STAMP_RESULT), so a result
# that was built before the stamps existed is kept.
set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
sha1sum "$@" > "$stamp.new"
if [ -f "$stamp" ] && cmp -s "$stamp.new" "$stamp"; then
    rm -f "$stamp.new"
    exit 0
fi
if [ ! -f "$stamp" ] && [ -n "$STAMP_RESULT" ] && [ -f "$STAMP_RESULT" ]; then
    mv "$stamp.new" "$stamp"
    touch -d @0 "$stamp"
    exit 0
fi
mv "$stamp.new" "$stamp"
