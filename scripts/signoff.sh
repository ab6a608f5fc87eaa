#!/usr/bin/env bash
# Sign-off of every level of both steppings and the project's own checks
#
# Runs after make has built the levels to GDS. "partitions" takes the lane,
# the permute unit and the B0 lane, which make builds beside the top; "top"
# takes the A0 and B0 tops and the checks across the hierarchy; "all" (the
# default) runs both. Logs are under build/signoff_logs. The last line
# counts the steps that passed and failed. A step whose only misses are rows
# of signoff/pending exits 0 and passes, and the last line counts those steps
# again as passed with an open row. SIGNOFF_ARGS goes to every sign-off run,
# for example --record after a change that moves the recorded figures.
set -uo pipefail
cd "$(dirname "$0")/.."

phase=${1:-all}
case "$phase" in
    partitions|top|all) ;;
    *) echo "usage: signoff.sh [partitions|top|all]"; exit 2 ;;
esac
logs=build/signoff_logs
mkdir -p "$logs"
passed=0
failed=0
open_rows=0
failures=()
opened=()

# Record the end of one step from its status file
finish() {
    local name=$1
    if [ "$(cat "$logs/$name.status" 2>/dev/null)" = 0 ]; then
        passed=$((passed + 1))
        if grep -qE "^OPEN |: [0-9]+ passed, [1-9][0-9]* open" "$logs/$name.log"; then
            open_rows=$((open_rows + 1))
            opened+=("$name")
            echo "signoff: PASS $name, with an open row of signoff/pending"
        else
            echo "signoff: PASS $name"
        fi
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "signoff: FAIL $name (log: $logs/$name.log)"
    fi
    grep -E "^SIGNOFF |^FLAT |^SPARES |^gds_xor|^OPEN |: (PASS|FAIL)" "$logs/$name.log" | tail -n 12 | sed 's/^/    /'
}

# Run one step and record it
step() {
    local name=$1
    shift
    echo "signoff: running $name"
    "$@" > "$logs/$name.log" 2>&1
    echo $? > "$logs/$name.status"
    finish "$name"
}

# Run sign-off of several configurations side by side
signoff_together() {
    local name
    local pids=()
    for name in "$@"; do
        echo "signoff: running signoff_$name"
        ( signoff run "signoff/$name.toml" ${SIGNOFF_ARGS:-} > "$logs/signoff_$name.log" 2>&1
          echo $? > "$logs/signoff_$name.status" ) &
        pids+=($!)
    done
    wait "${pids[@]}"
    for name in "$@"; do
        finish "signoff_$name"
    done
}

results() {
    echo "build/$1/results/asap7/$1/${2:-base}"
}

b0_lane=$(results vpu_lane b0)/6_eco.v
b0_top=$(results vpu_top b0)/6_eco.v
permute=$(results vpu_permute)/6_eco.v

# Partitions: sign-off two at a time, since the top may be building beside them
if [ "$phase" != top ]; then
    signoff_together vpu_lane vpu_permute
    signoff_together vpu_lane_b0

    # Targets that sign-off does not measure, on the final databases
    for level in vpu_lane vpu_permute; do
        step "targets_$level" openroad -exit -no_splash -python scripts/check_targets.py \
            "$(results "$level")/6_eco.odb" --reports build/signoff
    done

    # Scan shift through every chain, and no unknown control output after reset
    for level in vpu_lane vpu_permute; do
        step "scan_$level" bash tests/scan/run.sh "$level"
        step "xstate_rtl_$level" bash tests/xstate/run.sh "$level"
        step "xstate_final_$level" bash tests/xstate/run.sh "$level" final
    done
    step scan_vpu_lane_b0 env OUT=build/tests/scan/vpu_lane_b0 bash tests/scan/run.sh vpu_lane "$b0_lane"
    step xstate_final_vpu_lane_b0 env OUT=build/tests/xstate/vpu_lane_b0 bash tests/xstate/run.sh vpu_lane "$b0_lane"

    # B0 lane: spare gates used against 30, and no change at M1 and below
    step spares_vpu_lane env SPARE_A0="$(results vpu_lane)/6_eco.odb" SPARE_B0="$(results vpu_lane b0)/6_eco.odb" \
        openroad -no_init -exit -threads 1 scripts/count_spares.tcl
    step xor_vpu_lane "${PYTHON_EXE:-python3}" scripts/gds_xor.py \
        "$(results vpu_lane)/6_eco.gds" "$(results vpu_lane b0)/6_eco.gds"
fi

# The tops one at a time: side by side they passed 47 GB and one was killed
# The top's GDS XOR (one thread, about half an hour) needs only the two
# GDS files, so it runs beside the tops' sign-off and is counted at the end.
if [ "$phase" != partitions ]; then
    echo "signoff: running xor_vpu_top, beside the tops' sign-off"
    ( "${PYTHON_EXE:-python3}" scripts/gds_xor.py "$(results vpu_top)/6_eco.gds" "$(results vpu_top b0)/6_eco.gds" \
        > "$logs/xor_vpu_top.log" 2>&1
      echo $? > "$logs/xor_vpu_top.status" ) &
    xor_top=$!
    signoff_together vpu_top
    signoff_together vpu_top_b0

    step targets_vpu_top openroad -exit -no_splash -python scripts/check_targets.py \
        "$(results vpu_top)/6_eco.odb" --reports build/signoff
    step targets_bad bash tests/targets/run_bad.sh

    # Flat timing across the hierarchy, each stepping, mode and corner
    for stepping in A0 B0; do
        for mode in func shift; do
            for corner in slow fast; do
                step "flat_${stepping}_${mode}_$corner" env FLAT_STEPPING=$stepping FLAT_MODE=$mode \
                    FLAT_CORNER=$corner FLAT_STAGE=final FLAT_BUILD=build FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}" \
                    sta -no_splash -exit scripts/flat_timing.tcl
            done
        done
    done
    step flat_bad bash tests/flat_timing/run_bad.sh

    step scan_vpu_top bash tests/scan/run.sh vpu_top
    step xstate_rtl_vpu_top bash tests/xstate/run.sh vpu_top
    step xstate_final_vpu_top bash tests/xstate/run.sh vpu_top final
    step scan_bad bash tests/scan/run_bad.sh vpu_lane
    step xstate_bad bash tests/xstate/run_bad.sh

    step scan_vpu_top_b0 env OUT=build/tests/scan/vpu_top_b0 bash tests/scan/run.sh vpu_top "$b0_top" "$b0_lane" "$permute"
    step xstate_final_vpu_top_b0 env OUT=build/tests/xstate/vpu_top_b0 bash tests/xstate/run.sh vpu_top "$b0_top" "$b0_lane" "$permute"

    step spares_vpu_top env SPARE_A0="$(results vpu_top)/6_eco.odb" SPARE_B0="$(results vpu_top b0)/6_eco.odb" \
        openroad -no_init -exit -threads 1 scripts/count_spares.tcl
    wait "$xor_top"
    finish xor_vpu_top
    step eco_checks_bad bash tests/eco_checks/run_bad.sh
fi

echo "signoff ($phase): failed: ${failures[*]:-none}; passed with an open row: ${opened[*]:-none}"
echo "signoff ($phase): $passed passed ($open_rows of them with an open row of signoff/pending), $failed failed"
[ "$failed" -eq 0 ]
