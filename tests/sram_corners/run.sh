#!/usr/bin/env bash
# The SRAM's stand-in corners in every file that times the lane: each holds
# the derates that scripts/sram_corners.py takes from the kit's spread
set -uo pipefail
cd "$(dirname "$0")/../.."

status=0
for file in constraints/vpu_lane.func.sdc constraints/vpu_lane.shift.sdc scripts/flat_timing.tcl; do
    python3 scripts/sram_corners.py --check "$file" || status=1
done
exit $status
