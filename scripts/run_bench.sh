#!/usr/bin/env bash
# usage: scripts/run_bench.sh [--cases DIR] [--rtl DIR] [--period NS] [--jobs N] [--threads N] [--work DIR]
#   [--define NAME] [--lanes N] [RUN ...]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

runs_all=(workload modes long_short long_blocks timing backpressure config reset_core reset_smp reset_apb
  short_bursts reset_all)
cases=tests/cases
rtl=rtl
period=11.764
jobs=1
threads=3
work=$root/build/bench
defines=()
lanes=1
runs=()
while [ $# -gt 0 ]; do
  case $1 in
    --cases) cases=$2; shift 2 ;;
    --rtl) rtl=$2; shift 2 ;;
    --period) period=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --work) work=$(mkdir -p "$2" && cd "$2" && pwd); shift 2 ;;
    --define) defines+=("-D$2"); shift 2 ;;
    --lanes) lanes=$2; shift 2 ;;
    -*) echo "run_bench: unknown option $1"; exit 2 ;;
    *) runs+=("$1"); shift ;;
  esac
done
[ ${#runs[@]} -eq 0 ] && runs=("${runs_all[@]}")
[ "$jobs" -gt 3 ] && jobs=3

mkdir -p "$work/logs"

# the top level is built as configured, with one lane. Another lane count builds a copy of the bench that sets
# the parameter, because the sign-off bench may not override the design's parameters
bench=tb/azurite_bdm_tb.sv
if [ "$lanes" != 1 ]; then
  bench=$work/azurite_bdm_tb_lanes$lanes.sv
  sed "s/^  azurite_bdm dut (/  azurite_bdm #(.LANES($lanes)) dut (/" tb/azurite_bdm_tb.sv > "$bench"
  grep -q "azurite_bdm #(.LANES($lanes)) dut (" "$bench" || { echo "run_bench: no top-level instance to set"; exit 1; }
  defines+=("-DBENCH_LANES=$lanes")
fi
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# build
sram_models=(tb/sram_model/*.v)
[ -e "${sram_models[0]}" ] || sram_models=()
start=$(date +%s.%N)
verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY=#0 \
  --top-module azurite_bdm_tb -j "$threads" -Mdir "$work/obj" -o azurite_bdm_tb "${defines[@]}" \
  -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" "${sram_models[@]}" \
  "$rtl"/*.sv "$bench" > "$work/logs/build.log" 2>&1
result=$?
if [ $result -ne 0 ] || [ ! -x "$work/obj/azurite_bdm_tb" ]; then
  grep -E '^%Error' "$work/logs/build.log" | head -20
  echo "run_bench: build failed, see $work/logs/build.log"
  exit 1
fi
printf 'run_bench: built in %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"

# runs
run_one() {
  local name=$1
  local log=$work/logs/$name.log
  local begin end verdict reason
  begin=$(date +%s.%N)
  timeout 300 "$work/obj/azurite_bdm_tb" "+test=$name" "+cases=$cases" "+period_ns=$period" > "$log" 2>&1
  local code=$?
  end=$(date +%s.%N)
  verdict=FAIL
  reason=$(grep -m1 'BENCH FAIL' "$log")
  if [ $code -eq 0 ] && [ -z "$reason" ] && grep -qx 'BENCH PASS' "$log"; then
    verdict=PASS
  elif [ -z "$reason" ]; then
    reason="exit $code, no verdict"
  fi
  printf '%s %-13s %6.1f s  %s %s\n' "$verdict" "$name" "$(echo "$end - $begin" | bc)" \
    "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')" "$reason"
}

failures=0
active=0
for name in "${runs[@]}"; do
  run_one "$name" > "$work/logs/$name.verdict" &
  active=$((active + 1))
  if [ $active -ge "$jobs" ]; then
    wait -n
    active=$((active - 1))
  fi
done
wait
for name in "${runs[@]}"; do
  cat "$work/logs/$name.verdict"
  grep -q '^PASS' "$work/logs/$name.verdict" || failures=$((failures + 1))
done
echo "run_bench: $((${#runs[@]} - failures)) of ${#runs[@]} runs passed"
[ $failures -eq 0 ]
