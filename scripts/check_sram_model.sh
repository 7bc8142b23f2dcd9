#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
model=$(realpath "${1:-$root/tb/sram_model/sky130_sram_2kbyte_1rw1r_32x512_8.v}")
seed=${2:-1}
work=$root/build/infra/sram_model
mkdir -p "$work"

# kit model, renamed so that both models can run side by side
# icarus rejects the kit's use of mem ahead of its declaration, so the copy declares it first
kit=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
{
  echo '`timescale 1ns / 1ps'
  sed -e 's/^module sky130_sram_2kbyte_1rw1r_32x512_8(/module sky130_sram_2kbyte_1rw1r_32x512_8_kit(/' \
      -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
      -e '/^ *parameter T_HOLD/a reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' "$kit"
} > "$work/kit_model.v"
grep -q '^module sky130_sram_2kbyte_1rw1r_32x512_8_kit(' "$work/kit_model.v"
test "$(grep -c 'mem \[0:RAM_DEPTH-1\]' "$work/kit_model.v")" -eq 1

iverilog -g2012 -o "$work/compare.vvp" -s sram_model_compare_tb \
  "$root/tb/sram_model/sram_model_compare_tb.sv" "$work/kit_model.v" "$model"
vvp -n "$work/compare.vvp" +seed="$seed" | grep -v 'WARNING: Writing and reading' | tee "$work/compare.log"

grep -qx 'SRAM MODEL PASS' "$work/compare.log"
