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

# Hash every file that the level's flow reads from the checkout
digest=$(find rtl constraints flow/common.mk "flow/$level" flow/scripts Makefile -type f -print0 \
    | sort -z | xargs -0 sha256sum | sha256sum | cut -d' ' -f1)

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
for pattern in '1_*' clock_period.txt mem.json '2_*' '3_*' placed.json '4_*' '5_*' route.guide '6_1_*' '6_final*' '6_report*' \
    "$level.lef" '6_eco.sdc' '6_eco.odb' '6_eco.def' '6_eco.v' '6_eco.spef' '6_eco.gds' "${level}_*.lib"; do
    for file in "$results"/$pattern "$work"/$pattern "$work/logs/asap7/$level/base"/$pattern; do
        if [ -e "$file" ]; then
            touch "$file"
        fi
    done
    sleep 0.01
done
