#!/bin/sh
# ============================================================================
# stamp.sh
# Rewrites a stamp only when its inputs' content changes
# ============================================================================

stamp=$1
shift
sum=$(sha256sum "$@" | sha256sum | cut -c1-64) || exit 1
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
    mkdir -p "$(dirname "$stamp")"
    echo "$sum" > "$stamp"
fi
