#!/usr/bin/env bash
# ============================================================================
# check_scan.sh: scan shift simulation of a dpi_classifier netlist
# ============================================================================
set -euo pipefail

netlist=${1:?usage: check_scan.sh NETLIST [CHAIN_REPORT] [WORK_DIR]}
report=${2:-build/dpi_classifier/reports/3_scan_chains.rpt}
work=${3:-build/checks/scan}
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
bench=tests/scan/scan_shift_tb.sv

fail() { echo "SCAN CHECK FAIL: $*"; exit 1; }

for file in "$netlist" "$report" "$bench" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
    [[ -s $file ]] || fail "$file is missing or empty"
done
for tool in iverilog vvp timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------
plusargs=()
total=0
index=0
header=0
while read -r line; do
    if [[ $line =~ ^chain[[:space:]]+clock[[:space:]]+scan_in[[:space:]]+scan_out[[:space:]]+flops$ ]]; then
        header=$(( header + 1 ))
        continue
    fi
    [[ $line =~ ^([0-9]+)[[:space:]]+(clk|hclk)[[:space:]]+scan_in\[([0-9]+)\][[:space:]]+scan_out\[([0-9]+)\][[:space:]]+([0-9]+)$ ]] \
        || fail "unparsed line in $report: '$line'"
    chain=${BASH_REMATCH[1]}
    (( chain == index && BASH_REMATCH[3] == index && BASH_REMATCH[4] == index )) \
        || fail "chain $chain out of order or on other ports in $report"
    plusargs+=("+length$chain=${BASH_REMATCH[5]}" "+clock$chain=${BASH_REMATCH[2]}")
    total=$(( total + BASH_REMATCH[5] ))
    index=$(( index + 1 ))
done < <(grep -v '^[[:space:]]*$' "$report")
(( header == 1 && index == 8 )) || fail "$report lists $index chains under $header headers, 8 and 1 expected"

# Every scan flop of the netlist must be on some chain. Spare flops are on
# none until a metal-only change joins one to a chain.
flops=$(grep -E '^[[:space:]]*sky130_fd_sc_hd__sdf[a-z]+_[0-9]+[[:space:]]' "$netlist" \
    | grep -cvE '^[[:space:]]*sky130_fd_sc_hd__sdf[a-z]+_[0-9]+[[:space:]]+spare_' || true)
spares=$(grep -cE '^[[:space:]]*sky130_fd_sc_hd__sdf[a-z]+_[0-9]+[[:space:]]+spare_' "$netlist" || true)
(( flops == total )) || fail "netlist has $flops scan flops besides $spares spares, the chains hold $total"
echo "chains: ${plusargs[*]} (total $total flops, $spares spare flops on no chain)"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# Flops get 1 ns of clock-to-Q so that zero-delay clock buffers cannot race
# the data
tests/scan/sram_model.sh "$work/sram_quiet.v" || fail "no SRAM model"

start=$SECONDS
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb -o "$work/scan.vvp" \
    "$bench" "$netlist" "$work/sram_quiet.v" -l "$cells/primitives.v" -l "$cells/sky130_fd_sc_hd.v" \
    > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "compile failed"; }
echo "compiled in $(( SECONDS - start )) s"

status=0
timeout 1800 vvp -n "$work/scan.vvp" "${plusargs[@]}" > "$work/sim.log" 2>&1 || status=$?
grep -E '^(ok|FAIL|SCAN CHECK)' "$work/sim.log" || true
echo "simulated in $(( SECONDS - start )) s in total"
(( status == 0 )) || fail "simulation ended with status $status"
grep -q '^SCAN CHECK PASS' "$work/sim.log" || fail "no pass line in $work/sim.log"
if grep -q '^FAIL' "$work/sim.log"; then fail "failures in $work/sim.log"; fi
