#!/usr/bin/env bash
# Scan shift simulation of one level
set -euo pipefail
cd "$(dirname "$0")/../.."

level=${1:?usage: run.sh LEVEL [NETLIST...]}
shift
final() {
    echo "build/$1/results/asap7/$1/base/6_eco.v"
}

# Take the final netlists unless others are given; the top needs its partitions'
if [ $# -gt 0 ]; then
    netlists=("$@")
elif [ "$level" = vpu_top ]; then
    netlists=("$(final vpu_top)" "$(final vpu_lane)" "$(final vpu_permute)")
else
    netlists=("$(final "$level")")
fi

out=${OUT:-build/tests/scan/$level}
rm -rf "$out"
mkdir -p "$out"
echo "scan: $level from ${netlists[*]}"
python3 tests/scan/scan_check.py --out "$out" "${netlists[@]}" 2>&1 | tee "$out/run.log"
