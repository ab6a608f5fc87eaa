#!/usr/bin/env bash
# Hand-off views of one level
set -uo pipefail

if [ $# -ne 6 ]; then
    echo "usage: handoff.sh STEPPING LEVEL RESULTS LAYOUT_TARGET ABSTRACT_TARGET OUTPUT"
    exit 1
fi
stepping=$1
level=$2
results=$3
layout_target=$4
abstract_target=$5
output=$6
constraints=${SDC_DIR:-$(cd "$(dirname "$0")/.." && pwd)/constraints}
database=$results/6_eco.odb

# List the views as source, file name and the make target that writes the source
views=(
    "$results/6_eco.gds $level.gds $layout_target"
    "$results/6_eco.v $level.v $layout_target"
    "$results/$level.lef $level.lef $abstract_target"
)
for corner in slow typ fast; do
    views+=("$results/${level}_$corner.lib ${level}_$corner.lib $abstract_target")
done

# Check every input before anything is written
echo "handoff: $stepping $level from $results"
if [ ! -f "$database" ]; then
    echo "handoff: FAIL $stepping $level, missing $database (make $layout_target)"
    exit 1
fi
missing=0
for view in "${views[@]}"; do
    read -r source name target <<< "$view"
    if [ ! -f "$source" ]; then
        echo "handoff: FAIL $stepping $level, missing $source (make $target)"
        missing=1
    elif [ "$source" -ot "$database" ]; then
        echo "handoff: FAIL $stepping $level, $source is older than $database (make $target)"
        missing=1
    fi
done
for mode_file in func_mode.sdc "$level.func.sdc" "$level.shift.sdc"; do
    if [ ! -f "$constraints/$mode_file" ]; then
        echo "handoff: FAIL $stepping $level, missing $constraints/$mode_file"
        missing=1
    fi
done
if [ $missing -ne 0 ]; then
    exit 1
fi

# Copy the views into a fresh folder
rm -rf "$output"
mkdir -p "$output"
for view in "${views[@]}"; do
    read -r source name target <<< "$view"
    cp "$source" "$output/$name" || exit 1
    echo "handoff: wrote $output/$name from $source"
done

# Extract the parasitics from the database itself
# The input ECO swaps thresholds after the flow's last extraction, so the
# flow's SPEF names some drivers by their old masters.
rcx_rules=${RCX_RULES:-$FLOW_HOME/platforms/asap7/rcx_patterns.rules}
echo "handoff: extracting $output/$level.spef from $database"
openroad -exit -no_splash -threads 4 <<TCL > "$output/extract.log" 2>&1
read_db $database
extract_parasitics -ext_model_file $rcx_rules
write_spef $output/$level.spef
TCL
if [ $? -ne 0 ] || ! grep -q '^\*D_NET' "$output/$level.spef" 2>/dev/null; then
    echo "handoff: FAIL $stepping $level, no SPEF extracted (log: $output/extract.log)"
    exit 1
fi
rm "$output/extract.log"
echo "handoff: wrote $output/$level.spef"

# Write the constraints of each mode as sign-off reads them
# The functional mode holds scan_en at 0 ahead of the level's own file.
cat "$constraints/func_mode.sdc" "$constraints/$level.func.sdc" > "$output/$level.func.sdc" || exit 1
echo "handoff: wrote $output/$level.func.sdc from func_mode.sdc and $level.func.sdc"
cp "$constraints/$level.shift.sdc" "$output/$level.shift.sdc" || exit 1
echo "handoff: wrote $output/$level.shift.sdc from $level.shift.sdc"

echo "handoff: $stepping $level done, $(ls "$output" | wc -l) files in $output"
