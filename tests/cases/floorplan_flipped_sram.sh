#!/bin/bash
# Floorplan check on a lane with one SRAM flipped
set -euo pipefail

placed=${1:-build/vpu_lane/placed.odb}
work=build/floorplan_check

# No pending row may hide a miss here
export TARGETS_PENDING=/dev/null
mkdir -p "$work"

# Make the bad copy
openroad -exit -no_splash -python tests/cases/floorplan_flip_sram.py "$placed" "$work/flipped.odb"

# Check the good database first, so that the failure below is the flip's
echo "Checking $placed"
openroad -exit -no_splash -python scripts/check_floorplan.py "$placed" > "$work/good.log" 2>&1 || true
if ! grep -q "^PASS macro_orientation" "$work/good.log"; then
    cat "$work/good.log"
    echo "FAIL: the SRAMs of $placed are not oriented as planned, so the flip proves nothing"
    exit 1
fi

# Expect the check to fail on the flipped copy
echo "Checking $work/flipped.odb, which must fail"
if openroad -exit -no_splash -python scripts/check_floorplan.py "$work/flipped.odb" > "$work/flipped.log" 2>&1; then
    cat "$work/flipped.log"
    echo "FAIL: the floorplan check passed a flipped SRAM"
    exit 1
fi
if ! grep -q "^FAIL macro_orientation:.*banks.*0.*u_sram_low.* is R0" "$work/flipped.log"; then
    cat "$work/flipped.log"
    echo "FAIL: the floorplan check failed for another reason than the flipped SRAM"
    exit 1
fi
grep "^FAIL" "$work/flipped.log"
echo "PASS: the floorplan check caught the flipped SRAM"
