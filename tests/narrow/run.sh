#!/usr/bin/env bash
# Narrowing exhaustive test of one stepping: A0 on rtl/, B0 on its patched copy
set -euo pipefail
cd "$(dirname "$0")/../.."

stepping=${1:-A0}
case "$stepping" in
    A0) design=${2:-rtl} ;;
    B0) design=${2:-build/b0/rtl} ;;
    *) echo "narrow: unknown stepping $stepping"; exit 2 ;;
esac
out=build/tests/narrow_$stepping
mkdir -p "$out"

# build the B0 copy of the RTL unless another one is named
if [ "$stepping" = B0 ] && [ $# -lt 2 ]; then
    make --no-print-directory rtl-b0 > "$out/rtl_b0.log"
fi

echo "narrow: compiling $design/lane_narrow.v and $design/lane_round.v for $stepping"
iverilog -g2005 -o "$out/sim" tests/narrow/narrow_tb.v "$design/lane_narrow.v" "$design/lane_round.v"

echo "narrow: running"
vvp -n "$out/sim" "+stepping=$stepping" | tee "$out/run.log"

# any mismatch, or a missing summary line, fails the test
grep -q "^narrow: PASS$" "$out/run.log"
