#!/bin/bash
# Cloquet-MQE hand-off listing

set -u
folder=${1:?usage: scripts/handoff_list.sh FOLDER}
corners=${HANDOFF_CORNERS:-slow typical fast}
modes=${HANDOFF_MODES:-func shift}

# Name the expected files
names=()
notes=()
expect() {
    names+=("$1")
    notes+=("$2")
}
for level in mqe_top mqe_slice; do
    expect $level.gds "layout"
    expect $level.lef "abstract"
    for corner in $corners; do
        expect ${level}_$corner.lib "timing view at the $corner corner"
    done
    expect $level.v "netlist"
    expect $level.spef "parasitics for every corner, since the platform has one extraction corner"
    for mode in $modes; do
        expect ${level}_$mode.sdc "constraints in $mode mode"
    done
    expect ${level}_fast_earliest.txt "earliest clock-to-output of each output at the fast corner"
done
for mode in func shift; do
    for corner in slow fast; do
        expect reports/flat_timing_${mode}_$corner.rpt "flat timing and slice port budgets in $mode mode at $corner"
        expect reports/flat_paths_${mode}_$corner.rpt "worst paths of each path group in $mode mode at $corner"
    done
done
expect reports/clock_report.rpt "clock insertion and budget in func mode at slow"
for run in func_fast shift_slow shift_fast; do
    expect reports/clock_report_$run.rpt "clock insertion in ${run%_*} mode at ${run#*_}"
done
expect reports/clock_tables.rst "the clock budget and each group's insertion at SS and FF in both modes, as tables"

# List every expected file, then the rest of the folder
width=4
for name in "${names[@]}"; do
    [ ${#name} -gt $width ] && width=${#name}
done
row() {
    printf "  %12s  %-${width}s  %s\n" "$1" "$2" "${3:-}"
}
echo "handoff: files in $folder"
row bytes file contents
missing=()
for index in "${!names[@]}"; do
    name=${names[$index]}
    path=$folder/$name
    if [ ! -f "$path" ]; then
        row missing "$name" "${notes[$index]}"
        missing+=("$name is missing")
        continue
    fi
    size=$(stat -c %s "$path")
    note=${notes[$index]}
    if [ "$size" -eq 0 ]; then
        missing+=("$name is empty")
    elif [[ $name == *.rpt && $name != */flat_paths_* ]]; then
        note="$note ($(tail -n 1 "$path"))"
    fi
    row "$size" "$name" "$note"
done
if [ -d "$folder" ]; then
    while IFS= read -r path; do
        name=${path#$folder/}
        [[ " ${names[*]} " == *" $name "* ]] && continue
        row "$(stat -c %s "$path")" "$name"
    done < <(find "$folder" -type f | sort)
fi

# Fail on a missing or empty view
if [ ${#missing[@]} -gt 0 ]; then
    for line in "${missing[@]}"; do
        echo "handoff: $line in $folder" >&2
    done
    exit 1
fi
echo "handoff: all ${#names[@]} expected files present in $folder"
