#!/usr/bin/env bash
# Scan check on a netlist with one link moved: it must fail
set -uo pipefail
cd "$(dirname "$0")/../.."

level=${1:?usage: run_bad.sh LEVEL [NETLIST...]}
shift
final() {
    echo "build/$1/results/asap7/$1/base/6_eco.v"
}
if [ $# -gt 0 ]; then
    netlists=("$@")
elif [ "$level" = vpu_top ]; then
    netlists=("$(final vpu_top)" "$(final vpu_lane)" "$(final vpu_permute)")
else
    netlists=("$(final "$level")")
fi
out=${OUT:-build/tests/scan_bad/$level}
rm -rf "$out"
mkdir -p "$out"

# Trace the intact netlists
echo "scan_bad: tracing the intact netlists"
if ! python3 tests/scan/scan_check.py --trace-only --out "$out/intact" "${netlists[@]}" > "$out/intact.log" 2>&1; then
    echo "scan_bad: the intact netlist fails already (log $out/intact.log)"
    exit 1
fi
mapfile -t written < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['netlists']))" "$out/intact/chains.json")

# Move one SI in a copy
python3 tests/scan/break_chain.py "$out/intact/chains.json" "$out/broken" "${written[@]}" || exit 1
broken=()
for path in "${written[@]}"; do
    broken+=("$out/broken/$(basename "$path")")
done

# The trace must find the fault
echo "scan_bad: tracing the broken copy"
if python3 tests/scan/scan_check.py --trace-only --out "$out/trace" "${broken[@]}" > "$out/trace.log" 2>&1; then
    echo "scan_bad: the trace passed the broken netlist"
    exit 1
fi
grep "FAULT" "$out/trace.log" | head -3

# The shift alone must find it too, against the intact chain lengths
echo "scan_bad: shifting through the broken copy"
python3 tests/scan/scan_check.py --out "$out/shift" --chains "$out/intact/chains.json" "${broken[@]}" > "$out/shift.log" 2>&1
if ! grep -qE "^ +[0-9]+ +[0-9]+  .*wrong.*FAIL$" "$out/shift.log"; then
    echo "scan_bad: the shift passed every chain of the broken netlist (log $out/shift.log)"
    exit 1
fi
grep -E "wrong.*FAIL$" "$out/shift.log" | head -3
echo "scan_bad: the trace and the shift caught the moved link"
