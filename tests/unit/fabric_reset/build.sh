#!/bin/bash
# =============================================================================
# build.sh : Verilator build of the reset release bench
# =============================================================================

# Run from the repository root: bash tests/unit/fabric_reset/build.sh BUILD

set -eu
build=${1:-/var/cache/cotopaxi/h26}
srams=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
mkdir -p "$build"

verilator --binary --timing --assert -j 8 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  +define+FUNCTIONAL --top-module fabric_reset_tb -Mdir "$build/obj" -o fabric_reset_tb \
  tests/unit/fabric_reset/fabric_reset_tb.sv $rtl tests/unit/control/clock_gate_cell.sv \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  > "$build/build.log" 2>&1
echo "built $build/obj/fabric_reset_tb"
