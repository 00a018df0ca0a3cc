# Lihir-RTE retry re-timing engine

The retry re-timing engine is the read channel's block that replays a failed
sector's raw ADC samples, re-times them with a forward and a backward phase
loop, and returns 8-bit re-timed samples to the buffer manager, at one sample
per cycle on an 83.3 MHz channel clock or a 50 MHz reference clock behind a
glitch-free mux. It is one flat level, `retime_engine`, in SystemVerilog on
sky130hd with six OpenRAM macros, and it carries scan.

![routed layout](runs/routed.png)

The picture is the final database of commit 8ea7f20 (`make picture`). The
design is **not signed off**. `make signoff` ran from a clean checkout of
commit 8ea7f20 to a routed, filled GDS and the whole sign-off in all three
modes, and every miss stands in `signoff/pending` with its figure, so that
the list is the closure work.

## Targets and results

Figures come from the clean-checkout `make signoff` run of commit 8ea7f20
(record "Second pass: clean-checkout runs, pin-face blockages and the clock
report") unless a row names another run.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput, 40,000-sample sector | at most 1.10 cycles per sample | 42,823 cycles, 1.071 | sign-off bench |
| Cells, planned size | about 35,000 | 33,958 synthesized (with register clock gates) | sign-off size |
| Outline | about 1.5:1 | 1.501:1, core 1,775.60 x 1,183.20 um | floorplan |
| Starting utilization | 45% | 44.95% of the scan netlist, 39.62% before scan | floorplan |
| Setup, slow corner, final | not negative | -0.236 ns, one endpoint in fast_retry (misses) | sign-off slack |
| Hold, all modes and corners, final | not negative | -0.169 ns in scan_shift, 6 to 35 endpoints; fast_retry and background_retry pass (misses) | sign-off slack |
| Skew per domain, slow corner | at most 0.6 ns | 0.387 ns core on the tree; 1.163 ns core (misses), 0.310 ns clk_bm, 0.252 ns clk_cfg routed | clock report |
| Insertion through the mux, slow corner | at most 3.5 ns at both rates | 5.12 ns on the tree; 6.05 ns (clk_ch), 6.00 ns (clk_ref) routed (misses) | clock report |
| Mux pulses, 100 switchovers each way | no pulse under 5.5 ns | 6.000 ns shortest in RTL and on the final netlist, zero-delay | mux simulation |
| Scan flush | every chain | 8 chains, no mismatch | scan check |
| Four-state reset | no unknown control output | none in three release orders | xcheck |
| Idle power, estimate | at most 15% of full load | 20.9% with extracted parasitics (misses) | idle power |
| Static IR drop, estimate | at most 2% per rail | 0.03% | sign-off ir |
| Bench coverage | 90% lines and branches | 100% and 100% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 90% and 85% | sign-off mutants |
| Router and DRC markers | none | 103 router markers, 19 DRC markers, 3 shorts (misses) | sign-off routing, drc, lvs |
| Sign-off in three modes | SIGNOFF PASS | SIGNOFF OPEN, 22 checks pass, 7 open, with the misses in `signoff/pending` | sign-off |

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
GDS. `make signoff` builds all of it from a clean checkout in about 80
minutes at eight threads and runs the whole sign-off on one layout in
`fast_retry`, `background_retry` and `scan_shift` at the slow and fast
corners, and the project's own checks. RTL freeze is declared (Runs, section
RTL freeze): the RTL is that of commit 0c110c1 with the idle-power changes
of commit 8973b6f.

Open, each with its figure in `signoff/pending`:

- routing, DRC and LVS markers, nearly all at the west edge of the turned
  `u_trajectory[2]`, 0.39 to 0.62 um inside the macro, where the router
  reaches the port-0 pins that the turn put on that edge with met4 across its
  own direction; the fix is a floorplan without that turn;
- antenna nets, one setup endpoint, hold in scan shift, and slew and
  capacitance pins over their limits. The ECO stage that would repair them on
  the routed database (`make eco`) stalls at about 5,000 router markers and
  stops on a pin without access (DRT-1231), so it is not ahead of the
  finishing stage;
- clock insertion, far over 3.5 ns, core skew, and clock slew at typical:
  they need another tree, with the register clock gates high in it;
- idle power on the final database, 20.9% in the last full run. The RTL of
  commit 8973b6f gates three more register groups and brings the tree
  database from 21.4% to 10.6% (record "Idle power against full load"), but
  the final database has not been rebuilt with it.

Known weaknesses of the project's own checks: the mux simulation on the
netlist has no back-annotated delays, runs about 50,000 core cycles and does
not check done_irq, stalls or the ring; the idle-power figure uses the
typical corner and leaves glitches out. Before commit 8ecaeba the clock report
timed the routed database with its extraction read from memory, which put the
core clock 1.4 ns early; it now reads the extraction back from a SPEF file.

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
