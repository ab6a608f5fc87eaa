#!/usr/bin/env bash
# Second pass check against an issue stage that sends MAC bundles back to back: it must fail
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${OUT:-build/tests/dot_pass_bad}
rm -rf "$out"
mkdir -p "$out"

# Copy the RTL without the hold after a MAC issue
cp -r rtl "$out/rtl"
sed -i "s/wire second_pass = (MULTS_PER_LANE == 8) & is_mac & mac_busy_q;/wire second_pass = 1'b0;/" \
    "$out/rtl/vpu_issue.v"
if cmp -s rtl/vpu_issue.v "$out/rtl/vpu_issue.v"; then
    echo "dot_pass_bad: the MAC hold was not found in rtl/vpu_issue.v"
    exit 1
fi
diff rtl/vpu_issue.v "$out/rtl/vpu_issue.v"

# Run the bench on the copy
if OUT="$out/sim" bash tests/dot_pass/run.sh "$out/rtl" > "$out/run.log" 2>&1; then
    echo "dot_pass_bad: the check passed MAC bundles issued back to back"
    exit 1
fi
grep "FAILED" "$out/run.log"
stopped=$(grep -l "during the second pass" "$out"/sim/*.log | wc -l)
if [ "$stopped" -eq 0 ]; then
    echo "dot_pass_bad: the runs failed, but not on the check"
    exit 1
fi
grep -h -m 1 "during the second pass" "$out"/sim/test=mac.log
echo "dot_pass_bad: the check stopped $stopped runs"
