#!/usr/bin/env bash
# Survivor checks against broken copies of the RTL: each copy must stop on its check
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${OUT:-build/tests/survivors_bad}
rm -rf "$out"
mkdir -p "$out"
failures=0

# Run one broken copy: name, file, line to change, replacement, the check's message
expect_stop() {
    local name=$1 file=$2 line=$3 replacement=$4 message=$5
    local copy=$out/$name
    echo "survivors_bad: running $name"
    mkdir -p "$copy"
    cp -r rtl "$copy/rtl"
    sed -i "s/$line/$replacement/" "$copy/rtl/$file"
    if cmp -s "rtl/$file" "$copy/rtl/$file"; then
        echo "survivors_bad: FAIL $name, the line was not found in rtl/$file"
        failures=$((failures + 1))
        return
    fi
    diff "rtl/$file" "$copy/rtl/$file"
    if OUT="$copy/sim" bash tests/survivors/run.sh "$copy/rtl" > "$copy/run.log" 2>&1; then
        echo "survivors_bad: FAIL $name, every run passed"
        failures=$((failures + 1))
        return
    fi
    local stopped
    stopped=$(grep -l "$message" "$copy"/sim/*.log | wc -l)
    if [ "$stopped" -eq 0 ]; then
        echo "survivors_bad: FAIL $name, the runs failed, but not on the check"
        failures=$((failures + 1))
        return
    fi
    grep -h -m 1 "$message" $(grep -l "$message" "$copy"/sim/*.log | head -1)
    echo "survivors_bad: $name stopped $stopped runs on its check"
}

# Issue MAC bundles back to back, without the hold after a MAC issue
expect_stop mac_back_to_back vpu_issue.v \
    "wire second_pass = (MULTS_PER_LANE == 8) & is_mac & mac_busy_q;" "wire second_pass = 1'b0;" \
    "during the second pass"

# Read iss_imm one cycle late in the lane
expect_stop late_immediate lane_control.v \
    "immediate_q <= iss_imm_q;" "immediate_q <= iss_imm[6:0];" \
    "but iss_imm was"

if [ "$failures" -ne 0 ]; then
    echo "survivors_bad: FAIL, $failures broken copies were not stopped by their checks"
    exit 1
fi
echo "survivors_bad: PASS, each broken copy stopped on its check"
