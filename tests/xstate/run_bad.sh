#!/usr/bin/env bash
# Four-state check on RTL copies with one control register's reset removed: each must fail
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${OUT:-build/tests/xstate_bad}
rm -rf "$out"
caught=0

# Run one level on a copy of rtl/ edited by one sed expression
mutant() {
    local name=$1 level=$2 file=$3 expression=$4 signal=$5
    local copy=$out/$name/rtl
    mkdir -p "$copy"
    cp -r rtl/. "$copy"
    sed -i "$expression" "$copy/$file"
    if cmp -s "rtl/$file" "$copy/$file"; then
        echo "xstate_bad: $name: the edit of $file changed nothing"
        return
    fi
    if python3 tests/xstate/xstate_check.py --out "$out/$name" --rtl "$copy" "$level" > "$out/$name.log" 2>&1; then
        echo "xstate_bad: $name: the check passed"
        return
    fi
    if ! grep -qE "^$signal +[1-9][0-9]* " "$out/$name.log"; then
        echo "xstate_bad: $name: the check failed, but not on $signal (log $out/$name.log)"
        return
    fi
    grep -E "^$signal " "$out/$name.log"
    echo "xstate_bad: $name: caught"
    caught=$((caught + 1))
}

# The store FIFO count of a lane, and the top's copy of it behind tcm_st_valid
mutant lane_count vpu_lane lane_store_fifo.v 's/count_q <= 4'"'"'d0;/count_q <= count_q;/' u_store_fifo.count_q
mutant top_depth vpu_top vpu_store_ctrl.v 's/depth_q <= 4'"'"'d0;/depth_q <= depth_q;/' tcm_st_valid

echo "xstate_bad: $caught of 2 caught"
[ "$caught" -eq 2 ]
