#!/usr/bin/env bash
# ============================================================================
# move_spare.sh: spare-cell list with one cell moved by a site
# ============================================================================
set -euo pipefail
[[ -s $1 ]] || { echo "move_spare: $1 is missing or empty"; exit 1; }
awk -F, -v OFS=, '!done && $1 ~ /^spare_/ { $4 = sprintf("%.3f", $4 + 0.46); done = 1 } { print }' "$1" > "$2"
cmp -s "$1" "$2" && { echo "move_spare: no spare cell in $1"; exit 1; }
echo "move_spare: wrote $2"
