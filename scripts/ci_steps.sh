#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ci_steps.sh : landing checks, one line of verdict each
# ---------------------------------------------------------------------------
set -uo pipefail

passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "=== $name FAILED in $((SECONDS - start)) s"
    fi
}

# A verdict of SIGNOFF OPEN or PARTIAL exits 0, so the last line is read too
signoff_step() {
    local log=$1
    shift
    signoff run "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] || return 1
    tail -n 1 "$log" | grep -Eq 'SIGNOFF (PASS|OPEN|PARTIAL)'
}

mkdir -p build/ci

step function  signoff_step build/ci/function.log signoff/odu_cae.toml \
    --only lock,design,bench,coverage,mutants --out build/ci/function
step unit      make cmd-port-bench
step unit-bad-input make cmd-port-bench-fails
step flow      make ci-flow
step targets   make check-floorplan CHECK_STAGE=5_scan_stitch
step bad-input make check-floorplan-fails CHECK_STAGE=5_scan_stitch
step equivalence make equivalence EQ_STAGE=5_scan_stitch
step early     signoff_step build/ci/early.log signoff/odu_cae.toml \
    --early build/flow/5_scan_stitch.def --out build/ci/early

# The ECO level starts from the frozen layout, so its early run judges the
# same placed DEF against the updated kit.
step kit       make kit
step early-eco signoff_step build/ci/early_eco.log signoff/odu_cae_eco.toml \
    --early build/flow/5_scan_stitch.def --out build/ci/early_eco

# Metal revision 1 changes metal alone, so its early run judges the same
# placed DEF, with the patched RTL as its design.
step metal-rtl make metal-rtl
step early-metal signoff_step build/ci/early_metal.log signoff/odu_cae_metal.toml \
    --early build/flow/5_scan_stitch.def --out build/ci/early_metal

[ -z "$failures" ] || echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
