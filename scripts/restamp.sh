#!/usr/bin/env bash
# Level results against the content of their inputs
#
# make judges stages by file dates, and a fresh checkout dates every source
# file now, so make would rebuild a level whose inputs have not changed.
# Usage: restamp.sh LEVEL          touch the level's results in stage order
#                                  when its inputs' content matches the record
#        restamp.sh --record LEVEL record the content of its inputs
set -euo pipefail
cd "$(dirname "$0")/.."

record=0
if [ "${1:-}" = "--record" ]; then
    record=1
    shift
fi
level=$1
work=build/$level
results=$work/results/asap7/$level/base
stamp=$work/inputs.sha256

# Hash every file that the level's flow reads from the checkout: the RTL, the
# level's own constraints (the flow reads LEVEL.func.sdc alone), the flow
# settings and scripts, and the stage rules. The B0 stepping's ECO scripts
# (eco_b0_*.tcl and their procedures in eco_metal.tcl) and the Makefile's
# rules from "# B0 stepping" on only read A0's results.
digest=$( {
    find rtl constraints/"$level".func.sdc flow/common.mk "flow/$level" flow/scripts -type f \
        ! -name 'eco_b0_*.tcl' ! -name eco_metal.tcl -print0 | sort -z | xargs -0 sha256sum
    sed '/^# B0 stepping/,$d' Makefile | sha256sum
} | sha256sum | cut -d' ' -f1)

if [ "$record" -eq 1 ]; then
    echo "$digest" > "$stamp"
    echo "restamp: recorded the inputs of $level"
    exit 0
fi

if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
    echo "restamp: inputs of $level differ from the record or none exists; dates decide"
    exit 0
fi

# Touch the results stage by stage, so that each is newer than what it came from
echo "restamp: inputs of $level unchanged; results dated in stage order"
touch "$work/outline.mk" 2>/dev/null || true
# clock_period.txt comes first: the flow makes it from the constraints, and
# synthesis depends on it. The merged GDS comes from the final DEF, and the
# abstract and timing views from the 6_eco database.
for pattern in clock_period.txt '1_*' mem.json '2_*' '3_*' placed.json '4_*' '5_*' route.guide '6_1_fill*' '6_report*' \
    6_final.odb 6_final.sdc 6_final.def 6_final.v 6_final.spef '6_1_merged*' 6_final.gds \
    '6_eco.sdc' '6_eco.odb' '6_eco.def' '6_eco.v' '6_eco.spef' '6_eco.gds' "$level.lef" "${level}_*.lib"; do
    for file in "$results"/$pattern "$work"/$pattern "$work/logs/asap7/$level/base"/$pattern; do
        if [ -e "$file" ]; then
            touch "$file"
        fi
    done
    sleep 0.01
done
