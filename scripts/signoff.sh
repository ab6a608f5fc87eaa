#!/usr/bin/env bash
# Sign-off of every level and the project's own checks
#
# Runs after make has built every level to GDS. Sign-off runs at each level,
# partitions first, then the own checks on the final databases and netlists,
# each with its bad-input test. Logs are under build/signoff_logs. The last
# line counts the steps that passed and failed; a step listed in
# signoff/pending still counts as failed here.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/signoff_logs
rm -rf "$logs"
mkdir -p "$logs"
passed=0
failed=0
failures=()

# Run one step and record it
step() {
    local name=$1
    shift
    echo "signoff: running $name"
    if "$@" > "$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "signoff: PASS $name"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "signoff: FAIL $name (log: $logs/$name.log)"
    fi
    grep -E "^SIGNOFF |^FLAT |: (PASS|FAIL)" "$logs/$name.log" | tail -n 12 | sed 's/^/    /'
}

results() {
    echo "build/$1/results/asap7/$1/base"
}

# Sign-off, partitions first
for level in vpu_lane vpu_permute vpu_top; do
    step "signoff_$level" signoff run "signoff/$level.toml"
done

# Targets that sign-off does not measure, on the final databases
for level in vpu_lane vpu_permute vpu_top; do
    step "targets_$level" openroad -exit -no_splash -python scripts/check_targets.py \
        "$(results "$level")/6_eco.odb" --reports build/signoff
done
step targets_bad bash tests/targets/run_bad.sh

# Flat timing across the hierarchy, each mode and corner
for mode in func shift; do
    for corner in slow fast; do
        step "flat_${mode}_$corner" env FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_STAGE=final \
            FLAT_BUILD=build FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}" \
            sta -no_splash -exit scripts/flat_timing.tcl
    done
done
step flat_bad bash tests/flat_timing/run_bad.sh

# Scan shift through every chain, and no unknown control output after reset
for level in vpu_lane vpu_permute vpu_top; do
    step "scan_$level" bash tests/scan/run.sh "$level"
    step "xstate_rtl_$level" bash tests/xstate/run.sh "$level"
    step "xstate_final_$level" bash tests/xstate/run.sh "$level" final
done
step scan_bad bash tests/scan/run_bad.sh vpu_lane
step xstate_bad bash tests/xstate/run_bad.sh

echo "signoff: failed: ${failures[*]:-none}"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
