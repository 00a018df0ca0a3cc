#!/bin/bash
# usage: tests/xcheck/run.sh [--broken]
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

out=$root/build/verify/xcheck
mkdir -p "$out"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# rtl as design.json lists it, with an output port whose out_tvalid has no
# reset when broken
mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
files=()
for file in "${sources[@]}"; do
  if [ "$broken" -eq 1 ] && [ "$file" = rtl/output_port.sv ]; then
    file=tests/cases/output_port_no_reset.sv
  fi
  files+=("$root/$file")
done

# the testbench goes first so that its timescale covers the rtl, which has none
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s xcheck_tb -o "$out/xcheck_tb.vvp" \
    "$root/tests/xcheck/xcheck_tb.sv" "${files[@]}" "$root"/tb/models/*.v \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$out/compile.log" 2>&1; then
  cat "$out/compile.log"
  echo "XCHECK FAIL"
  exit 1
fi

# release times in ns: clk_bm domain, clk_cfg domain, core
failed=0
for releases in "1000 1200 1400" "1400 1200 1000" "1000 1000 1000"; do
  read -r bm cfg core <<< "$releases"
  log=$out/release-$bm-$cfg-$core.log
  vvp -n "$out/xcheck_tb.vvp" +bm_release="$bm" +cfg_release="$cfg" +core_release="$core" > "$log" 2>&1 || true
  grep '^XCHECK' "$log" | grep -v -e '^XCHECK PASS$' -e '^XCHECK FAIL$' || true
  if ! grep -q '^XCHECK PASS$' "$log"; then
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "XCHECK FAIL"
  exit 1
fi
echo "XCHECK PASS"
