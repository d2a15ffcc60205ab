#!/usr/bin/env bash
# ============================================================================
# run.sh : build the testbench once and run every entry
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

# The list equals the "bench" entry of design.json.
runs=(
    "+test=workload"
    "+test=group"
    "+test=mixed"
    "+test=random +seed=1"
    "+test=random +seed=2"
    "+test=config"
    "+test=reset_core"
    "+test=reset_tsv"
    "+test=reset_mgt"
    "+test=reset_all"
    "+test=link"
    "+test=scan"
)
period_ns=0.9412

# BENCH_SOURCE is a folder holding design.json and rtl/ to use in place of the
# project's own, BENCH_TESTS keeps only the named tests (random keeps both
# seeds) and BENCH_OUT moves the build and the logs.
source=${BENCH_SOURCE:-.}
build=${BENCH_OUT:-build/tb}
mkdir -p "$build/logs"

if [ -n "${BENCH_TESTS:-}" ]; then
    selected=()
    for entry in "${runs[@]}"; do
        test_name=${entry%% *}
        test_name=${test_name#+test=}
        if [[ " $BENCH_TESTS " == *" $test_name "* ]]; then
            selected+=("$entry")
        fi
    done
    if [ ${#selected[@]} -eq 0 ]; then
        echo "no bench entry runs $BENCH_TESTS"
        exit 1
    fi
    runs=("${selected[@]}")
fi

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
if [ -f "$source/design.json" ]; then
    mapfile -t design < <(python3 -c 'import json, os, sys
for path in json.load(open(os.path.join(sys.argv[1], "design.json")))["files"]:
    print(os.path.normpath(os.path.join(sys.argv[1], path)))' "$source")
else
    design=("$source"/rtl/*.sv)
    design=("${design[@]#./}")
fi
bench=(tb/xbar_tb_pkg.sv tb/host_agent.sv tb/die_agent.sv tb/xbar_slice_tb.sv)

# The kit's own model of the clock gate relies on timing checks that the
# simulator ignores, so a behavioural one stands in for it, beside a buffer.
cat > "$build/cells.sv" <<'EOF'
`timescale 1ns/1ps
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
module BUFx2_ASAP7_75t_R (output logic Y, input logic A);
  assign Y = A;
endmodule
EOF

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
if [ "${1:-}" != "--no-build" ]; then
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -j 4 \
        --top-module xbar_slice_tb --Mdir "$build/obj" -o bench \
        "${design[@]}" tb/models/*.sv "$build/cells.sv" "${bench[@]}" > "$build/build.log" 2>&1 \
        || { grep -m5 '%Error' "$build/build.log"; echo "BUILD FAILED, see $build/build.log"; exit 1; }
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
failed=0
for entry in "${runs[@]}"; do
    name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
    log="$build/logs/${name//[=,]/_}.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    timeout 300 "$build/obj/bench" $entry "+period_ns=$period_ns" > "$log" 2>&1 || true
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    figures=$(grep '^FIGURE' "$log" | cut -d' ' -f2- | tr '\n' ' ' || true)
    if [ "$(grep -v -e "^- " -e "^FIGURE " "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
        verdict=PASS
    else
        verdict=FAIL
        failed=$((failed + 1))
    fi
    printf '%-22s %-4s %6.2f s  %s\n' "$name" "$verdict" "$seconds" "$figures"
done
echo "$(( ${#runs[@]} - failed )) passed, $failed failed"
[ "$failed" -eq 0 ]
