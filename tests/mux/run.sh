#!/bin/bash
# usage: tests/mux/run.sh [--broken] [--seeds "1 2 3"]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
mux=$root/rtl/clock_mux.sv
seeds="1 2 3 4"
while [ $# -gt 0 ]; do
  case $1 in
    --broken) mux=$root/tests/cases/clock_mux_no_token.sv ;;
    --seeds) seeds=$2; shift ;;
    *) echo "usage: $0 [--broken] [--seeds \"1 2 3\"]" >&2; exit 2 ;;
  esac
  shift
done

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
out=$root/build/mux
mkdir -p "$out"

iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s clock_mux_tb -o "$out/clock_mux_tb.vvp" \
  "$root/tests/mux/clock_mux_tb.sv" "$mux" \
  "$root/rtl/synchronizer.sv" "$root/rtl/reset_synchronizer.sv" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"

failed=0
for seed in $seeds; do
  for mode in switch test; do
    log=$out/$mode-$seed.log
    vvp -n "$out/clock_mux_tb.vvp" +seed="$seed" +mode="$mode" > "$log" 2>&1 || true
    cat "$log"
    if ! grep -q '^MUX PASS$' "$log"; then
      failed=1
    fi
  done
done

if [ "$failed" -ne 0 ]; then
  echo "MUX FAIL"
  exit 1
fi
echo "MUX PASS"
