#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh
# Integration checks run by make ci
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."

# make ci exports the default level's variables; each step names its own level.
unset LEVEL LEVEL_BUILD LEVEL_DIR SETTINGS SDC DESIGN_JSON MAKEFLAGS MFLAGS MAKELEVEL

log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"

# ---- one check --------------------------------------------------------------
# A check writes its log and a status file; a missing status counts as failed.
check() {
    local name=$1
    shift
    local start=$(date +%s)
    if "$@" > "$log_dir/$name.log" 2>&1; then
        echo pass > "$log_dir/$name.status"
    else
        echo fail > "$log_dir/$name.status"
    fi
    echo "$(cat "$log_dir/$name.status") $name ($(( $(date +%s) - start )) s)"
}

# ---- function: lock, design, bench, mutants and coverage ------------------
function_top() {
    signoff run signoff/l1d_top.toml --only lock,design,bench,mutants,coverage -j 6 --out build/signoff/ci_top
}
function_bank() {
    signoff run signoff/l1d_bank.toml --only lock,design,bench,mutants,coverage -j 3 --out build/signoff/ci_bank
}

# ---- flow: l1d_bank through placement, then l1d_top synthesis ---------------
# The top's synthesis reads the partition's views, so it follows the bank.
flow_bank() {
    make --no-print-directory ci-flow &&
    make --no-print-directory LEVEL=l1d_bank place &&
    make --no-print-directory LEVEL=l1d_bank check-floorplan CHECK_DB=build/l1d_bank/4_place.odb
}
flow_top() {
    flow_bank && make --no-print-directory LEVEL=l1d_top ABSTRACT_STAGE=4_place synth
}

# ---- early sign-off of each level -------------------------------------------
# Called directly, so that no make runs beside the bad cases' makes on one level.
early_bank() {
    signoff run signoff/l1d_bank.toml -j 4 --early build/l1d_bank/4_place.odb --out build/signoff/ci_bank_early
}
early_top() {
    signoff run signoff/l1d_top.toml -j 4 --early build/l1d_top/1_synth.v --out build/signoff/ci_top_early
}

# ---- four-state reset of the RTL, and the lost reset seen to fail ------------
reset_rtl() {
    make --no-print-directory reset-sim &&
    make --no-print-directory reset-sim-bad
}

# ---- each check seen to fail on a bad input ---------------------------------
bad_cases() {
    make --no-print-directory ci-flow-bad &&
    make --no-print-directory check-floorplan-bad
}

# The long groups run side by side; the rest need the flow's databases.
check function_top function_top &
check function_bank function_bank &
check flow_top flow_top &
check reset_rtl reset_rtl &
wait
check early_bank early_bank &
check early_top early_top &
check bad_cases bad_cases &
wait

# ---- summary ----------------------------------------------------------------
passed=0
failed=0
for name in function_top function_bank flow_top reset_rtl early_bank early_top bad_cases; do
    if [ "$(cat "$log_dir/$name.status" 2>/dev/null)" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "---- $name: last lines of $log_dir/$name.log"
        tail -n 20 "$log_dir/$name.log" 2>/dev/null
    fi
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
