# Lihir-RTE retry re-timing engine

The retry re-timing engine is the read channel's block that replays a failed
sector's raw ADC samples, re-times them with a forward and a backward phase
loop, and returns 8-bit re-timed samples to the buffer manager, at one sample
per cycle on an 83.3 MHz channel clock or a 50 MHz reference clock behind a
glitch-free mux. It is one flat level, `retime_engine`, in SystemVerilog on
sky130hd with six OpenRAM macros, and it carries scan.

![placed layout](runs/placed.png)

The layout picture is the placed database of the run named under it in
`runs/runs.rst`. The design is **not signed off**: the layout is placed, not
yet routed, and the full sign-off has not been run.

## Targets and results

Figures come from commit FIGURES_COMMIT unless a row says otherwise.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput, 40,000-sample sector | at most 1.10 cycles per sample | 42,823 cycles, 1.071 | bench workload |
| Cells, planned size | about 35,000 | 35,815 at TAPS = 10 | synthesis |
| Setup at ss, 1.60 V, 100 C, placed | WNS no worse than -0.6 ns | PLACED_WNS | placement |
| Outline | about 1.5:1 | ASPECT | floorplan |
| Starting utilization | 45% | UTILIZATION | floorplan |
| Mux pulses, 100 switchovers each way | no pulse under 5.5 ns | 6.000 ns shortest (RTL) | mux simulation |
| Bench coverage | 90% lines and branches | COVERAGE | sign-off function |
| Mutants | 26 of 30, 14 of 20 in control | MUTANTS | sign-off function |
| Skew per domain, insertion | 0.6 ns, 3.5 ns | not measured yet | |
| Idle power | at most 15% of full load | not measured yet | |
| Static IR drop | at most 2% per rail | not measured yet | |
| Sign-off in three modes | SIGNOFF PASS | not run yet | |

## Closed and open

CLOSED_OPEN

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It regenerates the model's case files and coefficient table and compares them
with the committed ones, runs the model's own checks and the clock mux
simulation, runs `signoff run signoff/retime_engine.toml --only
lock,design,bench,coverage,mutants`, takes the design through synthesis,
floorplan, power grid and global placement, holds the placed database to the
floorplan and scan targets (`scripts/check_floorplan.tcl`), and runs
`signoff run --early` on it.

| Command | Result |
|---|---|
| `make synth` | netlist in `build/synth` (ORFS synthesis) |
| `make floorplan grid global_place place` | the project's own stages, a database each |
| `make final` | tree, routing, fill and GDS in `build/final` |
| `make signoff_run` | the whole sign-off into `build/signoff/full` |

Tools the project needs, all on the machine it was built on: the `signoff`
command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts, Yosys
with read_slang, Verilator 5, Icarus Verilog, KLayout, Magic, Netgen, Python 3,
and the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros.

## Documents

- `doc/plan.rst`: the plan, with the floorplan, clocking and budgets.
- `doc/interface.rst`: ports, registers, arithmetic and ordering rules.
- `doc/design_review.rst`: the review table.
- `runs/`: the run table and a record of each run that decided something.
