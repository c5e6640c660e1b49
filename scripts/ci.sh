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

# Function: lock, design, bench, coverage and mutants
step function signoff run signoff/xre.toml --only ${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants} --out build/ci/signoff_function

# Function of the sweep-stop ECO on its patched copy
step stop_function make stop-src-function

# Function of the STOPPED ECO on its patched copy: lock, design and bench,
# then the stop runs with the STOPPED checks
step status_function make status-src-function
step status_stop_runs make status-sim

# Flow through global placement, with its floorplan and constraint checks
step flow make ci-flow

# Own checks seen to fail on their bad inputs
step check_cases make check-cases

# Last netlist of that flow against the RTL
step equivalence make equivalence

# Constraints and taps of the placed design
step early make signoff-early

# Placed design against the floorplan and scan targets
step floorplan make check-floorplan

# The 1.3 GHz grade: flow through global placement with its checks, early
# sign-off, and its last netlist against its RTL copy
step grade_flow make grade-ci-flow
step grade_early make grade-signoff-early
step grade_equivalence make grade-equivalence

# Ten-slot derivative
step slots10_flow make slots10-ci-flow
step slots10_early make slots10-signoff-early
step slots10_equivalence make slots10-equivalence

# Spare-cell revision: flow through the islands and global placement with
# its checks, the pool checks on the legalized placement and their bad
# inputs, early sign-off, and its last netlist against its RTL copy
step spares_flow make spares-ci-flow
step spares_pool make check-spares-placed check-spares-cases
step spares_early make spares-signoff-early
step spares_equivalence make spares-equivalence

# Bank forwarding and sweep-stop proofs, each with its failing copy
step proofs make formal

# No control output unknown after reset
step xcheck make sim-xcheck

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
