#!/usr/bin/env bash
# ============================================================================
# run_own_checks.sh
# Own checks on their good and bad cases
# ============================================================================

set -u
cd "$(dirname "$0")/.."

python="${PYTHON_EXE:-python3}"
cells="${CELLS_DIR:-build/cells}"
cases=tests/cases
passed=0
failed=0

expect() {
    local want=$1 label=$2
    shift 2
    "$@" >"$log" 2>&1
    local got=$?
    if [ "$got" -eq "$want" ]; then
        passed=$((passed + 1))
        echo "ok    $label (exit $got)"
    else
        failed=$((failed + 1))
        echo "FAIL  $label: exit $got, expected $want"
        sed 's/^/      /' "$log"
    fi
}

expect_line() {
    local want=$1 label=$2 file=$3 line=$4
    if grep -qxF -- "$line" "$file" 2>/dev/null; then got=0; else got=1; fi
    expect "$want" "$label" test "$got" -eq 0
}

# Exit 1 with a given line in the output: a check that fails for the named fault
expect_named() {
    local label=$1 line=$2
    shift 2
    "$@" >"$log" 2>&1
    local got=$?
    if [ "$got" -eq 1 ] && grep -qF -- "$line" "$log"; then
        passed=$((passed + 1))
        echo "ok    $label (exit 1, $line)"
    else
        failed=$((failed + 1))
        echo "FAIL  $label: exit $got, expected 1 and \"$line\""
        sed 's/^/      /' "$log"
    fi
}

log=$(mktemp)
trap 'rm -f "$log"' EXIT

# ----------------------------------------------------------------------------
# Cell list
# ----------------------------------------------------------------------------

expect 0 "cell list from the kit" "$python" scripts/cell_list.py "$cells"
expect 2 "cell list from a missing kit" "$python" scripts/cell_list.py "$cells.missing_kit" --kit /nonexistent/asap7
expect 1 "missing kit leaves no output" test -e "$cells.missing_kit"

expect_line 0 "AO221x1 approved"             "$cells/approved.txt" AO221x1_ASAP7_75t_R
expect_line 1 "AO32x1 removed"               "$cells/approved.txt" AO32x1_ASAP7_75t_R
expect_line 1 "A2O1A1Ixp33 removed"          "$cells/approved.txt" A2O1A1Ixp33_ASAP7_75t_L
expect_line 1 "NAND2x1p5 removed"            "$cells/approved.txt" NAND2x1p5_ASAP7_75t_R
expect_line 1 "ICGx2p67DC removed"           "$cells/approved.txt" ICGx2p67DC_ASAP7_75t_L
expect_line 0 "FILLERxp5 kept"               "$cells/approved.txt" FILLERxp5_ASAP7_75t_R
expect_line 1 "DFFHQx4 removed"              "$cells/approved.txt" DFFHQx4_ASAP7_75t_L
expect_line 1 "SLVT scan flop removed"       "$cells/approved.txt" SDFHx1_ASAP7_75t_SL
expect_line 1 "SLVT clock gate removed"      "$cells/approved.txt" ICGx2_ASAP7_75t_SL
expect_line 0 "LVT clock gate approved"      "$cells/approved.txt" ICGx2_ASAP7_75t_L
expect_line 0 "SLVT logic approved"          "$cells/approved.txt" XOR2x2_ASAP7_75t_SL
expect_line 0 "AO32x1 in the don't-use list" "$cells/dont_use.txt" AO32x1_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Cell check
# ----------------------------------------------------------------------------

check() { "$python" scripts/check_cells.py --approved "$cells/approved.txt" "$@"; }

expect 0 "clean netlist"              check $cases/cells_clean.v
expect 0 "clean DEF"                  check $cases/cells_clean.def
expect 1 "AO32 in a netlist"          check $cases/cells_ao32.v
expect 1 "SLVT flop in a netlist"     check $cases/cells_slvt_flop.v
expect 1 "SLVT clock gate in a DEF"   check $cases/cells_slvt_icg.def
expect 1 "SLVT share above 28 %"      check $cases/cells_slvt_share.v
expect 2 "truncated netlist"          check $cases/cells_unreadable.v
expect 2 "missing netlist"            check $cases/cells_missing.v
expect 2 "missing approved list"      "$python" scripts/check_cells.py --approved "$cells/none.txt" $cases/cells_clean.v

# ----------------------------------------------------------------------------
# Four-state check after reset
# ----------------------------------------------------------------------------

expect 0 "RTL outputs known after reset"   tests/xcheck/xcheck.sh rtl
expect_named "credit count without reset"  "xcheck: FAIL, req_ready" \
    tests/xcheck/xcheck.sh --patch $cases/xcheck_no_credit_reset.patch rtl
expect 2 "xcheck of a missing netlist"     tests/xcheck/xcheck.sh build/missing_netlist.v
expect 2 "scan shift of a missing database" tests/scan/scan_shift.sh build/missing_database.odb

# ----------------------------------------------------------------------------
# Netlists of the flow
# ----------------------------------------------------------------------------

# Each scan shift run builds the netlist in Verilator for about two minutes,
# so these run only when asked for, after the flow has placed the design.
results="${FLOW_RESULTS:-build/flow/results/asap7/snoop_filter/base}"

# Placed-design check on a database changed by a case script. make exits 2
# for any failed recipe, so a failure is returned as 1 and told apart from a
# crash by the FAIL line that expect_named looks for.
check_placed() {
    make --no-print-directory -C "${FLOW_HOME:-/opt/orfs/flow}" \
        DESIGN_CONFIG="$PWD/flow/config.mk" \
        WORK_HOME="$(realpath -m "${OWNCHECK_DIR:-build/owncheck}")/placed" \
        run RUN_SCRIPT="$PWD/flow/check_placed.tcl" RUN_LOG_NAME_STEM=check_placed \
        CHECK_ODB="$(realpath -m "$1")" CHECK_CASE="$(realpath -m "$2")" || return 1
}
if [ "${OWN_CHECKS_NETLISTS:-0}" = 1 ]; then
    expect 0 "synthesized netlist outputs known after reset" tests/xcheck/xcheck.sh "$results/1_2_yosys.v"
    expect 0 "scan shift on the placed database" tests/scan/scan_shift.sh "$results/3_place.odb"
    expect_named "chain 6 with an SI on the wrong net" "scan-shift: FAIL, chain 6;" \
        tests/scan/scan_shift.sh --case $cases/scan_si_wrong_net.tcl "$results/3_place.odb"
    expect_named "chain 9 with a scan enable tied low" "scan-shift: FAIL, chain 9" \
        tests/scan/scan_shift.sh --case $cases/scan_se_tied_low.tcl "$results/3_place.odb"
    expect_named "scan_out on its last flop's net" "FAIL  port_buffers" \
        check_placed "$results/3_place.odb" $cases/scan_out_shared_net.tcl
    expect_named "group crossing without an SI branch" "FAIL  scan_groups" \
        check_placed "$results/3_place.odb" $cases/scan_si_no_branch.tcl
    expect_named "scan-enable pin off the planned tree" "FAIL  scan_enable" \
        check_placed "$results/3_place.odb" $cases/scan_en_off_tree.tcl
else
    echo "skip  netlist checks (OWN_CHECKS_NETLISTS=1 runs them)"
fi

echo "own checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
