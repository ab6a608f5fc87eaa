#!/usr/bin/env bash
# Read scheduler exhaustive test
set -euo pipefail
cd "$(dirname "$0")/../.."

design=${1:-rtl/vpu_read_sched.v}
out=build/tests/read_sched
mkdir -p "$out"

echo "read_sched: compiling $design"
iverilog -g2005 -o "$out/sim" -I rtl tests/read_sched/read_sched_tb.v "$design"

echo "read_sched: running"
vvp -n "$out/sim" | tee "$out/run.log"

# any failed combination, or a missing summary line, fails the test
grep -q "^1024 passed, 0 failed$" "$out/run.log"
