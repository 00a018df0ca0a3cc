#!/bin/bash
# usage: tests/resets/run.sh [--broken [previous|unordered|cleared]]
set -euo pipefail

usage() {
  echo "usage: $0 [--broken [previous|unordered|cleared]]" >&2
  exit 2
}

seconds_since() {
  awk -v from="$1" -v now="$EPOCHREALTIME" 'BEGIN { printf "%.1f", now - from }'
}

root=$(cd "$(dirname "$0")/../.." && pwd)
broken=
while [ $# -gt 0 ]; do
  case $1 in
    --broken)
      broken=previous
      if [ $# -gt 1 ] && [ "${2#-}" = "$2" ]; then
        broken=$2
        shift
      fi
      ;;
    *) usage ;;
  esac
  shift
done

# Older copies from tests/cases stand in for rtl files when broken. previous has stream
# resets that assert at once into the other domain and a ring node that does not resend its
# status, unordered has stream resets that let one side of a stream buffer leave reset
# before the other side has entered it, and cleared has a ring node whose reset clears the
# configuration registers under the core's copy.
declare -A swaps=()
case $broken in
  '') ;;
  previous)
    swaps[rtl/stream_reset_synchronizer.sv]=tests/cases/stream_reset_at_once.sv
    swaps[rtl/ring_node.sv]=tests/cases/ring_node_no_resend.sv
    ;;
  unordered) swaps[rtl/stream_reset_synchronizer.sv]=tests/cases/stream_reset_unordered.sv ;;
  cleared) swaps[rtl/ring_node.sv]=tests/cases/ring_node_cleared_under_copy.sv ;;
  *) usage ;;
esac

out=$root/build/verify/resets
[ -n "$broken" ] && out=$root/build/verify/resets-broken/$broken
mkdir -p "$out"

mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
files=()
for file in "${sources[@]}"; do
  files+=("$root/${swaps[$file]:-$file}")
done

# the copy window check, bound into the ring node that is built
bind=tests/resets/copy_window_bind.sv
[ -n "${swaps[rtl/ring_node.sv]:-}" ] && bind=tests/cases/copy_window_bind_previous.sv

# the engine bench with the checks that look inside the design, where INTERNAL_CHECKS tells it
# that the copy window check is bound
started=$EPOCHREALTIME
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DINTERNAL_PROBES -DINTERNAL_CHECKS \
    --Mdir "$out/obj" --cc --main --exe --prefix Vbench --top-module retime_engine_tb -o bench \
    --x-initial unique --x-assign unique -I"$root/tb" -I"$root/rtl" \
    "$root/tests/resets/cells.sv" "$root"/tb/models/*.v "${files[@]}" \
    "$root/tests/resets/copy_window_check.sv" "$root/$bind" \
    "$root/tb/stream_monitor.sv" "$root/tb/ring_monitor.sv" "$root/tb/retime_engine_tb.sv" > "$out/compile.log" 2>&1 \
  || ! make -s -j 4 -C "$out/obj" -f Vbench.mk OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$out/compile.log" 2>&1; then
  tail -20 "$out/compile.log"
  echo "RESETS FAIL"
  exit 1
fi
echo "RESETS build of ${broken:-the design.json rtl} in $(seconds_since "$started") s"

# a test passes only with the bench's verdict and no FAIL line from the bench or the copy window check
failed=0
for test in status_cfg_reset reset_edges status_enables bm_reset_pulses cfg_reset_copy; do
  log=$out/$test.log
  started=$EPOCHREALTIME
  status=0
  (cd "$root" && timeout 600 "$out/obj/bench" +verilator+seed+1 +test=$test +period_ns=12) > "$log" 2>&1 || status=$?
  if grep -q '^FAIL' "$log"; then
    result=fail
  elif [ "$status" -eq 0 ] && grep -q '^BENCH PASS' "$log"; then
    result=pass
  else
    result=error
  fi
  echo "RESETS $test $result in $(seconds_since "$started") s: $(grep -m1 '^FAIL' "$log" || true)"
  if [ "$result" != pass ]; then
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "RESETS FAIL"
  exit 1
fi
echo "RESETS PASS"
