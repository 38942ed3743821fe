#!/bin/bash
# ----------------------------------------------------------------------
# run_cases.sh
# Own checks against the bad inputs of tests/cases
# ----------------------------------------------------------------------

set -u
cases=tests/cases
scratch=$BUILD/cases
passed=0
failed=0
mkdir -p "$scratch"

# A case passes when its command fails with the expected message
expect() {
    local name=$1 message=$2
    shift 2
    local log=$scratch/$name.log
    if "$@" > "$log" 2>&1; then
        echo "case $name: MISS, the check passed"
        failed=$((failed + 1))
    elif grep -q -- "$message" "$log"; then
        echo "case $name: seen failing ($(grep -m1 -- "$message" "$log"))"
        passed=$((passed + 1))
    else
        echo "case $name: MISS, failed without '$message', see $log"
        failed=$((failed + 1))
    fi
}

# Flow through global placement
# Each case has a build folder of its own that starts from the netlist.
flow_case() {
    local name=$1 message=$2 target=$3
    shift 3
    rm -rf "$scratch/$name" && mkdir -p "$scratch/$name"
    cp -r "$BUILD"/1_synth.v "$BUILD"/1_synth.stamp "$BUILD"/1_synth_stages "$scratch/$name/"
    expect "$name" "$message" make --no-print-directory BUILD="$scratch/$name" "$@" "$target"
}

flow_case sdc_unmatched "match nothing" floorplan SDC_FUNC=$cases/sdc_unmatched.sdc
flow_case sdc_unconstrained "unconstrained endpoints" floorplan SDC_FUNC=$cases/sdc_unconstrained.sdc
sed -f $cases/macro_overlap.def.sed "$FP_RELEASE_DEF" > "$scratch/macro_overlap.def"
flow_case macro_overlap "illegal placements" floorplan FP_RELEASE_DEF="$scratch/macro_overlap.def"
expect supply_open "unconnected supply" env RESULTS="$BUILD" REPORTS="$scratch" $LAYOUT $cases/supply_open.tcl

# Placed design against its targets
for sed_file in $cases/layout_*.sed; do
    name=$(basename "$sed_file" .sed)
    def=$BUILD/placed.def
    settings=flow/settings.mk
    case $name in
        *.def) def=$scratch/$name && sed -f "$sed_file" "$BUILD/placed.def" > "$def" ;;
        *.settings) settings=$scratch/$name.mk && sed -f "$sed_file" flow/settings.mk > "$settings" ;;
    esac
    expect "$name" "check_layout: FAIL" python3 checks/check_layout.py --def "$def" \
        --floorplan "$REPORTS/2_floorplan.json" --settings "$settings" $CHECK_LAYOUT_INPUTS
done

# RTL against the checks on internal state
# Only the first run of the bench is made, which meets the fault early.
sed -f $cases/internal_replay_busy.sv.sed rtl/rrq_replay_queue.sv > "$scratch/rrq_replay_queue.sv"
rtl_files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
expect internal_replay_busy "replay queue busy flag 0 with entries" make --no-print-directory check-internal \
    RTL_FILES="${rtl_files/rtl\/rrq_replay_queue.sv/$scratch/rrq_replay_queue.sv}" \
    CHECK_WORK="$scratch/internal_replay_busy" INTERNAL_RUNS=1

echo "cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
