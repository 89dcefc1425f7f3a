#!/usr/bin/env bash
# ==============================================================================
# stamp.sh
# Keep ORFS stage results by input content
# ==============================================================================

# ORFS decides by file dates, and a fresh checkout dates every source anew.
# Each stage's results are kept while a hash of its inputs, and of those of
# every earlier stage, is unchanged: they are then dated after the sources
# and before anything that the run writes.
# A changed hash removes that stage's results and all later ones.

set -euo pipefail

results=$1
action=${2:-check}
stage_name=${3:-}

stages=(synth floorplan place cts grt route eco vt final)
patterns=("1_*" "2_*" "3_*" "4_*" "5_1_* route.guide" "5_2_* 5_3_* 5_route.sdc" "5_4_* 5_route.odb" "5_5_*" "6_*")

inputs_synth="rtl/*.v constraints/flow.sdc flow/config.mk build/cells/dont_use.txt"
inputs_floorplan="flow/floorplan.tcl flow/pins.tcl flow/pin_order.cfg flow/pdn.tcl flow/scan_swap.tcl"
inputs_place="flow/scan_stitch.tcl flow/supplies.tcl flow/repair.mk"
inputs_cts="flow/pre_cts.tcl flow/post_cts.tcl"
inputs_grt="flow/global_route.tcl"
inputs_route="flow/route.mk"
inputs_eco="flow/eco.tcl"
inputs_vt="flow/eco_vt.tcl"
inputs_final="flow/final_rc.tcl"

cumulative=""
stage_hash() {
    local name=$1
    local list_name="inputs_$name"
    local files=""
    [ -z "${!list_name}" ] || files=$(ls ${!list_name} 2>/dev/null || true)
    cumulative=$( { echo "$cumulative"; [ -z "$files" ] || sha1sum $files; } | sha1sum | cut -c1-40)
}

mkdir -p "$results"

# ORFS makes the final report's log the target of that step, so a stage's
# logs are dated with its results, or the report would run again.
logs=${results/\/results\//\/logs\/}
[ "$logs" != "$results" ] && [ -d "$logs" ] || logs=""

# Results are dated a few seconds in the past, a second a stage, and must
# still be newer than every input, so wait while the newest input is that
# recent.
all_inputs="$inputs_synth $inputs_floorplan $inputs_place $inputs_cts $inputs_grt $inputs_route $inputs_eco $inputs_vt $inputs_final"
newest=$(stat -c %Y $(ls $all_inputs 2>/dev/null) | sort -n | tail -n 1)
span=${#stages[@]}
now=$(date +%s)
if [ "$now" -lt $((newest + span + 1)) ]; then
    sleep $((newest + span + 1 - now))
    now=$(date +%s)
fi
stale=0

# Files of a stage by its name patterns
stage_files() {
    local expression=()
    for pattern in $1; do
        [ ${#expression[@]} -eq 0 ] || expression+=(-o)
        expression+=(-name "$pattern")
    done
    find "$results" ${logs:+"$logs"} -maxdepth 1 \( "${expression[@]}" \)
}

for index in "${!stages[@]}"; do
    name=${stages[$index]}
    stage_hash "$name"
    stamp=$results/.stamp_$name

    if [ "$action" = record ]; then
        if [ "$name" = "$stage_name" ]; then
            echo "$cumulative" > "$stamp"
            exit 0
        fi
        continue
    fi

    if [ $stale -eq 0 ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$cumulative" ]; then
        stage_files "${patterns[$index]}" | xargs -r touch -d "@$((now - span + index))"
        if [ "$name" = synth ]; then
            # ORFS writes these ahead of synthesis and makes it depend on them
            for early in clock_period.txt mem.json; do
                [ ! -e "$results/$early" ] || touch -d "@$((now - span - 1))" "$results/$early"
            done
        fi
    else
        stale=1
        rm -f "$stamp"
        stage_files "${patterns[$index]}" | xargs -r rm -f
        [ "$name" != synth ] || rm -f "$results/clock_period.txt" "$results/mem.json"
    fi
done
