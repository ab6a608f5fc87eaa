#!/usr/bin/env bash
# Read scheduler test against a deliberately wrong scheduler: it must fail
set -uo pipefail
cd "$(dirname "$0")/../.."

if bash tests/read_sched/run.sh tests/cases/vpu_read_sched_bad.v > build/tests/read_sched_bad.log 2>&1; then
    echo "read_sched_bad: the test passed a wrong scheduler"
    exit 1
fi
grep "FAIL" build/tests/read_sched_bad.log | head -3
echo "read_sched_bad: the test caught the wrong scheduler"
