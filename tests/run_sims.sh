#!/usr/bin/env bash
# ==============================================================================
# run_sims.sh : divider phase and four-state reset simulations
# ==============================================================================

# The four-state simulator command is FOUR_STATE_SIM from the environment or
# from tools/tools.mk, expanded by make with FILELIST, TOP and SEED set.

set -u

cd "$(dirname "$0")/.."
ROOT=$PWD

RTL_DIR=${RTL_DIR:-rtl}
OUT=${OUT:-build/sims}
SEEDS=${SEEDS:-"1 2 3 4 5 6 7 8"}
KIT=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
CELLS=$KIT/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BUFFERS=$KIT/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
RAMS="$ROOT/tb/models/fakeram7_64x256.sv $ROOT/tb/models/fakeram7_128x64.sv"

passed=0
failed=0

mkdir -p "$OUT"
OUT=$(cd "$OUT" && pwd)

result() {
    if [ "$1" = pass ]; then
        passed=$((passed + 1))
        echo "PASS $2"
    else
        failed=$((failed + 1))
        echo "FAIL $2"
    fi
}

# ------------------------------------------------------------------------------
# Divider phase, two-state from random start states
# ------------------------------------------------------------------------------

# divider RTL_DIR WORK: builds once, runs every seed, returns 0 when all pass
divider() {
    local rtl
    rtl=$(cd "$1" && pwd)
    local work=$2
    local seed
    local bad=0
    rm -rf "$work"
    mkdir -p "$work"
    if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
            --x-initial unique --x-assign unique -Mdir "$work/obj" -I"$ROOT/tests" \
            --top-module divider_phase_tb -o divider \
            "$ROOT/tests/divider_phase_tb.sv" "$rtl"/*.sv $RAMS -v "$CELLS" -v "$BUFFERS" \
            > "$work/build.log" 2>&1; then
        echo "divider phase build failed, see $work/build.log"
        return 1
    fi
    for seed in $SEEDS; do
        timeout 60 "$work/obj/divider" +verilator+rand+reset+2 +verilator+seed+"$seed" \
            > "$work/seed$seed.log" 2>&1
        if grep -q "^DIVIDER PHASE PASS" "$work/seed$seed.log"; then
            echo "seed $seed: $(grep '^DIVIDER PHASE' "$work/seed$seed.log")"
        else
            echo "seed $seed: $(grep '^DIVIDER PHASE' "$work/seed$seed.log" || echo 'no result line')"
            bad=1
        fi
    done
    # Table of the first seed
    sed -n '/first ck_tsv edge/p;/^clock /,/^DIVIDER/p' "$work/seed${SEEDS%% *}.log"
    return $bad
}

# ------------------------------------------------------------------------------
# Four-state reset from an all-X start
# ------------------------------------------------------------------------------

four_state() {
    local rtl
    rtl=$(cd "$1" && pwd)
    local work=$2
    local command
    rm -rf "$work"
    mkdir -p "$work"
    {
        echo "-I$ROOT/tests"
        echo "$ROOT/tests/four_state_reset_tb.sv"
        ls "$rtl"/*.sv
        echo $RAMS | tr ' ' '\n'
        echo "-v"
        echo "$CELLS"
        echo "-v"
        echo "$BUFFERS"
    } > "$work/files.f"
    if [ -n "${FOUR_STATE_SIM:-}" ]; then
        command=$(make -s -f /dev/null --eval 'print-four-state-sim: ; @echo $(FOUR_STATE_SIM)' print-four-state-sim \
            FILELIST="$work/files.f" TOP=four_state_reset_tb SEED=1)
    elif [ -f tools/tools.mk ]; then
        command=$(make -s -f tools/tools.mk --eval 'print-four-state-sim: ; @echo $(FOUR_STATE_SIM)' print-four-state-sim \
            FILELIST="$work/files.f" TOP=four_state_reset_tb SEED=1)
    else
        command=
    fi
    if [ -z "$command" ]; then
        echo "FOUR_STATE_SIM is not set in tools/tools.mk or the environment"
        return 1
    fi
    (cd "$work" && timeout 120 $command) > "$work/run.log" 2>&1
    sed -n '/^output /,/^FOUR STATE/p' "$work/run.log"
    grep -q "^FOUR STATE PASS" "$work/run.log"
}

# ------------------------------------------------------------------------------
# Broken variants
# ------------------------------------------------------------------------------

# broken PATCH: copies the RTL, applies one patch from tests/cases
broken() {
    local patch=$1
    local copy=$OUT/broken/$(basename "$patch" .patch)
    rm -rf "$copy"
    mkdir -p "$copy/rtl"
    cp "$RTL_DIR"/*.sv "$copy/rtl/"
    if ! patch -s -d "$copy/rtl" -p1 < "$patch"; then
        echo "patch $patch does not apply" >&2
        return 1
    fi
    echo "$copy/rtl"
}

run_divider() {
    echo "== divider phase, $RTL_DIR"
    if divider "$RTL_DIR" "$OUT/divider"; then
        result pass "divider phase"
    else
        result fail "divider phase"
    fi
}

run_four_state() {
    echo "== four-state reset, $RTL_DIR"
    if four_state "$RTL_DIR" "$OUT/four_state"; then
        result pass "four-state reset"
    else
        result fail "four-state reset"
    fi
}

run_broken() {
    local rtl
    echo "== divider phase on tests/cases/divider_wrong_realign.patch (must fail)"
    if rtl=$(broken tests/cases/divider_wrong_realign.patch); then
        if divider "$rtl" "$OUT/broken/divider_run"; then
            result fail "divider phase check missed the wrong realignment"
        else
            result pass "divider phase check fails on the wrong realignment"
        fi
    else
        result fail "divider_wrong_realign.patch"
    fi
    echo "== divider phase on tests/cases/root_plain_mux.patch (must fail)"
    if rtl=$(broken tests/cases/root_plain_mux.patch); then
        if divider "$rtl" "$OUT/broken/plain_mux_run"; then
            result fail "divider phase check missed the plain root mux"
        else
            result pass "divider phase check fails on the plain root mux"
        fi
    else
        result fail "root_plain_mux.patch"
    fi
    echo "== four-state reset on tests/cases/divider_no_reset_load.patch (must fail)"
    if rtl=$(broken tests/cases/divider_no_reset_load.patch); then
        if four_state "$rtl" "$OUT/broken/four_state_run"; then
            result fail "four-state check missed the divider without a reset load"
        else
            result pass "four-state check fails on the divider without a reset load"
        fi
    else
        result fail "divider_no_reset_load.patch"
    fi
}

case "${1:-all}" in
    divider)    run_divider ;;
    four_state) run_four_state ;;
    broken)     run_broken ;;
    all)        run_divider; run_four_state; run_broken ;;
    *)          echo "usage: $0 [divider|four_state|broken|all]"; exit 2 ;;
esac

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
