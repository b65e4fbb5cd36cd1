#!/usr/bin/env bash
# ============================================================================
# sram_model.sh: quiet run-time copy of the SRAM simulation model
# ============================================================================
set -euo pipefail

copy=${1:?usage: sram_model.sh COPY}
model=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
[[ -s $model ]] || { echo "FAIL: $model is missing"; exit 1; }

# The kit's model prints every access and names its memory before declaring
# it, which Icarus refuses. It has no timescale, so it takes the unit of the
# file before it on the command line.
mkdir -p "$(dirname "$copy")"
sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
    -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
    -e '/parameter T_HOLD/a reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' "$model" > "$copy"
[[ $(grep -c 'parameter VERBOSE = 0\|^reg \[DATA_WIDTH-1:0\] mem' "$copy") == 2 ]] \
    || { echo "FAIL: $copy was not edited as expected"; exit 1; }
