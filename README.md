# Lihir-RTE retry re-timing engine

The retry re-timing engine is the read channel's block that replays a failed
sector's raw ADC samples, re-times them with a forward and a backward phase
loop, and returns 8-bit re-timed samples to the buffer manager, at one sample
per cycle on an 83.3 MHz channel clock or a 50 MHz reference clock behind a
glitch-free mux. It is one flat level, `retime_engine`, in SystemVerilog on
sky130hd with six OpenRAM macros, and it carries scan.

![routed layout](runs/routed.png)

The last release is **release 1.0** (commit dfb3d84, record "Release 1.0").
The picture and the figures below come from the build of the stream reset
order and configuration handshake mend: a clean checkout of commit c554167
ran to the detailed route and was moved to commit 62ec2bd before its ECO
stage (record "Stream reset order and the configuration handshake", section
Layout). `make final` built it, `signoff run signoff/retime_engine.toml
--record` gave `runs/signoff.csv`, and the project's own checks ran beside
it with the final database held as built (`make -o`). `make picture` was
run on its final database. Rows that name another run take their figures
from it.

The design is **not signed off**. The sign-off reads SIGNOFF OPEN on that
build, with 27 checks passed and one open: the die is 2,202,200 um2 against
the goal of 2,200,000 um2, because the mended RTL's cells widened the core
by 4.6 um at the floorplan's 45% utilization. The goal stands in
`signoff/pending`. The router check, the DRC deck and LVS are clean, and
setup, hold, slew, capacitance, antennas and clocks pass in all three modes
on one layout.

The later commits change only benches, documents, records, the README and
`signoff/pending`.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput, 40,000-sample sector, from its first input beat accepted to its last output beat taken, with both streams at full rate | at most 1.10 cycles per sample | 42,823 cycles, 1.071 | sign-off bench |
| Cells, planned size | about 35,000 | 34,156 synthesized (with register clock gates) | sign-off size |
| Outline | about 1.5:1, die at most 2,200,000 um2 | 1.507:1, core 1,782.96 x 1,183.20 um, die 2,202,200 um2 (a miss) | floorplan, sign-off goals |
| Starting utilization | 45% | 44.93% of the scan netlist | floorplan |
| Setup, slow corner, final | not negative | +0.581 ns | sign-off slack |
| Hold, all modes and corners, final | not negative | +0.043 ns | sign-off slack |
| Skew per domain, slow corner | at most 0.6 ns | 0.420 ns core, 0.254 ns clk_bm, 0.260 ns clk_cfg routed | clock report |
| Insertion through the mux, slow corner | at most 3.5 ns at both rates | 3.480 ns (clk_ch), 3.470 ns (clk_ref) routed | clock report |
| Clock slew at the clock pins, typical | at most 150 ps | within the limit, sign-off clocks passes | sign-off clocks |
| Mux pulses, 100 switchovers each way | no pulse under 5.5 ns and no lost window | 6.000 ns in RTL; on the final netlist with SDF 5.981 ns (slow) and 5.962 ns (fast) at the mux output, 53 and 54 windows and every done_irq checked. At the entry into test mode with both sources running, which the bench reports without judging, the slow run saw a pulse of 0.666 ns and the fast run 12.436 ns | mux simulation |
| Scan flush | every chain | 8 chains (770 x 6, 634, 189), no mismatch | scan check |
| Four-state reset | no unknown control output | none in three release orders | xcheck |
| Reset crossings | a reset of one domain reaches another only at its clock edges, neither side of a stream buffer leaves reset before the other has entered it, nothing the core copies changes in its copy cycle | the five tests pass; each fails on the RTL it was written against | reset check |
| Idle power, estimate | at most 15% of full load | 12.6% with extracted parasitics and propagated clocks | idle power |
| Static IR drop, estimate | at most 2% per rail | 0.03% | sign-off ir |
| Bench coverage | 90% lines and branches | 100% and 100% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 90% and 80% | sign-off mutants |
| Router, DRC and LVS | clean | clean | sign-off routing, drc, lvs |
| Antenna | no net over the ratio | none over | sign-off antenna |
| Slew, capacitance | within the limits | within the limits, after the ECO stage's repair of 6 slew pins on one net | sign-off electrical |
| Hand-off views, model against block | within 10 ps | within 1 ps on six arcs | view check |
| Sign-off in three modes | SIGNOFF PASS | SIGNOFF OPEN, 27 checks pass with `--record`, goals open on the die area in `signoff/pending` | sign-off |

Power, IR drop and every path through an SRAM rest on the SRAMs' typical
view only, so they are estimates.

## Closed and open

