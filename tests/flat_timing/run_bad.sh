#!/usr/bin/env bash
# Flat timing against missing and broken inputs: each run must fail
set -uo pipefail
cd "$(dirname "$0")/../.."

work=${WORK:-build/tests/flat_timing}
rm -rf "$work"
mkdir -p "$work/netlists"
failures=0

# Write the placed netlists
for level in vpu_lane vpu_permute vpu_top; do
    placed=build/$level/results/asap7/$level/base/3_place.odb
    if [ ! -f "$placed" ]; then
        echo "FAIL: $placed is missing"
        exit 1
    fi
    echo "flat_timing_bad: writing the netlist of $level"
    printf 'read_db %s\nwrite_verilog %s\n' "$placed" "$work/netlists/$level.v" \
        | openroad -exit -no_splash > "$work/write_$level.log" 2>&1 || { cat "$work/write_$level.log"; exit 1; }
done

# Run one case, which must fail with the given message
expect_fail() {
    local name=$1 pattern=$2
    shift 2
    echo "flat_timing_bad: running $name"
    env "$@" sta -no_splash -exit scripts/flat_timing.tcl < /dev/null > "$work/$name.log" 2>&1
    local status=$?
    if [ "$status" -ne 0 ] && grep -qE "^FLAT FAIL: .*$pattern" "$work/$name.log"; then
        grep "^FLAT FAIL" "$work/$name.log"
    else
        tail -n 5 "$work/$name.log"
        echo "FAIL: flat timing did not fail on $name (expected '$pattern')"
        failures=$((failures + 1))
    fi
}

# No mode
expect_fail no_mode "FLAT_MODE is not set" \
    FLAT_MODE= FLAT_CORNER=slow FLAT_STAGE=placed FLAT_NETLISTS="$work/netlists"

# A missing netlist
mkdir -p "$work/two_netlists"
cp "$work/netlists/vpu_lane.v" "$work/netlists/vpu_top.v" "$work/two_netlists/"
expect_fail no_permute_netlist "vpu_permute.v is missing" \
    FLAT_MODE=func FLAT_CORNER=slow FLAT_STAGE=placed FLAT_NETLISTS="$work/two_netlists"

# Final netlists without the lane's parasitics
for level in vpu_lane vpu_permute vpu_top; do
    folder=$work/final/$level/results/asap7/$level/base
    mkdir -p "$folder"
    cp "$work/netlists/$level.v" "$folder/6_eco.v"
    [ "$level" = vpu_lane ] || touch "$folder/6_eco.spef"
done
expect_fail no_lane_parasitics "vpu_lane/base/6_eco.spef is missing" \
    FLAT_MODE=func FLAT_CORNER=slow FLAT_STAGE=final FLAT_BUILD="$work/final"

# The permute unit's netlist replaced by another module
mkdir -p "$work/no_module"
cp "$work/netlists/vpu_lane.v" "$work/netlists/vpu_top.v" "$work/no_module/"
printf 'module vpu_permute_old (clk);\n  input clk;\nendmodule\n' > "$work/no_module/vpu_permute.v"
expect_fail no_permute_module "instances of vpu_permute have no Liberty view or module" \
    FLAT_MODE=func FLAT_CORNER=slow FLAT_STAGE=placed FLAT_NETLISTS="$work/no_module"

# Lane 0's clock pin tied low, so that its registers launch nothing
mkdir -p "$work/no_clock"
cp "$work/netlists/vpu_lane.v" "$work/netlists/vpu_permute.v" "$work/no_clock/"
sed '/^ vpu_lane u_lane0 (/s/\.clk(clk)/.clk(1'"'"'b0)/' "$work/netlists/vpu_top.v" > "$work/no_clock/vpu_top.v"
if cmp -s "$work/netlists/vpu_top.v" "$work/no_clock/vpu_top.v"; then
    echo "FAIL: the clock of u_lane0 could not be tied off in the netlist"
    failures=$((failures + 1))
fi
expect_fail lane_without_clock "register outputs launch no path.*u_lane0/" \
    FLAT_MODE=func FLAT_CORNER=slow FLAT_STAGE=placed FLAT_NETLISTS="$work/no_clock"

if [ "$failures" -ne 0 ]; then
    echo "flat_timing_bad: $failures cases did not fail (logs in $work)"
    exit 1
fi
echo "flat_timing_bad: every broken input failed the run"
