#!/bin/sh
# Usage: stamp.sh STAMP FILE...
# Writes the checksums of FILE... (and of STAMP_TEXT, for settings that are
# not files) to STAMP only when they differ from what STAMP holds, so a make
# rule that depends on STAMP runs again when the content of its inputs
# changes, not their dates. Paths under the project are written from its
# root, so a checkout elsewhere on the same build keeps its stamps.
#
# A new stamp is dated at the epoch when a result it guards already exists
# (STAMP_RESULT), so a result that was built before the stamps existed is
# kept. With STAMP_QUIET set, a missing input leaves STAMP as it is: the
# Makefile stamps every stage as it is read, before the stages that make
# some of the inputs have run. With STAMP_CHECK set, it writes nothing and
# prints "changed" where it would have written, for make -n.
set -e
stamp=$1
shift
root=$(cd "$(dirname "$0")/.." && pwd)

for file in "$@"; do
    if [ ! -f "$file" ]; then
        [ -n "$STAMP_CHECK" ] && echo changed && exit 0
        [ -n "$STAMP_QUIET" ] && exit 0
        echo "stamp.sh: $file is missing, $stamp not written" >&2
        exit 1
    fi
done

content=$(
    sha1sum "$@" | sed "s|  $root/|  |"
    if [ -n "$STAMP_TEXT" ]; then
        printf '%s\n' "$STAMP_TEXT" | sha1sum | sed 's/-$/settings/'
    fi
)
if [ -f "$stamp" ] && [ "$content" = "$(cat "$stamp")" ]; then
    exit 0
fi
if [ -n "$STAMP_CHECK" ]; then
    echo changed
    exit 0
fi

mkdir -p "$(dirname "$stamp")"
printf '%s\n' "$content" > "$stamp.new.$$"
if [ ! -f "$stamp" ] && [ -n "$STAMP_RESULT" ] && [ -f "$STAMP_RESULT" ]; then
    mv "$stamp.new.$$" "$stamp"
    touch -d @0 "$stamp"
    exit 0
fi
mv "$stamp.new.$$" "$stamp"
