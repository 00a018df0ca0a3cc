#!/bin/bash
# usage: tests/mux/run.sh [--broken] [--seeds "1 2 3"] [--database DB]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
mux=$root/rtl/clock_mux.sv
seeds="1 2 3 4"
broken=0
database=
while [ $# -gt 0 ]; do
  case $1 in
    --broken) mux=$root/tests/cases/clock_mux_no_token.sv; broken=1 ;;
    --seeds) seeds=$2; shift ;;
    --database) database=$2; shift ;;
    *) echo "usage: $0 [--broken] [--seeds \"1 2 3\"] [--database DB]" >&2; exit 2 ;;
  esac
  shift
done

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
out=$root/build/mux
mkdir -p "$out"

if [ -n "$database" ]; then
  out=$out/netlist
  mkdir -p "$out"
  if [ ! -f "$database" ]; then
    echo "no database at $database"
    echo "MUX FAIL"
    exit 1
  fi

  # token path cut in a copy of the database when broken
  if [ "$broken" -eq 1 ]; then
    rm -f "$out/broken.odb"
    if ! MUX_DB=$database MUX_BROKEN_DB=$out/broken.odb \
        openroad -no_init -exit "$root/tests/cases/break_mux_token.tcl" > "$out/break.log" 2>&1; then
      tail -20 "$out/break.log"
      echo "MUX FAIL"
      exit 1
    fi
    grep 'tied low' "$out/break.log"
    database=$out/broken.odb
  fi

  rm -f "$out/netlist.v" "$out/probes.svh"
  if ! MUX_DB=$database MUX_NETLIST=$out/netlist.v MUX_PROBES=$out/probes.svh \
      openroad -no_init -exit "$root/tests/mux/netlist.tcl" > "$out/netlist.log" 2>&1 \
      || [ ! -s "$out/netlist.v" ]; then
    tail -20 "$out/netlist.log"
    echo "MUX FAIL"
    exit 1
  fi
  grep '^probe' "$out/netlist.log"

  if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -I "$out" -s netlist_tb -o "$out/netlist_tb.vvp" \
      "$root/tests/mux/netlist_tb.sv" "$out/netlist.v" "$root"/tb/models/*.v \
      "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$out/compile.log" 2>&1; then
    tail -20 "$out/compile.log"
    echo "MUX FAIL"
    exit 1
  fi

  # up to four runs at once
  for seed in $seeds; do
    for mode in switch test; do
      while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
        wait -n || true
      done
      rm -f "$out/$mode-$seed.log"
      vvp -n "$out/netlist_tb.vvp" +seed="$seed" +mode="$mode" +cases="$root/tests/cases" \
        > "$out/$mode-$seed.log" 2>&1 &
    done
  done
  wait

  failed=0
  for seed in $seeds; do
    for mode in switch test; do
      log=$out/$mode-$seed.log
      grep -v '^WARNING: .*readmemh' "$log" || true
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
  exit 0
fi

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
