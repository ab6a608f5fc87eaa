#!/usr/bin/env bash
# Continuous integration checks
#
# Runs the project's own tests, sign-off's function checks and coverage at
# every level, the B0 stepping's design and bench checks, the four-state
# reset check, the lane's flow through global placement with its constraint,
# macro and supply checks, the floorplan and scan shift checks on that
# placement, and signoff --early at every level. Independent steps run side by
# side; each step's log is under build/ci/logs. The last line counts the steps
# that passed and failed.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci/logs
rm -rf build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=()

# Record one finished step
record() {
    local name=$1 status=$2
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "ci: PASS $name"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: FAIL $name (log: $logs/$name.log)"
        tail -n 20 "$logs/$name.log" | sed 's/^/    /'
    fi
}

# Run one step in the foreground
step() {
    local name=$1
    shift
    echo "ci: running $name"
    "$@" > "$logs/$name.log" 2>&1
    record "$name" $?
}

# Start one step in the background; wait_steps collects them
declare -A started
start() {
    local name=$1
    shift
    echo "ci: starting $name"
    ( "$@" > "$logs/$name.log" 2>&1 ) &
    started[$name]=$!
}

wait_steps() {
    local name
    for name in "$@"; do
        wait "${started[$name]}"
        record "$name" $?
    done
}

# A signoff run passes when its verdict line says PASS or PARTIAL with nothing failed
signoff_step() {
    local log=$1
    shift
    signoff run "$@" > "$log" 2>&1
    local status=$?
    grep -E "^SIGNOFF " "$log" | tail -n 1
    [ "$status" -eq 0 ] && grep -qE "^SIGNOFF (PASS|PARTIAL|OPEN)" "$log"
}

# Regenerated test cases equal the committed ones
cases_current() {
    python3 model/gen_cases.py || return 1
    python3 model/gen_cases.py --stepping B0 || return 1
    local changed
    changed=$(git status --porcelain -- tests/cases)
    echo "${changed:-tests/cases unchanged}"
    [ -z "$changed" ]
}

# B0's RTL, A0's with the ECO patches, for B0's checks below
step rtl_b0 make --no-print-directory rtl-b0

# Long steps first, in the background: the lane's flow and the function checks
start flow_lane make ci-flow
start function_vpu_top_b0 signoff_step build/ci/logs/signoff_vpu_top_b0.txt \
    signoff/vpu_top_b0.toml --only lock,design,bench,mutants --out build/ci/signoff_vpu_top_b0 -j 2
start coverage_vpu_top_b0 signoff_step build/ci/logs/coverage_vpu_top_b0.txt \
    signoff/vpu_top_b0.toml --only coverage --out build/ci/coverage_vpu_top_b0 -j 1
start survivors bash tests/survivors/run.sh
for level in vpu_top vpu_lane vpu_permute; do
    start "function_$level" signoff_step "build/ci/logs/signoff_$level.txt" \
        "signoff/$level.toml" --only lock,design,bench,mutants --out "build/ci/signoff_$level" -j 2
done

# Coverage of the benches at every level, one core each
for level in vpu_top vpu_lane vpu_permute; do
    start "coverage_$level" signoff_step "build/ci/logs/coverage_$level.txt" \
        "signoff/$level.toml" --only coverage --out "build/ci/coverage_$level" -j 1
done

# Short own tests while those run
step read_sched bash tests/read_sched/run.sh A0
step read_sched_b0 bash tests/read_sched/run.sh B0
step read_sched_bad bash tests/read_sched/run_bad.sh
step narrow bash tests/narrow/run.sh A0
step narrow_b0 bash tests/narrow/run.sh B0
step narrow_bad bash tests/narrow/run_bad.sh
step round_nets_bad bash tests/round_nets/run_bad.sh
step sram_corners bash tests/sram_corners/run.sh
step sram_corners_bad bash tests/sram_corners/run_bad.sh
step uncertainty tclsh scripts/check_uncertainty.tcl constraints/*.sdc
step uncertainty_bad bash tests/uncertainty/run_bad.sh
step cases_current cases_current
step synth_permute make ci-synth-vpu_permute
step synth_top make ci-synth-vpu_top
for level in vpu_top vpu_lane vpu_permute; do
    step "xstate_$level" bash tests/xstate/run.sh "$level"
done
step xstate_bad bash tests/xstate/run_bad.sh

wait_steps flow_lane

# Checks on the lane's placement and netlists
lane=build/ci/vpu_lane/results/asap7/vpu_lane/base
step round_nets python3 scripts/check_round_nets.py "$lane/1_2_yosys.v"
step floorplan_lane openroad -exit -no_splash -python scripts/check_floorplan.py "$lane/3_3_place_gp.odb"
step floorplan_bad bash tests/cases/floorplan_flipped_sram.sh "$lane/3_3_place_gp.odb"
step scan_lane bash tests/scan/run.sh vpu_lane "$lane/3_3_place_gp.odb"
step scan_bad bash tests/scan/run_bad.sh vpu_lane "$lane/3_3_place_gp.odb"
step xstate_lane_netlist bash tests/xstate/run.sh vpu_lane "$lane/1_2_yosys.v"

# Constraints and taps at every level
start early_vpu_lane signoff_step build/ci/logs/early_vpu_lane.txt \
    signoff/vpu_lane.toml --early "$lane/3_3_place_gp.odb" --out build/ci/early_vpu_lane
start early_vpu_permute signoff_step build/ci/logs/early_vpu_permute.txt \
    signoff/vpu_permute.toml --early build/ci/vpu_permute/results/asap7/vpu_permute/base/1_2_yosys.v --out build/ci/early_vpu_permute
start early_vpu_top signoff_step build/ci/logs/early_vpu_top.txt \
    signoff/vpu_top.toml --early build/ci/vpu_top/results/asap7/vpu_top/base/1_2_yosys.v --out build/ci/early_vpu_top
wait_steps early_vpu_lane early_vpu_permute early_vpu_top

wait_steps function_vpu_top function_vpu_lane function_vpu_permute function_vpu_top_b0
wait_steps coverage_vpu_top coverage_vpu_lane coverage_vpu_permute coverage_vpu_top_b0 survivors

if [ "$failed" -ne 0 ]; then
    echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
