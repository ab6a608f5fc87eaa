#!/usr/bin/env bash
# Four-state reset check of one level, on RTL or on netlists
set -euo pipefail
cd "$(dirname "$0")/../.."

level=${1:?usage: run.sh LEVEL [final | NETLIST...]}
shift
final() {
    echo "build/$1/results/asap7/$1/base/6_eco.v"
}

# "final" stands for the level's final netlist, and the top's partitions'
if [ "${1:-}" = final ]; then
    if [ "$level" = vpu_top ]; then
        set -- "$(final vpu_top)" "$(final vpu_lane)" "$(final vpu_permute)"
    else
        set -- "$(final "$level")"
    fi
fi
kind=rtl
[ $# -gt 0 ] && kind=netlist
out=${OUT:-build/tests/xstate/${level}_$kind}
rm -rf "$out"
mkdir -p "$out"
python3 tests/xstate/xstate_check.py --out "$out" "$level" "$@" 2>&1 | tee "$out/run.log"
