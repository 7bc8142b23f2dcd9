#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

database=
netlist=
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    -*) echo "scan_shift: unknown option $1"; exit 2 ;;
    *) database=$1; shift ;;
  esac
done
if [ -z "$database" ]; then
  echo "usage: scripts/scan_shift.sh STITCHED.odb [--netlist NETLIST.v]"
  exit 2
fi

chains=${database%.odb}_chains.tsv
name=$(basename "${netlist:-$database}")
work=$root/build/scan/shift/${name%.*}
mkdir -p "$work"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
chain_count=8
# each tool gets this long, in seconds, which leaves room for a machine busy with other runs
limit=600
start=$(date +%s.%N)

fail() {
  printf 'scan_shift: %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"
  echo "SCAN SHIFT FAIL"
  printf '  %s\n' "$@"
  exit 1
}

[ -f "$database" ] || fail "missing $database"
[ -f "$chains" ] || fail "missing chain order $chains"

# netlist
if [ -z "$netlist" ]; then
  netlist=$work/netlist.v
  cat > "$work/write_netlist.tcl" <<EOF
read_db $database
write_verilog $netlist
EOF
  timeout "$limit" openroad -no_init -exit -threads 4 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
    || fail "write_verilog failed, see $work/write_netlist.log"
fi
[ -f "$netlist" ] || fail "missing $netlist"

# chain lengths
# every scan flop of the netlist must be on a chain, and the chains within one flop of each other
declare -a flops lockups
for ((c = 0; c < chain_count; c++)); do
  flops[c]=$(awk -F'\t' -v c=$c 'NR > 1 && $1 == c && $3 == "flop"' "$chains" | wc -l)
  lockups[c]=$(awk -F'\t' -v c=$c 'NR > 1 && $1 == c && $3 == "lockup"' "$chains" | wc -l)
done
listed=$(awk -F'\t' 'NR > 1 && $3 == "flop"' "$chains" | wc -l)
listed_lockups=$(awk -F'\t' 'NR > 1 && $3 == "lockup"' "$chains" | wc -l)
other_chains=$(awk -F'\t' -v n=$chain_count 'NR > 1 && ($1 < 0 || $1 >= n)' "$chains" | wc -l)
scan_cells=$(grep -cE '^\s*sky130_fd_sc_hd__s(e)?df[a-z]+_[0-9]+ ' "$netlist")
latch_cells=$(grep -cE '^\s*sky130_fd_sc_hd__dlxtn_[0-9]+ ' "$netlist")
longest=$(printf '%s\n' "${flops[@]}" | sort -n | tail -1)
shortest=$(printf '%s\n' "${flops[@]}" | sort -n | head -1)
reasons=()
[ "$other_chains" -eq 0 ] || reasons+=("$other_chains entries of $chains are on no chain from 0 to $((chain_count - 1))")
[ "$shortest" -gt 0 ] || reasons+=("a chain has no flop")
[ $((longest - shortest)) -le 1 ] || reasons+=("chains of $shortest to $longest flops are not balanced")
[ "$scan_cells" -eq "$listed" ] || reasons+=("the netlist has $scan_cells scan flops and the chains $listed")
[ "$latch_cells" -eq "$listed_lockups" ] || reasons+=("the netlist has $latch_cells lockup latches and the chains $listed_lockups")
[ ${#reasons[@]} -eq 0 ] || fail "${reasons[@]}"

# build
# the kit's models give flops and latches a unit clock-to-output delay and gates none, so clock gates
# and clock muxes add no skew and every flop samples the value from before the edge
timeout "$limit" iverilog -g2012 -DFUNCTIONAL '-DUNIT_DELAY=#1' -s scan_shift_tb -o "$work/scan_shift.vvp" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/sram_model/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  "$netlist" tb/scan_shift_tb.sv > "$work/build.log" 2>&1
code=$?
if [ $code -ne 0 ]; then
  grep -iE 'error' "$work/build.log" | head -20
  [ $code -eq 124 ] && fail "iverilog timed out after $limit s"
  fail "iverilog exit $code, see $work/build.log"
fi

# shift
arguments=()
for ((c = 0; c < chain_count; c++)); do
  arguments+=("+length$c=${flops[c]}" "+lockups$c=${lockups[c]}")
done
timeout "$limit" vvp -n "$work/scan_shift.vvp" "${arguments[@]}" +extra=100 +seed=1 > "$work/run.log" 2>&1
code=$?
grep -E '^chain [0-9]+: ' "$work/run.log"

reasons=()
[ $code -eq 124 ] && reasons+=("simulation timed out after $limit s")
[ $code -ne 0 ] && [ $code -ne 124 ] && reasons+=("vvp exit $code")
result=$(grep -m1 '^SCAN SHIFT ' "$work/run.log")
passed=$(grep -cE '^chain [0-9]+: .* PASS$' "$work/run.log")
if [ -z "$result" ]; then
  reasons+=("bench ended without a result, see $work/run.log")
elif [ "$result" != "SCAN SHIFT PASS" ]; then
  reasons+=("${result#SCAN SHIFT FAIL: }")
elif [ "$passed" -ne "$chain_count" ]; then
  reasons+=("bench passed with only $passed of $chain_count chain lines")
fi
[ ${#reasons[@]} -eq 0 ] || fail "${reasons[@]}"
printf 'scan_shift: %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"
echo "SCAN SHIFT PASS"