Closed: the specification (interface and plan), the bit-exact reference
model and its own checks, the full RTL at TAPS = 10, the self-checking
testbench with the sign-off's design, bench, coverage and mutant checks
passing, the clock mux simulation in RTL and on the engine RTL, the
four-state reset check, constraints for the three modes, the flow from RTL
to GDS, and the hand-off views with their check and the integration notes
(`doc/integration.rst`). `make signoff` builds all of it from a clean
checkout and runs the whole sign-off on one layout in `fast_retry`,
`background_retry` and `scan_shift` at the slow and fast corners, the
project's own checks and the views. The build of commit c554167 reached its
global route in 22 minutes at eight threads, and the detailed route took
100 minutes there. RTL freeze is declared (Runs, section RTL freeze).

Closed, each with its record in `runs/`:

- stream reset order: after its own reset each side of the stream buffers
  waits until the other side is in reset, so no stale beat leaves after a
  clk_bm or core reset of any width, with a test that fails on the
  previous RTL (record "Stream reset order and the configuration
  handshake");
- the configuration copy: the core copies a transfer register through a
  two-phase handshake, and a reset of either domain alone never changes
  what the core copies, with a checker bound into the ring node and a test
  that fails on the previous RTL (same record). `core_reset_n` and
  `cfg_reset_n` must be asserted together at power-up;
- reset crossings: each stream reset asserts into the other domain only at
  that domain's clock edges, and the core sends its status again after a
  clk_cfg reset (record "Reset crossings and the status copy after a
  clk_cfg reset");
- the clock tree: gates on the branches that run in idle drive leaf
  buffers, the trunk nets route at twice the width and spacing, the
  balances keep headroom below the latest branch, and the antenna repair
  holds every clock driver in place, so that the routed insertion stays
  within 3.5 ns (3.480 ns in the build of c554167) and the core skew at
  0.420 ns (records "Clock tree closure" and "Antenna repair with the clock
  tree held");
- SRAM read data and setup: every cell on an SRAM port-0 net stands beside
  its pin, the floorplan check bounds those nets at 50 um, the global-route
  repairs leave them unbuffered, and a net that the global route detours
  along the pin face gets direct guides, so that no SRAM pin misses its
  capacitance limit (records "SRAM pin nets and the turned macro's east
  edge" and "Route closure: SRAM pin nets, slew after the diodes and
  antennas on the detailed wires");
- antennas: the detailed route repairs antennas on its own wires and routes
  again in the same session, and no net is over the ratio;
- routing, the DRC deck, LVS, slew and capacitance: clean in the build of
  c554167. The detailed route left 11 markers and 6 slew pins, and the ECO
  stage routed them away. Its route now takes every net with a
  non-default rule anew, since in the builds of 4a4ebe7 and c554167 it left
  about 50 clock trunk nets open, which its extraction read as hold and
  setup misses (record "Stream reset order and the configuration
  handshake", section Layout).

Open:

- the die area goal: 2,202,200 um2 against 2,200,000 um2 in the build of
  c554167, in `signoff/pending`. The mended RTL added about 2,300 um2 of
  cells with scan, and the floorplan's 45% utilization widened the core to
  1,782.96 um. The next floorplan has to take 4.6 um of width back, and
  that takes a new layout run;
- the entry into test mode: with both sources running, the mux's output
  gives a pulse of 0.666 ns at the slow corner in the 200 ns after
  test_mode rises (12.436 ns at the fast corner). The bench measures that
  window but does not judge it, as it always meant to, because the
  specification gives no pulse width for that untimed change (commit
  20eaef6). Scan entry with the sources stopped, or a rule for it in the
  integration notes, would close it;
- the global route of the build of c554167 had an overflow of 77, against
  28 before, in the band south of the window macros. The detailed route
  cleared all but 11 markers, and the ECO stage the rest.

Known weaknesses of the project's own checks and of the bench: the mux
simulation on the netlist has no timing checks, a fixed SRAM read delay and
one SPEF for both corners, and does not check output stalls or the ring.
The idle-power figure uses the typical corner and leaves glitches out. The
view check compares two arcs of each mode's slow model with the block, and
checks the fast models for their ports only. Seven mutants of the
sign-off's draw survive the bench, three of the 30 (14, 19, 29) and four of
the 20 in control logic (97, 105, 106, 108). 19 (the core side's stream
reset flag stuck at 1) is hidden by the mux, which restarts the core clock
after a core reset later than the clk_bm side enters its stream reset. 105
(the raw clk_cfg reset left out of `config_clear_n`) changes only whether a
sector starting in a clk_cfg reset that follows a core reset within about
100 ns runs on the old or the reset values, both allowed. 106 inverts a bit
of the status settle counter's increment and still counts to 24 in 24
steps. 108 only restarts the core clock one clk_ref cycle earlier after a
core reset. 14, 29 and 97 were not examined on this draw. The reset tests
check moves between clock edges only in zero-delay simulation, keep their
pulses 0.3 ns clear of clock edges, and vary only the clk_ch period, so the
new bounds on `in_tready` after a short clk_bm reset, on the status
registers after a clk_cfg reset and on the write latency are derived from
the RTL and not simulated at their limits. No test covers a configuration
write during a core reset, or core and clk_cfg resets together. In
zero-delay simulation the previous ring node never made a mixed copy, so
that test fails on it only through the bound checker. The bench fails on
the netlist that the mutant check builds, with no mutant active and random
starting values, for two of eight seeds (a setting that sign-off's runs do
not use, and under which the RTL passes); the cause was not traced.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It regenerates the model's case files and coefficient table and compares them
with the committed ones, runs the model's own checks, the clock mux
simulation, the four-state reset check and the reset crossing tests, runs `signoff run
signoff/retime_engine.toml --only lock,design,bench,coverage,mutants`, takes
the design through synthesis, floorplan, power grid and global placement,
holds the placed database to the floorplan and scan targets
(`scripts/check_floorplan.tcl`), flushes its scan chains, runs `signoff
run --early` on it, and writes and checks the early hand-off views
(`make ci_views`).

| Command | Result |
|---|---|
| `make synth` | netlist in `build/synth` (ORFS synthesis) |
| `make floorplan grid global_place place` | the project's own stages, a database each |
| `make clock_tree global_route route` | tree, global and detailed routing |
| `make final` | fill, final database, SPEF and GDS in `build/final` |
| `make eco` | repairs on the routed database, between the detailed route and the finishing stage; hands the routed database on when there is nothing to repair or the repair does not converge |
| `make signoff` | everything to GDS, then the sign-off and the project's own checks; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make signoff_run` | the sign-off alone into `build/signoff/full` |
| `make clock_report` | skew, insertion by segment and scan chain ends of a database (`CLOCK_REPORT_DB`, `CLOCK_REPORT_CORNER`) |
| `make idle_power` | idle against full-load power of a database, by clock branch and unit (`POWER_DB`, `POWER_SPEF`) |
| `make reset_check` | the bench's five reset tests, with checks inside the design (`RESET_ARGS="--broken previous"`, `unordered` or `cleared` runs them on an older copy and must fail) |
| `make mux_netlist_check` | the clock mux simulation on the final netlist with SDF at the slow and fast corners |
| `make mux_engine_check` | the same stimulus on the engine RTL |
| `make views` | hand-off views of the final database in `build/views` |
| `make view_check` | every view read back by the tool that consumes it |

Tools the project needs, all on the machine it was built on: the `signoff`
command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts, Yosys
with read_slang, Verilator 5, Icarus Verilog, KLayout, Magic, Netgen, Python 3,
and the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros.

## Hand-off views

After `make final` (or `make signoff`, which runs both steps after the
sign-off), an integrator builds the views with

    make views
    make view_check

`make views` writes into `build/views` the GDS, the LEF abstract, the
netlist with and without supplies, SPEF at the slow and fast extraction
corners, a Liberty timing model of `fast_retry`, `background_retry` and
`scan_shift` at the slow and fast corners, and the SDC of each mode. It takes
the final database unless `VIEWS_DB` names another, and took 107 s on the
final database of commit 1a5cd65. `make view_check` reads each view back
with OpenSTA, OpenROAD or KLayout, holds one setup and one clock-to-output
arc of each mode's slow model to the block's own report within 10 ps, and
ends in `VIEWS PASS`. `make view_check_broken` runs it on a model with a port
taken out and must end in `VIEWS FAIL`. How to use each view, and what the
models leave out, is in `doc/integration.rst`.

CI checks only the abstract, both netlists and the `fast_retry` model at the
slow corner, written from the placed database with estimated parasitics and
held to the block within 100 ps. It does not check the GDS, the SPEF, the SDC
views, the other modes, the fast corner or any routed figure.

## Documents

- `doc/plan.rst`: the plan, with the floorplan, clocking and budgets.
- `doc/interface.rst`: ports, registers, arithmetic and ordering rules.
- `doc/design_review.rst`: the review table.
- `doc/integration.rst`: outline, supply, clocks, port rules, scan and the
  hand-off views, for the top level.
- `runs/`: the run table and a record of each run that decided something.
