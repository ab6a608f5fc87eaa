#!/usr/bin/env bash
# Rounding-net check against a netlist with the inputs tied off: it must fail
set -uo pipefail
cd "$(dirname "$0")/../.."

if python3 scripts/check_round_nets.py tests/cases/round_nets_tied.v; then
    echo "round_nets_bad: the check passed a netlist without the rounding inputs"
    exit 1
fi
echo "round_nets_bad: the check caught the tied-off inputs"
