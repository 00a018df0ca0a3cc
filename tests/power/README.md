# Idle power check

The engine gates the clocks of its load, backward and output units at three
root gates, and leaves the sequencer, unpacker, FIFO core sides, memory
wrappers and the clk_bm and clk_cfg trees running. The check measures the
standard-cell power of the block while it idles in fast retry and compares it
with the power while a sector streams at full rate. It passes when the idle
power is at most 15% of the full-load power and every root gate stays closed
through the idle window. The six SRAM macros are left out of both figures.

## Windows

A testbench of its own (`retime_power_tb.sv`) runs the netlist with the
workload case, one sector of 40,000 samples, and records the switching
activity of one window in each of two runs. Both runs use the same stimulus.

| Window | Opens | Closes | Length |
|---|---|---|---|
| full | first input beat taken | last output beat taken | about 514 us (42,800 core cycles) |
| idle | 2 us after the last output beat | 100 us later | 100 us |

The four functional clocks run at their fast-retry periods throughout.
`rate_select`, `test_mode`, `scan_enable` and `scan_clk` are held low, and the
register ring stays quiet, so the sector runs with the reset values of the
configuration registers. The input is offered on every clk_bm cycle and
`out_tready` is held high, so the block sets the rate. Every output beat is
compared with the case file, and a run that mismatches or does not finish
fails the check.

## Method

1. The database is copied, and OpenROAD writes its netlist without the
   physical cells.
2. `liberty_cells.py` writes a model of each cell that the netlist uses from
   the typical Liberty (tt, 25 C, 1.80 V). The SRAMs use the models in
   `tb/models`.
3. Verilator builds the testbench with `activity_main.cpp`, which opens a SAIF
   trace when the testbench opens a window and closes it when the window
   closes. The trace counts time from the window's start.
4. `idle_power.tcl` reads the database, the typical Liberty of the cells and
   the SRAMs, and the fast_retry constraints. Parasitics are read from
   `--spef`, extracted when the database is routed, and otherwise estimated
   from placement. The activity of each window is set on every pin of each
   net, and `report_power` is taken once for each window.

The SAIF is read by the script rather than by `read_saif`, because the flat
names of the database contain slashes that `read_saif` takes for hierarchy.
Every signal net of the database must receive activity, or the check fails.

## Running

    make idle_power
    make idle_power POWER_DB=build/final/retime_engine.odb POWER_SPEF=build/final/retime_engine.spef
    tests/power/run.sh [--spef FILE] [--idle-in-flight] [--out DIR] DATABASE

The last lines give the full-load and idle power in mW, their ratio and
`IDLE PASS` or `IDLE FAIL`. The exit status is non-zero on a failure and on
any step that cannot run. Logs, SAIF files and the netlist are kept in
`build/power`. `--idle-in-flight` opens the idle window at the first input
beat instead, which must fail, and shows that the check sees an idle window
with work in flight. A run takes about two minutes, most of it in the
Verilator build, with at most four threads.

## Estimates

| Item | Treatment |
|---|---|
| parasitics | estimated from placement until the database is routed |
| clocks | ideal until the tree is built, so the flops' clock pins see a zero slew and no tree buffer is counted |
| corner | typical only, which is the only corner of the SRAM Liberty |
| glitches | not counted, because the simulation has no delays |
| first trace | each net that is high when a window opens counts one extra toggle |
| SRAM read data | the models drive it to zero after each rising edge, and its switching power goes to the macros |

## Files

| File | Contents |
|---|---|
| `run.sh` | the whole check |
| `write_netlist.tcl` | netlist from the database |
| `liberty_cells.py` | cell models from Liberty |
| `retime_power_tb.sv` | workload testbench with the two windows |
| `activity_main.cpp` | simulation loop and SAIF windows |
| `cells.vlt` | no tracing inside the SRAM models |
| `idle_power.tcl` | power of each window and the verdict |
