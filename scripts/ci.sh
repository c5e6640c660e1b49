#!/usr/bin/env bash
# ==============================================================================
# ci.sh    Landing checks of the xre block
# ==============================================================================

set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
    local name=$1
    shift
    local start=$(date +%s)
    if "$@" > build/ci/$name.log 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($(( $(date +%s) - start )) s)"
        tail -n 30 build/ci/$name.log
    fi
}

# The current products: the block of release 1.5 (rel15) and the ten-slot
# derivative of release 3.1 (rel31), each from its patched copy.

# Function of the block's copy: lock, design, bench, coverage and mutants;
# of the derivative's copy: lock, design and bench
step function make rel15-function REL15_FUNCTION_CHECKS=${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}
step rel31_function make rel31-function

# The stop runs, STOPPED and the runs of the mends on each copy's RTL
step rel15_runs make rel15-sim
step rel31_runs make rel31-sim

# Block: flow through global placement with its floorplan and constraint
# checks, the pool checks on the legalized placement, the own checks seen
# to fail on their bad inputs, early sign-off, the placed design against
# the floorplan and scan targets, and its last netlist against its RTL copy
step rel15_flow make rel15-ci-flow
step rel15_pool make check-spares-placed check-spares-cases
step check_cases make check-cases CASES_BUILD=build/rel15
step rel15_early make rel15-signoff-early
step rel15_floorplan make check-floorplan FLOORPLAN_DEF=build/rel15/place_detail/xre.def
step rel15_equivalence make rel15-equivalence

# Derivative: flow through global placement with its checks, early
# sign-off, and its last netlist against its RTL copy
step rel31_flow make rel31-ci-flow
step rel31_early make rel31-signoff-early
step rel31_equivalence make rel31-equivalence

# Bank forwarding and sweep-stop proofs, each with its failing copy
step proofs make formal

# No control output unknown after reset, on the block's copy
step xcheck make sim-xcheck SIM_ROOT=build/rel15/src SIM_BUILD=build/rel15/tb

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
