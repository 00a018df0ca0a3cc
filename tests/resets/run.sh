#!/bin/bash
# usage: tests/resets/run.sh [--broken]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
broken=0
while [ $# -gt 0 ]; do
  case $1 in
    --broken) broken=1 ;;
    *) echo "usage: $0 [--broken]" >&2; exit 2 ;;
  esac
  shift
done

out=$root/build/verify/resets
[ "$broken" -eq 1 ] && out=$out-broken
mkdir -p "$out"

# rtl as design.json lists it; when broken, the stream resets assert at once
# into the other domain and the ring node does not resend its status
mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
files=()
for file in "${sources[@]}"; do
  if [ "$broken" -eq 1 ] && [ "$file" = rtl/stream_reset_synchronizer.sv ]; then
    file=tests/cases/stream_reset_at_once.sv
  elif [ "$broken" -eq 1 ] && [ "$file" = rtl/ring_node.sv ]; then
    file=tests/cases/ring_node_no_resend.sv
  fi
  files+=("$root/$file")
done

# the engine bench with the checks that look inside the design
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DINTERNAL_PROBES \
    --Mdir "$out/obj" --cc --main --exe --prefix Vbench --top-module retime_engine_tb -o bench \
    --x-initial unique --x-assign unique -I"$root/tb" -I"$root/rtl" \
    "$root/tests/resets/cells.sv" "$root"/tb/models/*.v "${files[@]}" "$root/tb/stream_monitor.sv" "$root/tb/ring_monitor.sv" \
    "$root/tb/retime_engine_tb.sv" > "$out/compile.log" 2>&1 \
  || ! make -s -C "$out/obj" -f Vbench.mk OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$out/compile.log" 2>&1; then
  tail -20 "$out/compile.log"
  echo "RESETS FAIL"
  exit 1
fi

failed=0
for test in status_cfg_reset reset_edges status_enables; do
  log=$out/$test.log
  (cd "$root" && timeout 600 "$out/obj/bench" +verilator+seed+1 +test=$test +period_ns=12) > "$log" 2>&1 || true
  if grep -q '^BENCH PASS' "$log"; then
    result=pass
  elif grep -q '^BENCH FAIL' "$log"; then
    result=fail
  else
    result=error
  fi
  echo "RESETS $test $result: $(grep -m1 '^FAIL' "$log" || true)"
  if [ "$result" != pass ]; then
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "RESETS FAIL"
  exit 1
fi
echo "RESETS PASS"
