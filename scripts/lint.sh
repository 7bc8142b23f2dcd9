#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(realpath "${1:-$root/rtl}")
work=$root/build/infra/lint
mkdir -p "$work"
rm -f "$work"/*.log

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
libs=$PDK_ROOT/sky130A/libs.ref
sram_model=$root/tb/sram_model/sky130_sram_2kbyte_1rw1r_32x512_8.v
sources=("$rtl"/*.sv)
status=0

if [ ! -e "${sources[0]}" ]; then
  echo "lint: no sources in $rtl"
  exit 1
fi

# verilator, every module as top and the other parameter settings
runs=()
for file in "${sources[@]}"; do
  runs+=("$(basename "$file" .sv)")
done
runs+=("sync_2ff -GASYNC_CLEAR=1" "reset_sync -GASYNC_ASSERT=0" "azurite_bdm -GLANES=1")

warnings=0
for run in "${runs[@]}"; do
  read -r top parameters <<< "$run"
  name=$top${parameters:+_${parameters#-G}}
  log=$work/verilator_${name//=/_}.log
  verilator --lint-only -Wall -Wno-fatal --timing --timescale 1ns/1ps \
    -DFUNCTIONAL -DUNIT_DELAY=#0 --top-module "$top" $parameters \
    -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" -v "$sram_model" \
    "${sources[@]}" > "$log" 2>&1
  result=$?
  count=$(grep -c '^%Warning' "$log")
  warnings=$((warnings + count))
  grep -E '^%(Warning|Error)' "$log" | sed "s|^|[$run] |"
  if [ $result -ne 0 ] || grep -q '^%Error' "$log"; then
    echo "lint: verilator failed on $run (exit $result), see $log"
    status=1
  fi
done
echo "lint: verilator ran ${#runs[@]} configurations, $warnings warnings"

# sram model
log=$work/verilator_sram_model.log
verilator --lint-only -Wall -Wno-fatal --timing "$sram_model" > "$log" 2>&1
result=$?
grep -E '^%(Warning|Error)' "$log" | sed 's|^|[sram model] |'
if [ $result -ne 0 ] || grep -q '^%Error' "$log"; then
  echo "lint: verilator failed on the sram model, see $log"
  status=1
fi

# yosys, read_slang
log=$work/yosys.log
yosys -q -l "$log" -p "
  read_liberty -lib $libs/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
  read_liberty -lib $libs/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
  read_slang --keep-hierarchy ${sources[*]}
  hierarchy -check -top azurite_bdm
  proc
  check -assert
" > /dev/null 2>&1
result=$?
grep -i -E '^(warning|error)' "$log" | sed 's|^|[yosys] |'
if [ $result -ne 0 ]; then
  echo "lint: yosys failed (exit $result), see $log"
  status=1
else
  echo "lint: yosys read_slang read ${#sources[@]} files"
fi

if [ $status -eq 0 ]; then
  echo "LINT PASS"
else
  echo "LINT FAIL"
fi
exit $status
