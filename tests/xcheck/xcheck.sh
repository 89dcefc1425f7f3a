#!/usr/bin/env bash
# ============================================================================
# xcheck.sh
# Four-state check of the outputs after reset
# ============================================================================

# Usage: xcheck.sh [--patch FILE] rtl|NETLIST
# rtl takes the RTL files of design.json, and a patch is applied to a copy of
# them. NETLIST is a Verilog netlist or a database (.odb). Exit 0 on PASS, 1 on FAIL, 2 when the check cannot run.

set -u
cd "$(dirname "$0")/../.."
root=$PWD

patch_file=""
if [ "${1:-}" = "--patch" ]; then
    patch_file=$(realpath -m "$2")
    shift 2
fi
if [ $# -ne 1 ]; then
    echo "usage: $0 [--patch FILE] rtl|NETLIST" >&2
    exit 2
fi
design=$1

flow_home=${FLOW_HOME:-/opt/orfs/flow}

if [ "$design" = rtl ]; then
    label=rtl
else
    design=$(realpath -m "$design")
    label=$(basename "${design%.*}")
fi
[ -n "$patch_file" ] && label="$label-$(basename "${patch_file%.*}")"
work=$(realpath -m "${OWNCHECK_DIR:-build/owncheck}")/xcheck/$label
rm -rf "$work"
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

cannot_run() {
    echo "xcheck: FAIL, $1${2:+ (log $2)}"
    [ -n "${2:-}" ] && tail -n 20 "$2" | sed 's/^/  | /'
    exit 2
}

step() {
    local name=$1 limit=$2
    shift 2
    local start=$SECONDS
    timeout "$limit" "$@" >"$work/$name.log" 2>&1 || cannot_run "$name failed" "$work/$name.log"
    echo "$name: $((SECONDS - start)) s" >>"$work/times.txt"
}

echo "xcheck on ${design}${patch_file:+ with $(basename "$patch_file")} (Icarus)"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The clock gate cell is needed by the RTL as well.
SF_CELL_MODELS=$work/cells.v \
    step models 300 make --no-print-directory -C "$flow_home" \
    DESIGN_CONFIG="$root/flow/config.mk" WORK_HOME="$work/flow" NUM_CORES=2 \
    run-yosys RUN_YOSYS_ARGS="-q -c $root/tests/scan/cell_models.tcl"

if [ "$design" = rtl ]; then
    mapfile -t files < <(awk '/"files"/ {inside = 1; next} inside && /\]/ {exit}
                              inside {gsub(/[",[:space:]]/, ""); print}' design.json)
    [ ${#files[@]} -gt 0 ] || cannot_run "design.json lists no RTL file"
    if [ -n "$patch_file" ]; then
        [ -f "$patch_file" ] || cannot_run "no patch $patch_file"
        mkdir -p "$work/copy"
        cp --parents "${files[@]}" "$work/copy/"
        step patch 60 patch -d "$work/copy" -p1 --no-backup-if-mismatch -i "$patch_file"
        files=("${files[@]/#/$work/copy/}")
    fi
else
    [ -z "$patch_file" ] || cannot_run "a patch applies to the RTL only"
    [ -f "$design" ] || cannot_run "no netlist $design"
    files=("$design")
    if [[ $design == *.odb ]]; then
        SF_ODB=$design SF_NETLIST_OUT=$work/netlist.v \
            step netlist 300 make --no-print-directory -C "$flow_home" \
            DESIGN_CONFIG="$root/flow/config.mk" WORK_HOME="$work/flow" NUM_CORES=2 \
            run RUN_SCRIPT="$root/tests/scan/write_netlist.tcl" RUN_LOG_NAME_STEM=netlist
        files=("$work/netlist.v")
    fi
fi

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

step build 600 iverilog -g2012 -o "$work/xcheck.vvp" -s xcheck_tb \
    tests/xcheck/sf_tb_pkg_stub.sv tb/models/*.sv "$work/cells.v" "${files[@]}" \
    tests/xcheck/xcheck_tb.v
timeout 1200 vvp -n "$work/xcheck.vvp" >"$work/simulation.log" 2>&1
echo "simulation: $? exit" >>"$work/times.txt"

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

grep -E '^XCHECK [a-z_]+ unknown' "$work/simulation.log" | sed 's/^XCHECK /first unknown: /'
grep -E '^(FATAL|ERROR|Error)' "$work/simulation.log" | head -n 5
result=$(grep -E '^XCHECK [0-9]+ core cycles' "$work/simulation.log")
if [ -z "$result" ]; then
    unknown=$(grep -E '^XCHECK [a-z_]+ unknown' "$work/simulation.log" | awk '{print $2}' | paste -sd' ')
    echo "xcheck: FAIL, ${unknown:+$unknown unknown, }simulation ended early (log $work/simulation.log)"
    exit 1
fi
grep -E '^XCHECK [a-z_]+  (PASS|FAIL)' "$work/simulation.log" |
    awk '{printf "%-15s %-5s %s\n", $2, $3, substr($0, index($0, $3) + 6)}'
echo "${result#XCHECK }"

failed=$(grep -E '^XCHECK [a-z_]+  FAIL' "$work/simulation.log" | awk '{print $2}' | paste -sd' ')
if [ -z "$failed" ]; then
    echo "xcheck: PASS, no unknown output after reset"
    exit 0
fi
echo "xcheck: FAIL, $failed"
exit 1
