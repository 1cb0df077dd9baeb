#!/usr/bin/env bash
# CI checks of ctd
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
log_dir=build/ci
mkdir -p "$log_dir"

# Run one check, keep its log and count it
check() {
    local name=$1
    shift
    local start=$SECONDS
    echo "ci: $name: $*"
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log_dir/$name.log:"
        tail -n 30 "$log_dir/$name.log" | sed 's/^/    /'
    fi
}

# Run the sign-off command on a part of the checks; FAIL and ERROR exit non-zero
signoff_check() {
    local out=$1
    shift
    signoff run signoff/ctd.toml --out "$out" "$@"
}

# Model, generated cases and tables
check model python3 -m pytest -q tests
check cases python3 model/gen_cases.py --check
check tables python3 scripts/gen_sine_table.py --check
check lef make compare-lef compare-lef-fault

# Specification checks on the sources, bench and mutants
check function signoff_check build/signoff/ci-function --only lock,design,bench,coverage,mutants
check transactions make compare-transactions
check assertions make assertions assertion-faults

# Counter clear: model tests run above; the unit testbench, the counters run, both failing on release 1.1's RTL,
# and the targeted mutants
check counters make counters-unit counters-unit-release
check counter-mutants make counter-mutants
check lane-schedule make lane-schedule-test

# SRAM clock gates: bound assertions over every bench run, and the power table's refusal of a bad report
check gate-assertions make gate-assertions
check power-table-fault bash -c 'out=$($PYTHON_EXE scripts/power_table.py tests/cases/power_table_bad 2>&1); status=$?;
    echo "$out"; [ "$status" -eq 1 ] && grep -q "5 fields, expected 6" <<< "$out"'

# Synthesis and the flow through global placement, with its checks
check global-place make global-place
check equivalence make equivalence
check early signoff_check build/signoff/ci-early --early build/flow/3_place.def
check floorplan python3 scripts/check_floorplan.py --def build/flow/3_place.def
check cells python3 scripts/cell_list.py check build/synth/ctd.v build/flow/3_place.def
check scan-shift make scan-shift
check xcheck make xcheck

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
