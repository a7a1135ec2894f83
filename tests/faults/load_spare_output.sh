#!/usr/bin/env bash
# ==========================================================================
# load_spare_output.sh
# Deliberate test bug: one spare output drives a load
# ==========================================================================
# Puts the Y pin of the first spare inverter of spares.txt on the first
# signal net of the final DEF, so that the net's loads hang on the spare.
# The flow folder is the first argument, build/flow by default.
set -euo pipefail

flow=${1:-build/flow}
def=$flow/final/facade_fsd.def
spares=$flow/spares.txt
spare=$(awk '!/^#/ && $3 == "inv" { print $1; exit }' "$spares")
[ -n "$spare" ] || { echo "load_spare_output: no spare inverter in $spares"; exit 1; }

# Off any net of its own first, so that the pin stays on one net
sed -i "/^NETS /,/^END NETS/s/ ( $spare Y )//" "$def"

line=
read -r line net < <(awk '
    FNR == NR { if (!/^#/) spare[$1] = 1; next }
    /^NETS / { nets = 1; next }
    /^END NETS/ { exit }
    nets && /^    - / && /\) \(/ {
        for (i = 3; i < NF; i++) if ($i == "(" && ($(i + 1) in spare)) next
        print FNR, $2; exit
    }' "$spares" "$def") || true
[ -n "$line" ] || { echo "load_spare_output: no signal net in $def"; exit 1; }
sed -i "${line}s/^\(    - [^ ]*\) /\1 ( $spare Y ) /" "$def"
sed -n "${line}p" "$def" | grep -q -F "( $spare Y )" || { echo "load_spare_output: $net not changed"; exit 1; }
echo "load_spare_output: $spare Y put on net $net"
