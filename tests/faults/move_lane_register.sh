#!/usr/bin/env bash
# ==========================================================================
# move_lane_register.sh
# Deliberate test bug: one lane register off its site
# ==========================================================================
# Moves the first register of lane_sites.txt one site east in the final
# DEF. The flow folder is the first argument, build/flow by default.
set -euo pipefail

flow=${1:-build/flow}
def=$flow/final/facade_fsd.def
read -r name x y _ < <(grep -v '^#' "$flow/lane_sites.txt" | head -n 1)
escaped=$(printf '%s' "$name" | sed 's/[][]/\\&/g')
from=$(awk -v x="$x" -v y="$y" 'BEGIN { printf "( %.0f %.0f )", x * 1000, y * 1000 }')
to=$(awk -v x="$x" -v y="$y" 'BEGIN { printf "( %.0f %.0f )", x * 1000 + 480, y * 1000 }')

# DEF escapes the brackets in instance names
line=$(grep -n -F -- "- $escaped " "$def" | head -n 1 | cut -d: -f1)
[ -n "$line" ] || { echo "move_lane_register: $name not in $def"; exit 1; }
sed -i "${line}s/$(printf '%s' "$from" | sed 's/[()]/\\&/g')/$to/" "$def"
sed -n "${line}p" "$def" | grep -q -F "$to" || { echo "move_lane_register: $name not moved"; exit 1; }
echo "move_lane_register: $name moved to $to"
