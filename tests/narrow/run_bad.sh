#!/usr/bin/env bash
# Narrowing test of A0's RTL against B0's rounding: it must fail
set -uo pipefail
cd "$(dirname "$0")/../.."

mkdir -p build/tests
if bash tests/narrow/run.sh B0 rtl > build/tests/narrow_bad.log 2>&1; then
    echo "narrow_bad: the test passed A0's half-up rounding as B0's"
    exit 1
fi
grep "FAIL" build/tests/narrow_bad.log | head -3
grep "checks" build/tests/narrow_bad.log
echo "narrow_bad: the test caught A0's rounding against B0's expectations"
