#!/usr/bin/env bash
# Landing checks, each run in turn; any failure fails the whole, after all have run.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "--- $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED in $((SECONDS - start)) s"
    fi
}

# The sign-off command's verdict is its last line; PARTIAL is the best that a partial run gives.
signoff_partial() {
    local log=$1
    shift
    signoff run "$@" > "$log" 2>&1
    local status=$?
    tail -25 "$log"
    [ $status -eq 0 ] && tail -1 "$log" | grep -q "^SIGNOFF PARTIAL"
}

mkdir -p build/ci
rm -f build/ci/*.status

# the background jobs' steps, by the status that each wrote
background_step() {
    local name=$1
    local log=$2
    local status
    echo "=== $name"
    status=$(cat "build/ci/$name.status" 2>/dev/null)
    if [ "$status" = "0" ]; then
        passed=$((passed + 1))
        tail -25 "$log"
        echo "--- $name passed ($(tail -1 "$log"))"
    else
        failed=$((failed + 1))
        failures+=("$name")
        tail -40 "$log"
        echo "--- $name FAILED (status ${status:-missing})"
    fi
}

# The two flows through placement, each with its equivalence and early sign-off, run one after the other in
# the background while the function checks run. CI places the eight-PRB derivative and the 1.125 GHz grade.
# The other released layouts (the 1.25 GHz grade and the 2:1 derivative) are placed by make signoff only.
(
    ( make GRADE=8prb ci-flow && make GRADE=8prb eq && make GRADE=8prb early EARLY_OUT=build/ci/early_8prb
      status=$?; echo "derivative 8prb steps ended in $SECONDS s"; exit $status ) > build/ci/layout_8prb.log 2>&1
    echo $? > build/ci/layout_8prb.status
    ( make ci-flow && make eq && make early EARLY_OUT=build/ci/early
      status=$?; echo "grade 1g125 steps ended in $SECONDS s"; exit $status ) > build/ci/layout_1g125.log 2>&1
    echo $? > build/ci/layout_1g125.status
) &
layouts_pid=$!

# Version 3's function checks and the eight-PRB derivative's run side by side, six jobs each. The fault
# patches are left to make signoff: the faults check builds a bench for each of the 31, and took longer
# than the rest of CI together.
(
    signoff_partial build/ci/function_8prb.log signoff/cranberry_sic_8prb.toml -j 6 \
        --only design,bench,coverage,mutants --out build/ci/function_8prb > /dev/null 2>&1
    echo $? > build/ci/function_8prb.status
) &
function_8prb_pid=$!

step model python3 model/test_model.py
step cases python3 model/make_cases.py --check
step function signoff_partial build/ci/function.log signoff/cranberry_sic.toml -j 6 \
    --only lock,design,bench,coverage,mutants --out build/ci/function
wait $function_8prb_pid
background_step function_8prb build/ci/function_8prb.log
step xcheck make xcheck
step xcheck-8prb make GRADE=8prb xcheck
step sat-wrap make sat-wrap

wait $layouts_pid
background_step layout_8prb build/ci/layout_8prb.log
background_step layout_1g125 build/ci/layout_1g125.log
step tready make tready-fanout TREADY_NETLIST=build/synth/cranberry_sic.v
step tready-8prb make GRADE=8prb tready-fanout TREADY_NETLIST=build/8prb/synth/cranberry_sic.v
step version-3 make eq-version-3
step layout make check-layout
step layout-8prb make GRADE=8prb check-layout
step spares make spare-check SPARE_LAYOUT=build/pnr/3_3_place
step spares-8prb make GRADE=8prb spare-check SPARE_LAYOUT=build/8prb/pnr/3_3_place
step eco-netlist make eco-netlist

if [ $failed -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
