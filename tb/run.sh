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
build=build/tb
mkdir -p "$build/logs"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
if [ -f design.json ]; then
    mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
else
    design=(rtl/*.sv)
fi
bench=(tb/xbar_tb_pkg.sv tb/host_agent.sv tb/die_agent.sv tb/xbar_slice_tb.sv)

# The kit's own model of the clock gate relies on timing checks that the
# simulator ignores, so a behavioural one stands in for it.
cat > "$build/cells.sv" <<'EOF'
`timescale 1ns/1ps
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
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
