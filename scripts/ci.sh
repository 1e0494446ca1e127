#!/bin/bash
# The continuous-integration checks, one step each; every step runs, and the
# run fails if any step fails.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        printf 'PASS  %-28s %5d s\n' "$name" $((SECONDS - start))
    else
        failed=$((failed + 1))
        failures+=("$name")
        printf 'FAIL  %-28s %5d s   (log: %s)\n' "$name" $((SECONDS - start)) "$log"
        tail -15 "$log" | sed 's/^/      /'
    fi
}

# A sign-off run passes when it exits 0 and its verdict is PARTIAL, OPEN or PASS.
signoff_step() {
    local out=$1
    shift
    signoff run "$@" --out "build/ci/$out" || return 1
}

# function
step model_check          python3 model/check_model.py --work build/ci/model
step channel_bench        signoff_step channel_bench signoff/csu_channel.toml --only lock,design,bench
step channel_mutants      signoff_step channel_mutants signoff/csu_channel.toml --only mutants
step top_mutants          signoff_step top_mutants signoff/shendi_csu.toml --only mutants
step top_bench            signoff_step top_bench signoff/shendi_csu.toml --only lock,design,bench
step channel_coverage     signoff_step channel_coverage signoff/csu_channel.toml --only coverage
step top_coverage         signoff_step top_coverage signoff/shendi_csu.toml --only coverage
step channel_xcheck       tools/sim/xcheck_channel.sh
step top_xcheck           tools/sim/xcheck_top.sh

# Layout checks of a routed level: every instance placed, macros legal,
# supplies connected, nets routed without router violations, every endpoint
# constrained, no constraint that matches nothing, and slack and limits met
# unless signoff/pending lists the miss.
LAYOUT_CHECKS=placement,macros,grid,routing,constrained,sdc,slack,electrical

# release 1.1, the base of release 1.2's metal-only change, rebuilt from its
# commit, with its floorplan, grade and bump checks
step base_build           make base
step base_checks          make -C build/release_1.1/tree check-floorplan-channel check-grade check-floorplan-top check-bumps

# Early sign-off of each level's constraints and taps, on release 1.1's
# placed DEFs: the constraints are unchanged since release 1.1. The SDCs
# source the grade set-up, which is made first. The top's run reads the
# partition's routed views, so it comes after the partition's layout.
BASE_BUILD=build/release_1.1/tree/build
early_step() { make grade && signoff_step "$@"; }
step channel_early        early_step channel_early signoff/csu_channel.toml --early $BASE_BUILD/csu_channel/7_place.def

# partition: release 1.1's with the patch, its GDS and views
step channel_patch_scope  make patch-scope patch-scope-fault
step channel_route        make gds-channel views
step channel_layout       signoff_step channel_layout signoff/csu_channel.toml --only $LAYOUT_CHECKS,frozen,equiv,rtl
step channel_final_equiv  make equiv-final-channel
step channel_scan         make scan-channel
step channel_spares       make build/ci/handoff_1.2/csu_channel/csu_channel_spares.csv spare-list-fault \
                              HANDOFF_RELEASE=1.2 HANDOFF=build/ci/handoff_1.2

# top: release 1.1's, on the patched partition's views
step top_early            early_step top_early signoff/shendi_csu.toml --early $BASE_BUILD/shendi_csu/8_place.def
step top_route            make gds-top
step top_layout           signoff_step top_layout signoff/shendi_csu.toml --only $LAYOUT_CHECKS,frozen
step top_equivalence      make equiv-top equiv-final-top
step top_scan             make scan-top
step top_spares           make build/ci/handoff_1.2/shendi_csu/shendi_csu_spares.csv \
                              HANDOFF_RELEASE=1.2 HANDOFF=build/ci/handoff_1.2

# release 1.3: threshold swaps on both routed levels, each on the extraction
# of the layout run above, with every metal and via layer held; the
# partition's swap also reads the top's, for its flat timing. Every make
# call of these steps names the layout runs that stand in for sign-off's.
SWAP_RUNS="SWAP_SIGNOFF_CHANNEL=build/ci/channel_layout SWAP_SIGNOFF_TOP=build/ci/top_layout
    LOWLEAK_SIGNOFF_CHANNEL=build/ci/channel_swap_layout LOWLEAK_SIGNOFF_TOP=build/ci/top_swap_layout"
swap_make() { make "$@" $SWAP_RUNS; }
step swap_twins           make twins twins-fault gds-layers-fault
step channel_swap         swap_make lowleak-channel-layout
step channel_swap_layout  signoff_step channel_swap_layout signoff/csu_channel_lowleak.toml --only $LAYOUT_CHECKS,frozen,equiv
step channel_swap_views   swap_make lowleak-channel
step top_swap             swap_make lowleak-top
step top_swap_layout      signoff_step top_swap_layout signoff/shendi_csu_lowleak.toml --only $LAYOUT_CHECKS,frozen
step swap_gds_layers      swap_make check-lowleak-gds CHECKS=build/ci/checks_lowleak
step swap_equivalence     swap_make equiv-final-lowleak
step swap_scan            swap_make scan-lowleak
step swap_spares          swap_make build/ci/handoff_1.3/csu_channel/csu_channel_spares.csv \
                              build/ci/handoff_1.3/shendi_csu/shendi_csu_spares.csv HANDOFF=build/ci/handoff_1.3

echo "ci: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
