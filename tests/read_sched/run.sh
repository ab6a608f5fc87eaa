#!/usr/bin/env bash
# Read scheduler exhaustive test, then read steps from register numbers, for one stepping
set -euo pipefail
cd "$(dirname "$0")/../.."

stepping=${1:-A0}
case "$stepping" in
    A0) design=${2:-rtl} ;;
    B0) design=${2:-build/b0/rtl} ;;
    *) echo "read_sched: unknown stepping $stepping"; exit 2 ;;
esac
scheduler=${3:-$design/vpu_read_sched.v}
out=build/tests/read_sched_$stepping
mkdir -p "$out"

# build the B0 copy of the RTL unless another one is named
if [ "$stepping" = B0 ] && [ $# -lt 2 ]; then
    make --no-print-directory rtl-b0 > "$out/rtl_b0.log"
fi

echo "read_sched: compiling $scheduler"
iverilog -g2005 -o "$out/sim" -I rtl tests/read_sched/read_sched_tb.v "$scheduler"

echo "read_sched: running"
vvp -n "$out/sim" | tee "$out/run.log"

# any failed combination, or a missing summary line, fails the test
grep -q "^1024 passed, 0 failed$" "$out/run.log"

echo "read_sched: compiling $design/vpu_pair_conflict.v with $scheduler for $stepping"
iverilog -g2005 -o "$out/steps" tests/read_sched/read_steps_tb.v "$design/vpu_pair_conflict.v" "$scheduler"

echo "read_sched: running read steps"
vvp -n "$out/steps" "+stepping=$stepping" | tee "$out/steps.log"
grep -q "^read_steps: PASS$" "$out/steps.log"
