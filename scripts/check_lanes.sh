#!/usr/bin/env bash
# Elaborate copies of rtl/ with LANES set to 3, 4 and 7: 4 must elaborate, 3 and 7 must be refused
#
# Usage: scripts/check_lanes.sh [RTL_DIR], rtl/ by default.

set -uo pipefail

ROOT=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
SOURCE=${1:-$ROOT/rtl}
BUILD=$ROOT/build/check_lanes
FILES=(dmap_pkg dmap_sync dmap_reset_sync dmap_clock_gate dmap_sram_bank dmap_cell_store dmap_cell_in
       dmap_rsqrt dmap_cancel dmap_givens dmap_qr dmap_tables dmap_lane dmap_llr dmap_apb_regs
       dmap_cfg_cdc icicle_dmap)

command -v verilator >/dev/null || { echo "LANES CHECK FAIL: verilator not found"; exit 1; }
[[ -f $SOURCE/dmap_pkg.sv ]] || { echo "LANES CHECK FAIL: no $SOURCE/dmap_pkg.sv"; exit 1; }
rm -rf "$BUILD"
mkdir -p "$BUILD"

# kit cells as empty shells, so that only the RTL is judged
cat > "$BUILD/kit_cells.sv" <<'CELLS'
module DFFASRHQNx1_ASAP7_75t_L (output logic QN, input logic D, input logic RESETN, input logic SETN, input logic CLK);
  assign QN = D ^ RESETN ^ SETN ^ CLK;
endmodule
module ICGx1_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  assign GCLK = CLK & (ENA | SE);
endmodule
CELLS

failures=0
for lanes in 3 4 7; do
  copy=$BUILD/lanes_$lanes
  cp -r "$SOURCE" "$copy"
  sed -i -E "s/(localparam[[:space:]]+int[[:space:]]+LANES[[:space:]]*=[[:space:]]*)[0-9]+/\1$lanes/" "$copy/dmap_pkg.sv"
  if ! grep -qE "localparam[[:space:]]+int[[:space:]]+LANES[[:space:]]*=[[:space:]]*$lanes;" "$copy/dmap_pkg.sv"; then
    echo "LANES CHECK FAIL: could not set LANES = $lanes"
    exit 1
  fi

  verilator --lint-only -Wno-fatal -Wno-lint -Wno-style --top-module icicle_dmap \
    "${FILES[@]/#/$copy/}" "$copy/../kit_cells.sv" "$ROOT/tb/fakeram_256x128.sv" > "$copy.log" 2>&1
  status=$?
  if [[ $lanes == 4 && $status == 0 ]] || [[ $lanes != 4 && $status != 0 ]]; then
    echo "LANES = $lanes: elaboration exit status $status, as expected"
  else
    echo "LANES = $lanes: elaboration exit status $status, not as expected"
    grep -m5 "%Error" "$copy.log"
    failures=$((failures + 1))
  fi
done

if [[ $failures -ne 0 ]]; then
  echo "LANES CHECK FAIL"
  exit 1
fi
echo "LANES CHECK PASS"
