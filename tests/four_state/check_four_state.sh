#!/usr/bin/env bash
# ============================================================================
# check_four_state.sh: Icarus reset X check of a dpi_classifier netlist
# ============================================================================
set -euo pipefail

netlist=${1:?usage: check_four_state.sh NETLIST [WORK_DIR]}
work=${2:-build/checks/four_state}
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
bench=tests/four_state/reset_x_tb.sv

fail() { echo "FOUR STATE CHECK FAIL: $*"; exit 1; }

for file in "$netlist" "$bench" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
    [[ -s $file ]] || fail "$file is missing or empty"
done
for tool in iverilog vvp timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p "$work"
tests/scan/sram_model.sh "$work/sram_quiet.v" || fail "no SRAM model"

# Flops get 1 ns of clock-to-Q, so samples at an edge see the state before it
start=$SECONDS
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s reset_x_tb -o "$work/four_state.vvp" \
    "$bench" "$netlist" "$work/sram_quiet.v" -l "$cells/primitives.v" -l "$cells/sky130_fd_sc_hd.v" \
    > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "compile failed"; }

status=0
timeout 1800 vvp -n "$work/four_state.vvp" > "$work/sim.log" 2>&1 || status=$?
grep -vE '^(VCD|\s*$)' "$work/sim.log" | head -20
echo "compiled and simulated in $(( SECONDS - start )) s"
(( status == 0 )) || fail "simulation ended with status $status"
grep -q '^FOUR STATE CHECK PASS' "$work/sim.log" || fail "no pass line in $work/sim.log"
if grep -q '^FAIL' "$work/sim.log"; then fail "failures in $work/sim.log"; fi
