#!/usr/bin/env bash
# The SRAM corner check against constraints with the former 10% derate: it must fail
set -uo pipefail
cd "$(dirname "$0")/../.."

bad=$(mktemp)
trap 'rm -f "$bad"' EXIT
sed -e 's/-late -cell_delay [0-9.]* \[get_lib_cells/-late -cell_delay 1.10 [get_lib_cells/' \
    constraints/vpu_lane.func.sdc > "$bad"
if python3 scripts/sram_corners.py --check "$bad"; then
    echo "sram_corners_bad: the check passed constraints with a 10% late derate"
    exit 1
fi
echo "sram_corners_bad: the check caught the 10% late derate"
