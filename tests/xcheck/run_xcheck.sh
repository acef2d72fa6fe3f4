#!/usr/bin/env bash
# usage: run_xcheck.sh NETLIST WORK [FLOP]
# With FLOP, that flop takes its D from its own QN in a copy of the netlist.
set -euo pipefail

netlist=$1
work=$2
broken_flop=${3:-}
here=$(cd "$(dirname "$0")" && pwd)
models=$here/../../tb/models
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
iverilog=/usr/local/bin/iverilog
vvp=/usr/local/bin/vvp

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

for file in "$netlist" "$iverilog" "$vvp" "$models/ICGx1_ASAP7_75t_L.sv" "$models/fakeram7_64x256.sv" \
    "$models/fakeram_256x128.sv"; do
  [ -e "$file" ] || fail "missing $file"
done
mkdir -p "$work"
start=$(date +%s)

if [ -n "$broken_flop" ]; then
  python3 "$here/unreset_flop.py" "$netlist" "$work/ldpc_slice_broken.v" "$broken_flop" || exit 1
  netlist=$work/ldpc_slice_broken.v
fi

# Icarus skips the ifnone edge paths of the asynchronous set and reset flops with a warning,
# so the copy leaves them out.
python3 "$here/../cell_models.py" "$cells" "$work/cells.v" --exclude ICGx1_ASAP7_75t_L --no-ifnone

"$iverilog" -g2012 -s xcheck_tb -o "$work/xcheck.vvp" "$work/cells.v" "$models/ICGx1_ASAP7_75t_L.sv" \
  "$models/fakeram7_64x256.sv" "$models/fakeram_256x128.sv" "$netlist" "$here/xcheck_tb.sv" \
  > "$work/build.log" 2>&1 || fail "Icarus could not build the netlist (see $work/build.log)"
[ -s "$work/build.log" ] && fail "Icarus warned while building (see $work/build.log)"
built=$(date +%s)

status=0
"$vvp" -n "$work/xcheck.vvp" > "$work/run.log" 2>&1 || status=$?
grep -E "^(PASS|FAIL|XCHECK|dout_data)" "$work/run.log" || true
finished=$(date +%s)
echo "build $((built - start)) s, run $((finished - built)) s"
[ $status -eq 0 ] && grep -q "^XCHECK PASS" "$work/run.log" || fail "see $work/run.log (exit status $status)"
