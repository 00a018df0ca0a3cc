# Lihir-RTE retry re-timing engine

The retry re-timing engine is the read channel's block that replays a failed
sector's raw ADC samples, re-times them with a forward and a backward phase
loop, and returns 8-bit re-timed samples to the buffer manager, at one sample
per cycle on an 83.3 MHz channel clock or a 50 MHz reference clock behind a
glitch-free mux. It is one flat level, `retime_engine`, in SystemVerilog on
sky130hd with six OpenRAM macros, and it carries scan.

![routed layout](runs/routed.png)

The picture is the final database of commit 6051491 (`make picture`). The
design is **not signed off**. The first full pass reached a routed, filled GDS
and ran the whole sign-off in all three modes, and every miss stands in
`signoff/pending` with its figure, so that the list is the closure work.

## Targets and results

Figures come from the flow of commit 6051491 and the records in `runs/`
(record "First full pass to GDS") unless a row names another run.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput, 40,000-sample sector | at most 1.10 cycles per sample | 42,823 cycles, 1.071 | sign-off bench |
| Cells, planned size | about 35,000 | 33,958 synthesized (with register clock gates) | sign-off size |
| Outline | about 1.5:1 | 1.500:1, core 1,775.14 x 1,183.20 um | floorplan |
| Starting utilization | 45% | 44.99% of the scan netlist, 39.66% before scan | floorplan |
| Setup, slow corner, final | not negative | -0.203 ns, one endpoint in fast_retry (misses) | sign-off slack |
| Hold, all modes and corners, final | not negative | -0.027 ns, at most 13 endpoints (misses) | sign-off slack |
| Skew per domain, slow corner | at most 0.6 ns | 0.380 ns core on the tree; 1.134 ns core (misses), 0.190 ns clk_bm, 0.077 ns clk_cfg routed | clock report |
| Insertion through the mux, slow corner | at most 3.5 ns at both rates | 5.05 ns on the tree; 4.04 ns (clk_ch), 4.06 ns (clk_ref) routed (misses) | clock report |
| Mux pulses, 100 switchovers each way | no pulse under 5.5 ns | 6.000 ns shortest in RTL and on the final netlist, zero-delay | mux simulation |
| Scan flush | every chain | 8 chains, no mismatch | scan check |
| Four-state reset | no unknown control output | none in three release orders | xcheck |
| Idle power, estimate | at most 15% of full load | 21.2% with extracted parasitics (misses) | idle power |
| Static IR drop, estimate | at most 2% per rail | 0.03% | sign-off ir |
| Bench coverage | 90% lines and branches | 100% and 100% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 90% and 85% | sign-off mutants |
| Router and DRC markers | none | 111 router markers, 20 DRC markers, 5 shorts (misses) | sign-off routing, drc, lvs |
| Sign-off in three modes | SIGNOFF PASS | SIGNOFF OPEN, 23 checks pass, 7 open | sign-off |

Power, IR drop and every path through an SRAM rest on the SRAMs' typical
view only, so they are estimates.

## Closed and open

Closed: the specification (interface and plan), the
bit-exact reference model and its own checks, the full RTL at TAPS = 10, the
self-checking testbench with the sign-off's design, bench, coverage and
mutant checks passing, the clock mux simulation in RTL and on the final
netlist, the four-state reset check, constraints for the three modes, and the
flow from RTL to GDS: synthesis with register clock gates, floorplan sized
from the scan netlist, scan replacement and stitching (eight chains, flushed
on the final database), the clock tree, global and detailed routing, fill and
GDS. The whole sign-off ran on one layout in `fast_retry`,
`background_retry` and `scan_shift` at the slow and fast corners. RTL freeze
is declared (Runs, section RTL freeze): the RTL is that of commit 0c110c1.

Open, each with its figure in `signoff/pending`:

- routing, DRC and LVS markers, nearly all at the west edge of the turned
  `u_trajectory[2]`, whose port-0 pins the router reaches too close to the
  macro's metal;
- 121 antenna nets, one setup endpoint (-0.203 ns), a few hold endpoints
  (-0.027 ns), 45 slew and 9 SRAM capacitance pins over their limits, five
  unbuffered scan_out ports and 98 clock pins over the 150 ps clock slew at
  typical. The ECO stage that repairs them on the routed database
  (`make eco`) stops on a pin without access (DRT-1231) and is not yet ahead
  of the finishing stage;
- core skew on the routed wires (1.134 ns), clock insertion (4.06 ns) and
  idle power (21.2%), which the project's own scripts measure;
- `make signoff` has not yet been run from a clean checkout in one go. Its
  stages were each built by `make` in one build folder this pass.

Known weaknesses of the project's own checks: the mux simulation on the
netlist has no back-annotated delays, runs about 50,000 core cycles and does
not check done_irq, stalls or the ring; the idle-power figure uses the
typical corner and leaves glitches out.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It regenerates the model's case files and coefficient table and compares them
with the committed ones, runs the model's own checks, the clock mux
simulation and the four-state reset check, runs `signoff run
signoff/retime_engine.toml --only lock,design,bench,coverage,mutants`, takes
the design through synthesis, floorplan, power grid and global placement,
holds the placed database to the floorplan and scan targets
(`scripts/check_floorplan.tcl`), flushes its scan chains, and runs `signoff
run --early` on it.

| Command | Result |
|---|---|
| `make synth` | netlist in `build/synth` (ORFS synthesis) |
| `make floorplan grid global_place place` | the project's own stages, a database each |
| `make clock_tree global_route route` | tree, global and detailed routing |
| `make final` | fill, final database, SPEF and GDS in `build/final` |
| `make eco` | repairs on the routed database (not yet in the chain) |
| `make signoff` | everything to GDS, then the sign-off and the project's own checks; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make signoff_run` | the sign-off alone into `build/signoff/full` |

Tools the project needs, all on the machine it was built on: the `signoff`
command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts, Yosys
with read_slang, Verilator 5, Icarus Verilog, KLayout, Magic, Netgen, Python 3,
and the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros.

## Documents

- `doc/plan.rst`: the plan, with the floorplan, clocking and budgets.
- `doc/interface.rst`: ports, registers, arithmetic and ordering rules.
- `doc/design_review.rst`: the review table.
- `runs/`: the run table and a record of each run that decided something.
