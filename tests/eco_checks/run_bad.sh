#!/usr/bin/env bash
# ECO checks against bad cases made from the lane's A0 layout: each bad case
# must fail and each identical or allowed case must pass
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${OUT:-build/tests/eco_checks}
results=build/vpu_lane/results/asap7/vpu_lane/base
python=${PYTHON_EXE:-python3}
rm -rf "$out"
mkdir -p "$out"
failures=0

for input in "$results/6_eco.odb" "$results/6_eco.gds"; do
    if [ ! -f "$input" ]; then
        echo "FAIL: $input is missing"
        exit 1
    fi
done

# Run one check, which must end with the given status
expect() {
    local name=$1 status=$2
    shift 2
    echo "eco_checks: running $name"
    "$@" < /dev/null > "$out/$name.log" 2>&1
    local found=$?
    grep -E "spares used|cells moved|layers in|FAIL|PASS" "$out/$name.log" | tail -n 4
    if [ "$found" -ne "$status" ]; then
        echo "FAIL: $name ended with status $found, expected $status"
        failures=$((failures + 1))
    fi
}

# Make the spare cases: 30 spares used, 31 used, and one flop moved
for kind in used_30 used_31 moved; do
    echo "eco_checks: making the $kind database"
    CASE_A0=$results/6_eco.odb CASE_KIND=$kind CASE_OUT=$out/$kind.odb \
        openroad -no_init -exit -threads 1 tests/eco_checks/make_spare_case.tcl > "$out/make_$kind.log" 2>&1 \
        || { tail -n 5 "$out/make_$kind.log"; exit 1; }
done

# Count the spares
spares() {
    env SPARE_A0="$results/6_eco.odb" SPARE_B0="$1" openroad -no_init -exit -threads 1 scripts/count_spares.tcl
}
expect spares_same 0 spares "$results/6_eco.odb"
expect spares_used_30 0 spares "$out/used_30.odb"
expect spares_used_31 1 spares "$out/used_31.odb"
expect spares_moved 1 spares "$out/moved.odb"

# XOR the lane's GDS with itself and with a copy that has one cell moved
echo "eco_checks: making the GDS with one cell moved"
"$python" tests/eco_checks/move_cell.py "$results/6_eco.gds" "$out/moved.gds" || exit 1
start=$SECONDS
expect xor_same 0 "$python" scripts/gds_xor.py "$results/6_eco.gds" "$results/6_eco.gds"
expect xor_moved 1 "$python" scripts/gds_xor.py "$results/6_eco.gds" "$out/moved.gds"
echo "eco_checks: the two XOR runs took $((SECONDS - start)) s"

if [ "$failures" -gt 0 ]; then
    echo "eco_checks: FAIL $failures cases ended otherwise than expected"
    exit 1
fi
echo "eco_checks: PASS every case ended as expected"
