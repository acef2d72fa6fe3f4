#!/usr/bin/env bash
# usage: run_scan.sh ODB LOG WORK [CHAIN]
# With CHAIN, the SI of the middle flop of that chain is tied to 0 in a copy of the netlist.
set -euo pipefail

odb=$1
stitch_log=$2
work=$3
broken_chain=${4:-}
here=$(cd "$(dirname "$0")" && pwd)
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

for file in "$odb" "$stitch_log" "$here/../../tb/models/ICGx1_ASAP7_75t_L.sv"; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$work"
start=$(date +%s)

# netlist and chain lengths
SCAN_ODB=$odb SCAN_NETLIST=$work/ldpc_slice_scan.v SCAN_LENGTHS=$work/chain_lengths.txt \
  openroad -no_init -exit "$here/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
  || fail "openroad could not write the netlist or trace the chains (see $work/write_netlist.log)"
grep "FLW-0943" "$work/write_netlist.log"

# the traced lengths must be the ones the stitching reported
plusargs=()
while read -r chain length inverted middle; do
  reported=$(sed -n "s/.*FLW-0923\] chain $chain on [a-z_]*: \([0-9]*\) flops.*/\1/p" "$stitch_log" | tail -n 1)
  [ -n "$reported" ] || fail "no FLW-0923 line for chain $chain in $stitch_log"
  [ "$reported" = "$length" ] || fail "chain $chain traced with $length flops, stitched with $reported"
  plusargs+=("+length$chain=$length" "+inverted$chain=$inverted")
  [ "$chain" = "$broken_chain" ] && broken_flop=$middle
done < "$work/chain_lengths.txt"
[ ${#plusargs[@]} -eq 16 ] || fail "$((${#plusargs[@]} / 2)) chains traced, 8 expected"

netlist=$work/ldpc_slice_scan.v
if [ -n "$broken_chain" ]; then
  [ -n "${broken_flop:-}" ] || fail "no chain $broken_chain"
  python3 "$here/break_chain.py" "$netlist" "$work/ldpc_slice_broken.v" "$broken_flop" || exit 1
  netlist=$work/ldpc_slice_broken.v
fi

# LVT and SLVT models, renamed from the platform's RVT ones
python3 "$here/../cell_models.py" "$cells" "$work/cells.v" --exclude ICGx1_ASAP7_75t_L --edge-flops

# The flat netlist gives over 100 MB of C++, which takes far longer to compile at the default -Os
# than the few thousand shift cycles take to run unoptimized.
verilator --binary --timing -j 4 --x-initial unique --x-assign unique \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN \
  --top-module scan_shift_tb --Mdir "$work/obj" \
  "$work/cells.v" "$here/../../tb/models/ICGx1_ASAP7_75t_L.sv" \
  "$here/../../tb/models/fakeram7_64x256.sv" "$here/../../tb/models/fakeram_256x128.sv" \
  "$netlist" "$here/scan_shift_tb.sv" > "$work/build.log" 2>&1 \
  || fail "Verilator build failed (see $work/build.log)"
built=$(date +%s)

status=0
"$work/obj/Vscan_shift_tb" +verilator+rand+reset+2 "${plusargs[@]}" > "$work/run.log" 2>&1 || status=$?
grep -E "^(PASS|FAIL|SCAN)" "$work/run.log" || true
finished=$(date +%s)
echo "build $((built - start)) s, run $((finished - built)) s"
[ $status -eq 0 ] && grep -q "^SCAN PASS" "$work/run.log" || fail "see $work/run.log (exit status $status)"
