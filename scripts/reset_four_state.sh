#!/usr/bin/env bash
# usage: scripts/reset_four_state.sh [--rtl DIR]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

rtl=rtl
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    *) echo "reset_four_state: unknown option $1"; exit 2 ;;
  esac
done

work=$root/build/fourstate/run_$(basename "$rtl")
mkdir -p "$work"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

fail() {
  echo "RESET FOUR-STATE FAIL"
  printf '  %s\n' "$@"
  exit 1
}

# sources in the order of design.json
mapfile -t sources < <(jq -r '.files[]' design.json | sed "s|^rtl/|$rtl/|")
[ ${#sources[@]} -gt 0 ] || fail "no RTL files listed in design.json"
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

# build
start=$(date +%s.%N)
timeout 300 iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0 -s reset_four_state_tb \
  -o "$work/reset_four_state.vvp" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/sram_model/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  "${sources[@]}" tb/reset_four_state_tb.sv > "$work/build.log" 2>&1
code=$?
if [ $code -ne 0 ]; then
  grep -E 'error' "$work/build.log" | head -20
  fail "iverilog exit $code, see $work/build.log"
fi

# run
timeout 300 vvp -n "$work/reset_four_state.vvp" > "$work/run.log" 2>&1
code=$?
printf 'reset_four_state: %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"
grep '^check ' "$work/run.log"
assertions=$(grep -c '^ERROR: ' "$work/run.log")
[ "$assertions" -eq 0 ] || echo "reset_four_state: $assertions assertion messages in $work/run.log"

reasons=()
[ $code -eq 124 ] && reasons+=("simulation timed out after 300 s")
[ $code -ne 0 ] && [ $code -ne 124 ] && reasons+=("vvp exit $code")
while read -r line; do
  reasons+=("$line")
done < <(grep '^check .* FAIL ' "$work/run.log")
summary=$(grep '^reset_four_state_tb: ' "$work/run.log")
[ -n "$summary" ] || reasons+=("bench ended without its summary, see $work/run.log")
[ -z "$summary" ] || [ "$summary" = 'reset_four_state_tb: 5 checks, 0 failed' ] || reasons+=("$summary")
[ "$(grep -c '^check .* PASS ' "$work/run.log")" -eq 5 ] || reasons+=("$(grep -c '^check .* PASS ' "$work/run.log") of 5 checks passed")
[ ${#reasons[@]} -eq 0 ] || fail "${reasons[@]}"
echo "RESET FOUR-STATE PASS"
