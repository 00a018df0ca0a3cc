# Lihir-RTE retry re-timing engine

The retry re-timing engine is the read channel's block that replays a failed
sector's raw ADC samples, re-times them with a forward and a backward phase
loop, and returns 8-bit re-timed samples to the buffer manager, at one sample
per cycle on an 83.3 MHz channel clock or a 50 MHz reference clock behind a
glitch-free mux. It is one flat level, `retime_engine`, in SystemVerilog on
sky130hd with six OpenRAM macros, and it carries scan.

![placed layout](runs/placed.png)

The picture is the placed database of commit bb7a41b (`make picture`). The
design is **not signed off**: the layout is placed, its clock tree built and
globally routed, but not yet finished, and the full sign-off has not been run.

## Targets and results

Figures come from commit 0c110c1 unless a row names another run (`make place`, the CI run of `make ci` on a clean checkout, and the records in `runs/`).

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput, 40,000-sample sector | at most 1.10 cycles per sample | 42,823 cycles, 1.071 | bench workload |
| Cells, planned size | about 35,000 | 35,815 at TAPS = 10 | synthesis |
| Setup at ss, 1.60 V, 100 C, placed, ideal clocks | WNS no worse than -0.6 ns | +2.48 ns, TNS 0 | detailed placement |
| Outline | about 1.5:1 | 1.513:1, core 1,789.86 x 1,183.20 um | floorplan |
| Starting utilization | 45% | 44.99% | floorplan |
| Mux pulses, 100 switchovers each way | no pulse under 5.5 ns | 6.000 ns shortest (RTL) | mux simulation |
| Bench coverage | 90% lines and branches | 100% and 100% | sign-off function |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | sign-off function |
| Skew per domain, estimate | at most 0.6 ns | 0.318 ns core, 0.054 ns clk_bm, 0.016 ns clk_cfg | clock tree |
| Insertion through the mux, estimate | at most 3.5 ns at both rates | 4.01 ns (clk_ch), 3.99 ns (clk_ref), misses | clock tree |
| Setup and hold at global route | not negative | +0.13 ns, +0.09 ns, overflow 16 | global route |
| Idle power, estimate | at most 15% of full load | 20.8% placed, 40.9% with the tree (misses) | idle power |
| Static IR drop | at most 2% per rail | not measured yet | |
| Sign-off in three modes | SIGNOFF PASS | not run yet | |

## Closed and open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the
bit-exact reference model and its own checks, the full RTL at TAPS = 10, the
self-checking testbench (12 runs) with the sign-off's design, bench, coverage
and mutant checks passing, the clock mux simulation in RTL, the four-state
reset check, constraints for the three modes, and the flow through detailed
placement on the redesigned floorplan, with eight scan chains stitched and
flushed, the CI floorplan check and the early sign-off passing. On the placed
database the sign-off's size, structure, equivalence, RTL comparison, crossing
and gate-level simulation checks pass (each run from a `make` stage and
`signoff run --only`, not yet from one `make signoff`).

Open: detailed routing (its first passes left 54,567 violations and were
stopped), fill and GDS; the whole sign-off in all three modes; the clock
insertion, which misses the 3.5 ns budget by 0.5 ns on the tree database; the
mux simulation on the routed netlist; the idle-power target, which misses
until synthesis maps the register-level clock gates that the plan calls for;
and RTL freeze, which is not declared, because that work and the first full
sign-off may still call for RTL changes. Each miss of the project's own checks
stands in `signoff/pending` with its figure.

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
