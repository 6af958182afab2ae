#!/bin/sh
# ===========================================================================
# stamp.sh : content hash of a stage's inputs
# ===========================================================================
#
# stamp.sh STAMP SETTINGS FILE...
#
# The stamp is rewritten only when the hash of the settings and of the
# files' contents changes, so make redoes a stage on new content and never
# on a new date alone.

set -eu

stamp=$1
settings=$2
shift 2

for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "stamp.sh: $file is missing" >&2
        exit 1
    fi
done

hash=$( { printf '%s\n' "$settings"; sha256sum "$@"; } | sha256sum | cut -d ' ' -f 1 )

if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
    mkdir -p "$(dirname "$stamp")"
    printf '%s\n' "$hash" > "$stamp"
fi
