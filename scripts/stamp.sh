#!/bin/sh
# =============================================================================
# stamp.sh  Content stamp of a stage's inputs and settings
# =============================================================================

# Usage: stamp.sh STAMP FILE...

set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
{
    printf 'settings %s\n' "$STAMP_SETTINGS" | sha256sum
    for file in "$@"; do
        if [ ! -f "$file" ]; then
            echo "stamp.sh: missing input $file" >&2
            exit 1
        fi
        sha256sum "$file"
    done
} > "$stamp.new.$$"
# An unchanged stamp keeps its date, so make leaves the stage alone.
if cmp -s "$stamp.new.$$" "$stamp"; then
    rm -f "$stamp.new.$$"
else
    mv -f "$stamp.new.$$" "$stamp"
fi
