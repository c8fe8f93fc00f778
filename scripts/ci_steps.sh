#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ci_steps.sh : landing checks, one line of verdict each
# ---------------------------------------------------------------------------
set -uo pipefail

passed=0
failed=0
failures=""
groups=""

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

# ===========================================================================
# Groups in the background
# ===========================================================================

# A group runs its steps in the background. Its lines wait in a log of
# build/ci/groups and its counts in a file there until collect prints and
# adds them, so that the lines of side-by-side steps do not mix.
start_group() {
    local group=$1
    shift
    rm -f "build/ci/groups/$group.count"
    (
        passed=0
        failed=0
        failures=""
        "$@"
        echo "$passed $failed$failures" > "build/ci/groups/$group.count"
    ) > "build/ci/groups/$group.log" 2>&1 &
    groups="$groups $group:$!"
}

# A group that ends without its counts counts as one failed step.
collect() {
    local entry group group_passed group_failed group_failures
    for entry in $groups; do
        group=${entry%%:*}
        wait "${entry#*:}"
        cat "build/ci/groups/$group.log"
        if [ -f "build/ci/groups/$group.count" ] &&
           read -r group_passed group_failed group_failures < "build/ci/groups/$group.count"; then
            passed=$((passed + group_passed))
            failed=$((failed + group_failed))
            failures="$failures${group_failures:+ $group_failures}"
        else
            echo "=== $group FAILED: the group left no counts"
            failed=$((failed + 1))
            failures="$failures $group"
        fi
    done
    groups=""
}

mkdir -p build/ci/groups

# ===========================================================================
# Kit and patched RTL
# ===========================================================================

# The ECO, metal and wide levels read both, so they are made first.
step kit       make kit
step metal-rtl make metal-rtl
step wide-rtl  make wide-rtl
step wide-metal-rtl make wide-metal-rtl

# ===========================================================================
# Wide level
# ===========================================================================

# The wide block is laid out from synthesis on, independently of the tall
# levels, so its flow through scan stitching, its floorplan checks and its
# early run go on beside them on 4 threads.
wide_steps() {
    step function-wide  signoff_step build/ci/function_wide.log signoff/odu_cae_wide.toml \
        --only design,bench,coverage,mutants --out build/ci/function_wide -j 4
    step sram-gates     make sram-gate-bench
    step sram-gates-bad-input make sram-gate-bench-fails
    step counter-gates  make counter-gate-bench
    step counter-gates-bad-input make counter-gate-bench-fails
    step flow-wide      make ci-flow-wide THREADS=4
    step targets-wide   make check-floorplan-wide CHECK_STAGE=5_scan_stitch THREADS=4
    step bad-input-wide make check-floorplan-fails-wide CHECK_STAGE=5_scan_stitch THREADS=4
    step gates-wide     make check-gates-wide WIDE_NETLIST=build/wide/5_scan_stitch.v
    step gates-bad-input-wide make check-gates-wide-fails WIDE_NETLIST=build/wide/5_scan_stitch.v
    step equivalence-wide make equivalence-wide EQ_STAGE=5_scan_stitch THREADS=4
    step early-wide     signoff_step build/ci/early_wide.log signoff/odu_cae_wide.toml \
        --early build/wide/5_scan_stitch.def --out build/ci/early_wide -j 4
}
start_group wide wide_steps

# Metal revision 2 of the wide block is laid out from its own RTL in the
# same outline, so its function checks and then its flow, floorplan checks
# and early run go beside the other groups on 4 threads.
wide_metal_steps() {
    step function-wide-metal signoff_step build/ci/function_wide_metal.log signoff/odu_cae_wide_metal.toml \
        --only design,bench,coverage,mutants --out build/ci/function_wide_metal -j 4
    step flow-wide-metal make ci-flow-wide-metal THREADS=4
    step targets-wide-metal make check-floorplan-wide-metal CHECK_STAGE=5_scan_stitch THREADS=4
    step bad-input-wide-metal make check-floorplan-fails-wide-metal CHECK_STAGE=5_scan_stitch THREADS=4
    step equivalence-wide-metal make equivalence-revision-2 EQ_STAGE=5_scan_stitch THREADS=4
    step early-wide-metal signoff_step build/ci/early_wide_metal.log signoff/odu_cae_wide_metal.toml \
        --early build/wide_metal/5_scan_stitch.def --out build/ci/early_wide_metal -j 4
}
start_group wide-metal wide_metal_steps

# ===========================================================================
# Tall levels
# ===========================================================================

step function  signoff_step build/ci/function.log signoff/odu_cae.toml \
    --only lock,design,bench,coverage,mutants --out build/ci/function
step unit      make cmd-port-bench
step unit-bad-input make cmd-port-bench-fails
step handshake make handshake-bench
step handshake-bad-input make handshake-bench-fails
step handshake-reset-bad-input make handshake-bench-reset-fails
step stalled-list make stalled-list-bench
step stalled-list-bad-input make stalled-list-bench-fails
step busy-list make busy-list-bench
step busy-list-bad-input make busy-list-bench-fails
step busy-list-turns-bad-input make busy-list-bench-turns-fails
step bank-port make bank-port-bench
step bank-port-bad-input make bank-port-bench-fails
step flow      make ci-flow
step targets   make check-floorplan CHECK_STAGE=5_scan_stitch
step bad-input make check-floorplan-fails CHECK_STAGE=5_scan_stitch
step equivalence make equivalence EQ_STAGE=5_scan_stitch

# The three early runs judge the same placed DEF and go side by side. The
# ECO level judges it against the updated kit, and metal revision 1, which
# changes metal alone, with the patched RTL as its design.
start_group early step early signoff_step build/ci/early.log signoff/odu_cae.toml \
    --early build/flow/5_scan_stitch.def --out build/ci/early -j 4
start_group early-eco step early-eco signoff_step build/ci/early_eco.log signoff/odu_cae_eco.toml \
    --early build/flow/5_scan_stitch.def --out build/ci/early_eco -j 4
start_group early-metal step early-metal signoff_step build/ci/early_metal.log signoff/odu_cae_metal.toml \
    --early build/flow/5_scan_stitch.def --out build/ci/early_metal -j 4

collect

[ -z "$failures" ] || echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
