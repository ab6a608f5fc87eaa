#!/usr/bin/env bash
# Read scheduler test against a deliberately wrong scheduler, and A0's pair
# conflicts against B0's rule: both must fail
set -uo pipefail
cd "$(dirname "$0")/../.."

mkdir -p build/tests
if bash tests/read_sched/run.sh A0 rtl tests/cases/vpu_read_sched_bad.v > build/tests/read_sched_bad.log 2>&1; then
    echo "read_sched_bad: the test passed a wrong scheduler"
    exit 1
fi
grep "FAIL" build/tests/read_sched_bad.log | head -3
echo "read_sched_bad: the test caught the wrong scheduler"

if bash tests/read_sched/run.sh B0 rtl > build/tests/read_sched_bad_b0.log 2>&1; then
    echo "read_sched_bad: the test passed A0's pair conflicts as B0's"
    exit 1
fi
grep "FAIL" build/tests/read_sched_bad_b0.log | head -3
echo "read_sched_bad: the test caught A0's pair conflicts against B0's rule"
