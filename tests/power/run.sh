#!/bin/bash
# usage: tests/power/run.sh [--spef FILE] [--idle-in-flight] [--out DIR] DATABASE
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/power
out=$root/build/power
spef=
idle_plusargs=
database=
while [ $# -gt 0 ]; do
  case $1 in
    --spef) spef=$(realpath "$2"); shift ;;
    --idle-in-flight) idle_plusargs=+idle_in_flight ;;
    --out) out=$2; shift ;;
    -*) echo "usage: $0 [--spef FILE] [--idle-in-flight] [--out DIR] DATABASE" >&2; exit 2 ;;
    *) database=$(realpath "$1") ;;
  esac
  shift
done
if [ -z "$database" ] || [ ! -f "$database" ]; then
  echo "IDLE FAIL: no database ${database:-given}" >&2
  exit 2
fi

export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/sky130hd}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
mkdir -p "$out"
cd "$root"

# the database is copied first, so that the netlist and the power run see
# the same one while the flow may rewrite it
cp "$database" "$out/design.odb"
POWER_DB=$out/design.odb POWER_NETLIST=$out/netlist.v \
  openroad -no_init -exit "$here/write_netlist.tcl" > "$out/netlist.log" 2>&1
python3 "$here/liberty_cells.py" "$cells" "$out/netlist.v" > "$out/cells.sv"

# simulation
verilator --cc --exe --build --timing --trace-saif --trace-underscore \
  -Wno-fatal -Wno-lint -Wno-style --top-module retime_power_tb -Mdir "$out/obj" -j 4 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
  "$here/activity_main.cpp" "$here/cells.vlt" "$out/cells.sv" tb/models/*.v \
  "$out/netlist.v" "$here/retime_power_tb.sv" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "IDLE FAIL: the testbench did not build"; exit 1; }

rm -f "$out/full.saif" "$out/idle.saif"
"$out/obj/Vretime_power_tb" +window=full +saif="$out/full.saif" > "$out/full.log" 2>&1 &
full_run=$!
"$out/obj/Vretime_power_tb" +window=idle +saif="$out/idle.saif" $idle_plusargs > "$out/idle.log" 2>&1 &
idle_run=$!
failed=0
wait $full_run || failed=1
wait $idle_run || failed=1
for window in full idle; do
  grep '^WINDOW\|^idle window' "$out/$window.log" || true
  if ! grep -q '^POWER BENCH PASS$' "$out/$window.log" || [ ! -s "$out/$window.saif" ]; then
    grep 'FAIL\|Error' "$out/$window.log" || true
    failed=1
  fi
done
if [ $failed -ne 0 ]; then
  echo "IDLE FAIL: the simulation failed"
  exit 1
fi

# power
POWER_DB=$out/design.odb POWER_SPEF=$spef POWER_FULL_SAIF=$out/full.saif POWER_IDLE_SAIF=$out/idle.saif \
  openroad -no_init -exit -threads 4 "$here/idle_power.tcl" 2>&1 | tee "$out/power.log"
