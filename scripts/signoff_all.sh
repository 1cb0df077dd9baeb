#!/usr/bin/env bash
# Full build and sign-off of ctd
set -uo pipefail
cd "$(dirname "$0")/.."

make_command=${MAKE:-make}
signoff_command=${SIGNOFF:-signoff}
flow_dir=${FLOW_DIR:-build/flow}
synth_dir=${SYNTH_DIR:-build/synth}
signoff_out=${SIGNOFF_OUT:-build/signoff/ctd}
log_dir=${SIGNOFF_LOGS:-build/signoff_all}
mkdir -p "$log_dir"

results=()
failed=0
layout_built=1

# Run one step, keep its log and record the outcome
step() {
    local name=$1
    shift
    local start=$SECONDS
    local log=$log_dir/$name.log
    echo "signoff_all: $name: $*"
    "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    local time
    time=$(printf '%d:%02d' $(( (SECONDS - start) / 60 )) $(( (SECONDS - start) % 60 )))
    if [ "$status" -eq 0 ]; then
        results+=("PASS  $(printf '%-20s' "$name") $time")
    else
        failed=$((failed + 1))
        results+=("FAIL  $(printf '%-20s' "$name") $time, exit $status, log $log")
    fi
    echo "signoff_all: $name ended with exit $status after $time"
    return "$status"
}

# Record a step that could not run
not_run() {
    failed=$((failed + 1))
    results+=("FAIL  $(printf '%-20s' "$1") not run: $2")
    echo "signoff_all: $1 not run: $2"
}

run_make() {
    "$make_command" "$@" FLOW_DIR="$flow_dir" SYNTH_DIR="$synth_dir"
}

# Synthesis and layout
step synthesis run_make synth || layout_built=0
if [ "$layout_built" -eq 1 ]; then
    step layout run_make gds || layout_built=0
else
    not_run layout "synthesis failed"
fi

# Hand-off and layout checks
# Each target would start the failed build again, so they are recorded as failed instead.
for target in handoff readin readin-faults clock-report spare-report spare-faults passthrough-report macro-hold hold-share \
        utilization check-cells-final scan-shift-final equivalence-final compare-lef-release11; do
    if [ "$layout_built" -eq 1 ]; then
        step "$target" run_make "$target"
    else
        not_run "$target" "the layout was not built"
    fi
done

# Release 1.7's tests on rtl/ and on release 1.6's RTL, the random-start test, the check of reads of unwritten
# words seen to fire, and the final netlist from two-state random starts
for target in bench-faults random-starts unwritten-read-fault; do
    step "$target" run_make "$target"
done
if [ "$layout_built" -eq 1 ]; then
    step netlist-starts run_make netlist-starts
else
    not_run netlist-starts "the layout was not built"
fi

# Four-state run of the RTL, and the SRAM clock gate assertions seen to fire on wrong enables
step xcheck run_make xcheck
step gate-assertion-faults run_make gate-assertion-faults

# Write the figures to runs/signoff.csv when RECORD is set, for a run that is to be committed, and hold the
# run to the release bars when RELEASE is set
record_flag=()
if [ -n "${RECORD:-}" ]; then
    record_flag=(--record)
fi
if [ -n "${RELEASE:-}" ]; then
    record_flag+=(--release)
fi

# Run one configuration of the sign-off command and keep its verdict line
verdicts=()
run_signoff() {
    local name=$1
    shift
    step "signoff-$name" "$signoff_command" run "signoff/$name.toml" "$@" "${record_flag[@]}"
    local verdict
    verdict=$(grep -h "^SIGNOFF " "$log_dir/signoff-$name.log" | tail -1)
    verdicts+=("$name: ${verdict:-no verdict line}")
}

# Sign-off, after every other step so that it runs alone
if [ "$layout_built" -eq 1 ]; then
    run_signoff ctd --out "$signoff_out" -D flow="$flow_dir" -D synth="$synth_dir"
else
    not_run signoff-ctd "the layout was not built"
    verdicts+=("ctd: not run")
fi
echo
echo "signoff_all: summary"
for line in "${results[@]}"; do
    echo "  $line"
done
for verdict in "${verdicts[@]}"; do
    echo "signoff_all: sign-off verdict of $verdict"
done
echo "signoff_all: $failed of ${#results[@]} steps failed"
[ "$failed" -eq 0 ]
