#!/usr/bin/env bash
# Top-level bench runs with the mutant survivors' checks bound in
set -euo pipefail
cd "$(dirname "$0")/../.."

design=${1:-rtl}
out=${OUT:-build/tests/survivors}
mkdir -p "$out"

# Take the top's files and the lane's bench runs from the design descriptions
read -r -a files < <(python3 -c '
import json, sys
design = sys.argv[1]
print(" ".join(path.replace("rtl/", design + "/", 1) for path in json.load(open("designs/vpu_top.json"))["files"]))
' "$design")
mapfile -t runs < <(python3 -c '
import json
for run in json.load(open("designs/vpu_lane.json"))["bench"]["plusargs"]:
    print(run)
')

echo "survivors: building the bench on $design/ with the checks bound to lane_dot and lane_control"
rm -rf "$out/obj"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 2 \
    --Mdir "$out/obj" --top-module vpu_tb -o bench "-I$design" -Itb \
    tests/survivors/icg_model.v "$design/macros/fakeregfile_64x64.v" "${files[@]}" tb/vpu_tb.sv \
    tests/survivors/pass_check.sv tests/survivors/immediate_check.sv > "$out/build.log" 2>&1

# Run each bench run; a run passes on BENCH PASS as its last line
failed=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' ' ',')
    read -r -a arguments <<< "$run"
    if "$out/obj/bench" "${arguments[@]}" +period_ns=1.111 > "$out/$name.log" 2>&1 &&
        [ "$(grep -v '^- ' "$out/$name.log" | tail -1)" = "BENCH PASS" ]; then
        echo "survivors: $name passed"
    else
        echo "survivors: $name FAILED"
        grep -m 3 "Error\|ERROR" "$out/$name.log" || true
        failed=$((failed + 1))
    fi
done

echo "$(( ${#runs[@]} - failed )) passed, $failed failed"
[ "$failed" -eq 0 ]
