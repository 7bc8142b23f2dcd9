#!/usr/bin/env bash
# usage: scripts/lane_idle_check.sh [--work DIR]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

work=$root/build/lane_idle
while [ $# -gt 0 ]; do
  case $1 in
    --work) work=$(realpath -m "$2"); shift 2 ;;
    *) echo "lane_idle_check: unknown option $1"; exit 2 ;;
  esac
done
case $work/ in
  "$root"/build/*) ;;
  "$root"/*) echo "lane_idle_check: $work is in the source tree, use build/ or a folder outside it"; exit 2 ;;
esac
mkdir -p "$work"

# logs of an earlier call must not stand in for this one's
rm -rf "$work/rtl/logs" "$work/enable_held/logs"

runs=(config reset_core reset_smp)
reasons=()

fail() {
  echo "LANE IDLE CHECK FAIL"
  printf '  %s\n' "$@"
  exit 1
}

# rtl as committed, every run must pass
echo "lane_idle_check: runs ${runs[*]} with LANE_IDLE_CHECK on rtl/"
scripts/run_bench.sh --define LANE_IDLE_CHECK --jobs 3 --work "$work/rtl" "${runs[@]}" \
  || reasons+=("a run failed on rtl/, see $work/rtl/logs")
for name in "${runs[@]}"; do
  gaps=$(grep -h '^lane clocks checked idle' "$work/rtl/logs/$name.log" 2>/dev/null)
  if [ -n "$gaps" ]; then
    echo "  $name: $gaps"
  else
    reasons+=("$name on rtl/ did not report its idle gaps")
  fi
done

# copy with the address pipeline's gate enable held at 1
mutant=$work/rtl_enable_held
rm -rf "$mutant"
mkdir -p "$mutant"
cp rtl/*.sv "$mutant/"
sed -i "/clock_gate u_clock_gate (/,/);/ s/\.enable\( *\)(gate_enable)/.enable\1(1'b1)/" "$mutant/replay_control.sv"
changed=$(diff rtl/replay_control.sv "$mutant/replay_control.sv" | grep -c '^>')
[ "$changed" -eq 1 ] || fail "${reasons[@]}" \
  "the enable of the address pipeline's gate in rtl/replay_control.sv was not found" \
  "$changed lines changed in $mutant/replay_control.sv, expected 1"
echo "lane_idle_check: runs ${runs[*]} with LANE_IDLE_CHECK on a copy of rtl/ with the address pipeline's gate enable"\
  "held at 1"
diff rtl/replay_control.sv "$mutant/replay_control.sv" | sed 's/^/  /'

# every run must fail on the idle check
scripts/run_bench.sh --define LANE_IDLE_CHECK --jobs 3 --rtl "$mutant" --work "$work/enable_held" "${runs[@]}"
for name in "${runs[@]}"; do
  if ! grep -q "^BENCH FAIL $name .*: the address pipeline's lane clock rose while the lane was idle$" \
    "$work/enable_held/logs/$name.log" 2>/dev/null; then
    reasons+=("$name with the enable held at 1 did not fail on the idle check, see $work/enable_held/logs/$name.log")
  fi
done

[ ${#reasons[@]} -eq 0 ] || fail "${reasons[@]}"
echo "LANE IDLE CHECK PASS"
