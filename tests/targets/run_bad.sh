#!/usr/bin/env bash
# Target check against bad layouts and reports: each must fail its item
set -uo pipefail
cd "$(dirname "$0")/../.."

placed() { echo "build/$1/results/asap7/$1/base/3_place.odb"; }
lane=${LANE_ODB:-$(placed vpu_lane)}
permute=${PERMUTE_ODB:-$(placed vpu_permute)}
top=${TOP_ODB:-$(placed vpu_top)}
work=${WORK:-build/tests/targets}

# No pending row may hide a miss here
export TARGETS_PENDING=/dev/null
rm -rf "$work"
mkdir -p "$work"
failures=0

# Stop on a missing input
for database in "$lane" "$permute" "$top"; do
    if [ ! -f "$database" ]; then
        echo "FAIL: $database is missing"
        exit 1
    fi
done
cp "$permute" "$work/permute_placed.odb"

# Build one case from a placed database
make_case() {
    local source=$1 case=$2 name=$3
    echo "targets: building $name"
    if ! openroad -exit -no_splash -python tests/targets/make_case.py "$source" "$work/$name.odb" "$case" \
        < /dev/null > "$work/$name.make.log" 2>&1; then
        tail -n 5 "$work/$name.make.log"
        echo "FAIL: case $name could not be built"
        failures=$((failures + 1))
    fi
}

# Run the check on one database against a folder of reports
run_check() {
    local name=$1 database=$2 reports=$3
    openroad -exit -no_splash -python scripts/check_targets.py "$database" --reports "$reports" \
        < /dev/null > "$work/$name.log" 2>&1
    echo $? > "$work/$name.status"
}

# An item must pass on a good case, or its bad case proves nothing
expect_pass() {
    local name=$1 item=$2
    if grep -q "^PASS $item:" "$work/$name.log"; then
        echo "targets: $item passes on $name"
    else
        grep -E "^(FAIL|PASS) $item:" "$work/$name.log" || tail -n 5 "$work/$name.log"
        echo "FAIL: $item does not pass on $name, so its bad case proves nothing"
        failures=$((failures + 1))
    fi
}

# An item must fail for the planted reason, and the check must exit non-zero
expect_fail() {
    local name=$1 item=$2 pattern=$3
    if [ "$(cat "$work/$name.status")" -ne 0 ] && grep -qE "^FAIL $item:.*$pattern" "$work/$name.log"; then
        echo "targets: $item caught $name"
    else
        grep -E "^(FAIL|PASS) $item:" "$work/$name.log" || tail -n 5 "$work/$name.log"
        echo "FAIL: $item did not catch $name (expected '$pattern')"
        failures=$((failures + 1))
    fi
}

# Good cases: chains and spares added to the placed lane and top
make_case "$lane" good lane_good
make_case "$top" good top_good
python3 tests/targets/make_reports.py "$work/reports_good" \
    vpu_lane "$work/lane_good.odb" 0.80 0.60 \
    vpu_permute "$work/permute_placed.odb" 0.70 0.50 \
    vpu_top "$work/top_good.odb" 1.90 1.50
run_check lane_good "$work/lane_good.odb" "$work/reports_good"
make_case "$permute" utilization_good permute_at_target
run_check permute_placed "$work/permute_placed.odb" "$work/reports_good"
run_check permute_at_target "$work/permute_at_target.odb" "$work/reports_good"
run_check top_good "$work/top_good.odb" "$work/reports_good"
for item in aspect pin_sides slvt scan_chains spares spare_reach ir_drop port_skew; do
    expect_pass lane_good $item
done
expect_pass permute_at_target utilization
for item in slvt ir_drop port_skew; do
    expect_pass permute_placed $item
done
for item in aspect channels keep_out pin_sides slvt scan_chains spares spare_reach ir_drop port_skew; do
    expect_pass top_good $item
done

# Bad layouts
while read -r source case name item pattern; do
    make_case "${!source}" "$case" "$name"
    run_check "$name" "$work/$name.odb" "$work/reports_good"
    expect_fail "$name" "$item" "$pattern"
done <<'CASES'
permute utilization permute_sparse utilization 42\.[0-9]% .*target 50
permute utilization_high permute_dense utilization 58\.[0-9]% .*placed
lane aspect lane_square aspect portrait 1:1\.000
top channels top_wide_channel channels u_lane1 to u_permute is 17
top pin_side top_tcm_pin_north pin_sides tcm_ld_data\[0\].*north edge
top keep_out_cell top_cell_in_keep_out keep_out instances overlap it
top keep_out_wire top_wire_in_keep_out keep_out signal nets are routed in it
top keep_out_supply top_supply_in_keep_out keep_out VDD has shapes in it on M2
permute slvt permute_slvt slvt at most 28
lane long_chain lane_long_chain scan_chains scan_in\[0\] holds [0-9]+ flops
lane unchained lane_loose_flop scan_chains flops in no chain: 1 \(
top mixed_clock top_mixed_clock scan_chains mixes clocks aclk, clk
lane spare_group lane_group_removed spare_reach um from the nearest of
lane spare_gates lane_no_nor4 spares lack NOR4
top spare_gates top_no_xnor2 spares lack XNOR2
lane spare_flop lane_spare_flop_unclocked spares spare flops without a clock: 1 \(
lane spare_share lane_few_spares spares % of the cell area
CASES

# IR drop: a partition over its share, which also breaks the rail's budget at the top
python3 tests/targets/make_reports.py "$work/reports_high" \
    vpu_lane "$work/lane_good.odb" 1.20 0.60 \
    vpu_permute "$work/permute_placed.odb" 0.70 0.50 \
    vpu_top "$work/top_good.odb" 1.90 1.50
run_check lane_ir_high "$work/lane_good.odb" "$work/reports_high"
expect_fail lane_ir_high ir_drop "VDD drops 1\.200% in vpu_lane"
run_check top_ir_high "$work/top_good.odb" "$work/reports_high"
expect_fail top_ir_high ir_drop "VDD drops 3\.100% from the top"

# IR drop: no report, and a report of a database changed since
run_check top_ir_missing "$work/top_good.odb" "$work/no_reports"
expect_fail top_ir_missing ir_drop "report.json is missing"
cp "$work/lane_good.odb" "$work/lane_changed.odb"
python3 tests/targets/make_reports.py "$work/reports_stale" \
    vpu_lane "$work/lane_changed.odb" 0.80 0.60
cp "$lane" "$work/lane_changed.odb"
run_check lane_ir_stale "$work/lane_good.odb" "$work/reports_stale"
expect_fail lane_ir_stale ir_drop "has changed since the run"

# Port registers farther from the mean clock arrival than the plan allows
REPORT_PORT_SKEW_NS=0.0351 python3 tests/targets/make_reports.py "$work/reports_skew" \
    vpu_lane "$work/lane_good.odb" 0.80 0.60
run_check lane_port_skew "$work/lane_good.odb" "$work/reports_skew"
expect_fail lane_port_skew port_skew "35\.1 ps from the mean clock arrival at case_reg/CLK"

if [ "$failures" -ne 0 ]; then
    echo "targets_bad: $failures expectations failed (logs in $work)"
    exit 1
fi
echo "targets_bad: every item passed its good case and caught its bad one"
