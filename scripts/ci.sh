#!/usr/bin/env bash
# CI checks of ctd
# Three lanes run side by side: the function checks (model, bench, mutants, assertions, simulations of the RTL),
# the implementation checks (synthesis, global placement and the checks on it) and the tests of release 1.7's
# changes with the random-start test. Each lane runs its checks in order, keeps a log for each and records its
# outcome; the totals come at the end.
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
rm -f "$log_dir"/*.result

# Run one check, keep its log and record its outcome in the lane's result file
check() {
    local name=$1
    shift
    local start=$SECONDS
    echo "ci: $name: $*"
    if "$@" > "$log_dir/$name.log" 2>&1; then
        echo "PASS $name $((SECONDS - start))" >> "$log_dir/$lane.result"
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        echo "FAIL $name $((SECONDS - start))" >> "$log_dir/$lane.result"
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

# Files that the lanes share are made first: the cell lists, the SRAM timing view and the patched testbench
lane=setup
check prerequisites make cells build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib bench-sources

function_lane() {
lane=function
# Model, generated cases and tables
check model python3 -m pytest -q tests
check cases python3 model/gen_cases.py --check
check tables python3 scripts/gen_sine_table.py --check
check lef make compare-lef compare-lef-fault

# Specification checks on the sources, bench and mutants
check function signoff_check build/signoff/ci-function --only lock,design,bench,coverage,mutants
check assertions make assertions assertion-faults

# Counter clear: model tests run above; the unit testbench, the counters run, both failing on release 1.1's RTL,
# and the targeted mutants
check counters make counters-unit counters-unit-release
check counter-mutants make counter-mutants
check lane-schedule make lane-schedule-test

# SRAM clock gates: bound assertions over every bench run, and the power table's refusal of a bad report
check gate-assertions make gate-assertions
check gate-assertion-scan make gate-assertion-scan
check xcheck make xcheck
check power-table-fault bash -c 'out=$($PYTHON_EXE scripts/power_table.py tests/cases/power_table_bad 2>&1); status=$?;
    echo "$out"; [ "$status" -eq 1 ] && grep -q "5 fields, expected 6" <<< "$out"'

}

implementation_lane() {
lane=implementation
# Synthesis and the flow through global placement, with its checks
check global-place make global-place
check equivalence make equivalence
check early signoff_check build/signoff/ci-early --early build/flow/3_place.def
check floorplan python3 scripts/check_floorplan.py --def build/flow/3_place.def
check cells python3 scripts/cell_list.py check build/synth/ctd.v build/flow/3_place.def
check scan-shift make scan-shift
check spare-faults make spare-faults
}

release_lane() {
lane=release
# Release 1.7: the cancellation of a chirp with a constant spectral phase and the refused access met by a core
# reset, each passing on rtl/ and failing on release 1.6's RTL, and the random-start test from seed 5
check bench-faults make bench-faults
check random-starts make random-starts-short
}

start=$SECONDS
function_lane > "$log_dir/lane_function.log" 2>&1 &
function_pid=$!
implementation_lane > "$log_dir/lane_implementation.log" 2>&1 &
implementation_pid=$!
release_lane > "$log_dir/lane_release.log" 2>&1 &
release_pid=$!
wait "$function_pid" "$implementation_pid" "$release_pid"
for name in function implementation release; do
    echo
    echo "ci: lane $name"
    cat "$log_dir/lane_$name.log"
done

# Totals; a lane that recorded nothing for a check it should have run shows as a missing result
echo
expected="prerequisites model cases tables lef function assertions counters counter-mutants lane-schedule
    gate-assertions gate-assertion-scan power-table-fault xcheck global-place equivalence early floorplan cells scan-shift spare-faults
    bench-faults random-starts"
passed=0
failed=0
for name in $expected; do
    if grep -qx "PASS $name [0-9]*" "$log_dir"/*.result 2>/dev/null; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "failed: $name"
    fi
done
echo "ci: the lanes took $((SECONDS - start)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
