#!/bin/bash
# usage: tests/scan/run.sh [DATABASE], the placed database by default
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
database=${1:-$root/build/place/retime_engine.odb}
out=$root/build/verify/scan
mkdir -p "$out"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

if [ ! -f "$database" ]; then
  echo "SCAN no database at $database"
  echo "SCAN FAIL"
  exit 1
fi

# chains traced in the database, and its netlist
failed=0
rm -f "$out/chains.txt" "$out/netlist.v"
SCAN_DB=$database SCAN_CHAINS=$out/chains.txt SCAN_NETLIST=$out/netlist.v \
  openroad -no_init -exit "$root/tests/scan/chains.tcl" > "$out/chains.log" 2>&1 || failed=1
grep -E '^chain' "$out/chains.log" | sed 's/^/SCAN /' || true
if [ ! -s "$out/chains.txt" ] || [ ! -s "$out/netlist.v" ]; then
  tail -20 "$out/chains.log"
  echo "SCAN FAIL"
  exit 1
fi

lengths=()
while read -r chain length; do
  lengths+=("+length$chain=$length")
done < "$out/chains.txt"

# flops get the unit delay on Q and combinational cells none, so that the
# clock tree cannot race the chain in a zero-delay simulation
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_tb -o "$out/scan_tb.vvp" \
    "$root/tests/scan/scan_tb.sv" "$out/netlist.v" "$root"/tb/models/*.v \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$out/compile.log" 2>&1; then
  tail -20 "$out/compile.log"
  echo "SCAN FAIL"
  exit 1
fi

vvp -n "$out/scan_tb.vvp" "${lengths[@]}" > "$out/run.log" 2>&1 || true
grep '^SCAN' "$out/run.log" | grep -v -e '^SCAN PASS$' -e '^SCAN FAIL$' || true
if [ "$failed" -ne 0 ] || ! grep -q '^SCAN PASS$' "$out/run.log"; then
  echo "SCAN FAIL"
  exit 1
fi
echo "SCAN PASS"
