#!/usr/bin/env bash
# The uncertainty check against top constraints whose partition pins get hold alone: it must fail
set -uo pipefail
cd "$(dirname "$0")/../.."

bad=$(mktemp --suffix=.sdc)
trap 'rm -f "$bad"' EXIT
grep -v 'set_clock_uncertainty -setup .* \$partition_clock_pins' constraints/vpu_top.func.sdc > "$bad"
if cmp -s "$bad" constraints/vpu_top.func.sdc; then
    echo "uncertainty_bad: no setup line on the partition pins to take out"
    exit 1
fi
if tclsh scripts/check_uncertainty.tcl "$bad"; then
    echo "uncertainty_bad: the check passed partition pins with hold alone"
    exit 1
fi
echo "uncertainty_bad: the check caught the partition pins with hold alone"
