#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh
# Scan shift simulation of a netlist
# ============================================================================

# Usage: scan_shift.sh [--case SCRIPT] NETLIST
# NETLIST is a database (.odb) or a Verilog netlist. Exit 0 on PASS, 1 on
# FAIL, 2 when the check cannot run.

set -u
cd "$(dirname "$0")/../.."
root=$PWD

case_script=""
if [ "${1:-}" = "--case" ]; then
    case_script=$(realpath -m "$2")
    shift 2
fi
if [ $# -ne 1 ]; then
    echo "usage: $0 [--case SCRIPT] NETLIST" >&2
    exit 2
fi
netlist=$(realpath -m "$1")

flow_home=${FLOW_HOME:-/opt/orfs/flow}
simulator=${SCAN_SIMULATOR:-verilator}
threads=${SCAN_THREADS:-2}

label=$(basename "${netlist%.*}")
[ -n "$case_script" ] && label="$label-$(basename "${case_script%.*}")"
work=$(realpath -m "${OWNCHECK_DIR:-build/owncheck}")/scan/$label
rm -rf "$work"
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

cannot_run() {
    echo "scan-shift: FAIL, $1 (log $2)"
    tail -n 20 "$2" | sed 's/^/  | /'
    exit 2
}

step() {
    local name=$1 limit=$2
    shift 2
    local start=$SECONDS
    timeout "$limit" "$@" >"$work/$name.log" 2>&1 || cannot_run "$name failed" "$work/$name.log"
    echo "$name: $((SECONDS - start)) s" >>"$work/times.txt"
}

orfs=(make --no-print-directory -C "$flow_home"
      DESIGN_CONFIG="$root/flow/config.mk"
      WORK_HOME="$work/flow"
      NUM_CORES="$threads")

[ -f "$netlist" ] || { echo "scan-shift: FAIL, no netlist $netlist"; exit 2; }
[ -z "$case_script" ] || [ -f "$case_script" ] || { echo "scan-shift: FAIL, no case $case_script"; exit 2; }
echo "scan-shift on $netlist${case_script:+ with $(basename "$case_script")} ($simulator)"

# ----------------------------------------------------------------------------
# Cell models and netlist
# ----------------------------------------------------------------------------

SF_CELL_MODELS=$work/cells.v \
    step models 300 "${orfs[@]}" run-yosys RUN_YOSYS_ARGS="-q -c $root/tests/scan/cell_models.tcl"

case $netlist in
    *.odb)
        SF_ODB=$netlist SF_NETLIST_OUT=$work/netlist.v \
            step netlist 300 "${orfs[@]}" run RUN_SCRIPT="$root/tests/scan/write_netlist.tcl" RUN_LOG_NAME_STEM=netlist ;;
    *)
        cp "$netlist" "$work/netlist.v" ;;
esac

if [ -n "$case_script" ]; then
    mv "$work/netlist.v" "$work/netlist_clean.v"
    SF_NETLIST=$work/netlist_clean.v SF_CASE=$case_script SF_NETLIST_OUT=$work/netlist.v \
        step case 300 "${orfs[@]}" run RUN_SCRIPT="$root/tests/scan/apply_case.tcl" RUN_LOG_NAME_STEM=case
fi

# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

SF_NETLIST=$work/netlist.v SF_TRACE_DIR=$work \
    step trace 600 "${orfs[@]}" run RUN_SCRIPT="$root/tests/scan/trace_chains.tcl" RUN_LOG_NAME_STEM=trace
[ -s "$work/trace.txt" ] && [ -s "$work/chains.vh" ] || cannot_run "trace wrote no result" "$work/trace.log"

# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------

sources=("$root/tests/scan/scan_shift_tb.v" "$work/cells.v" "$root/tests/scan/fakeram_stubs.v" "$work/netlist.v")
case $simulator in
    verilator)
        # Two-state: unknown states start random, so an unflushed bit shows
        # up as a mismatch against the pattern.
        step build 1800 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
            --x-assign unique --x-initial unique \
            --top-module scan_shift_tb -I"$work" --Mdir "$work/verilator" -j "$threads" \
            -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" "${sources[@]}"
        step shift 600 "$work/verilator/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+11 ;;
    icarus)
        step build 600 iverilog -g2005 -o "$work/shift.vvp" -s scan_shift_tb -I"$work" "${sources[@]}"
        step shift 1800 vvp -n "$work/shift.vvp" ;;
    *)
        echo "scan-shift: FAIL, unknown simulator $simulator"
        exit 2 ;;
esac
grep -q '^SHIFT [0-9]* cycles' "$work/shift.log" || cannot_run "simulation ended early" "$work/shift.log"

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

chains=$(grep -c '^[0-9]' "$work/trace.txt")
failed=()
printf '%-5s  %6s  %7s  %-8s  %-6s  %s\n' chain flops buffers inverted shift trace
for ((chain = 0; chain < chains; chain++)); do
    read -r _ length inverters buffers inverted status < <(grep "^$chain " "$work/trace.txt")
    shift_line=$(grep -E "^SHIFT chain +$chain " "$work/shift.log")
    verdict=$(awk '{print $4}' <<<"$shift_line")
    if [ "$status" != traced ]; then
        length=-
        buffers=-
        inverted=-
    elif [ "$inverted" = 1 ]; then
        inverted=yes
    else
        inverted=no
    fi
    [ "$inverters" = 0 ] || [ "$length" = - ] || inverted="$inverted ($inverters inverters)"
    printf '%-5s  %6s  %7s  %-8s  %-6s  %s\n' "$chain" "$length" "$buffers" "$inverted" "${verdict:-none}" "$status"
    if [ "$status" != traced ] || [ "$verdict" != PASS ]; then
        failed+=("$chain")
        [ "$verdict" = FAIL ] && echo "       ${shift_line#*FAIL  }"
    fi
done
flops=$(grep '^flops' "$work/trace.txt")
echo "${flops/flops/flops:}"
echo "$(sed -n 's/^SHIFT \([0-9]* cycles at 100 MHz\).*/\1/p' "$work/shift.log"), $(paste -sd, "$work/times.txt" | sed 's/,/, /g')"

problems=()
if [ ${#failed[@]} -gt 0 ]; then
    list=$(printf '%s, ' "${failed[@]}")
    problems+=("chain ${list%, }")
fi
grep -q ' 0 off chains, 0 without scan$' "$work/trace.txt" || problems+=("flops off the chains")
[ "$chains" -eq 16 ] || problems+=("$chains chains traced instead of 16")

if [ ${#problems[@]} -eq 0 ]; then
    echo "scan-shift: PASS, $chains of $chains chains"
    exit 0
fi
message=$(printf '%s; ' "${problems[@]}")
echo "scan-shift: FAIL, ${message%; }"
exit 1
