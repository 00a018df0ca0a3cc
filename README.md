# Lihir-RTE retry re-timing engine

The retry re-timing engine is the read channel's block that replays a failed
sector's raw ADC samples, re-times them with a forward and a backward phase
loop, and returns 8-bit re-timed samples to the buffer manager, at one sample
per cycle on an 83.3 MHz channel clock or a 50 MHz reference clock behind a
glitch-free mux. It is one flat level, `retime_engine`, in SystemVerilog on
sky130hd with six OpenRAM macros, and it carries scan.

![routed layout](runs/routed.png)

The last release is **release 1.0** (commit dfb3d84, record "Release 1.0").
The picture and the sign-off figures below come from the clean-checkout
build of commit c956819, whose checkout was moved to commit b294b01 while
its detailed route ran, so that the ECO stage and everything after it ran
the scripts of b294b01 (the earlier stages have the same inputs in both).
`make picture` was run on its final database. Its sign-off and the
project's own checks were run side by side on that build, as `make signoff
SIGNOFF_ARGS=--record` runs them, and `runs/signoff.csv` comes from that
run. Rows that name another run take their figures from it. The design is
**not signed off**. The sign-off reads SIGNOFF FAIL on that build, with 26
checks passed and two failed, routing and LVS, both on the same two met1
shorts, which stand in `signoff/pending`. Setup, hold, slew, capacitance,
antennas, clocks and the DRC deck pass in all three modes on one layout.
The slew misses of the runs of f0fc96b and bd1ec98 are closed (record "Slew
on the routed wires").

The later commits change only records, the README and `signoff/pending`.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput, 40,000-sample sector, from its first input beat accepted to its last output beat taken, with both streams at full rate | at most 1.10 cycles per sample | 42,823 cycles, 1.071 | sign-off bench |
| Cells, planned size | about 35,000 | 34,005 synthesized (with register clock gates) | sign-off size |
| Outline | about 1.5:1, die at most 2,200,000 um2 | 1.501:1, core 1,776.52 x 1,183.20 um, die 2,194,357 um2 | floorplan, sign-off goals |
| Starting utilization | 45% | 44.95% of the scan netlist | floorplan |
| Setup, slow corner, final | not negative | +1.497 ns | sign-off slack |
| Hold, all modes and corners, final | not negative | +0.022 ns | sign-off slack |
| Skew per domain, slow corner | at most 0.6 ns | 0.418 ns core, 0.323 ns clk_bm, 0.307 ns clk_cfg routed | clock report |
| Insertion through the mux, slow corner | at most 3.5 ns at both rates | 3.420 ns (clk_ch), 3.427 ns (clk_ref) routed | clock report |
| Clock slew at the clock pins, typical | at most 150 ps | within the limit, sign-off clocks passes | sign-off clocks |
| Mux pulses, 100 switchovers each way | no pulse under 5.5 ns and no lost window | 6.000 ns in RTL; 5.976 ns (slow) and 5.962 ns (fast) at the mux output and 5.947 ns at a gated leaf on the final netlist with SDF, 53 and 54 windows and every done_irq checked | mux simulation, run of f0fc96b, record "Clock mux simulation with back-annotated delays" |
| Scan flush | every chain | 8 chains (770 x 5, 766, 632, 144), no mismatch | scan check |
| Four-state reset | no unknown control output | none in three release orders | xcheck |
| Idle power, estimate | at most 15% of full load | 12.7% with extracted parasitics and propagated clocks | idle power |
| Static IR drop, estimate | at most 2% per rail | 0.03% | sign-off ir |
| Bench coverage | 90% lines and branches | 100% and 100% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 90% and 85% | sign-off mutants |
| Router, DRC and LVS | clean | DRC deck clean; sign-off's router check and LVS fail on 2 met1 shorts (misses); the detailed route's own report held 34 markers, which the ECO stage took to 3 on one short but did not keep | sign-off routing, drc, lvs |
| Antenna | no net over the ratio | none over | sign-off antenna |
| Slew, capacitance | within the limits | none over | sign-off electrical |
| Hand-off views, model against block | within 10 ps | within 1 ps on six arcs | view check |
| Sign-off in three modes | SIGNOFF PASS | SIGNOFF FAIL, 26 checks pass with `--record`, 2 fail (routing, lvs) on the same two shorts, now in `signoff/pending` | sign-off |

Power, IR drop and every path through an SRAM rest on the SRAMs' typical
view only, so they are estimates.

## Closed and open

Closed: the specification (interface and plan), the bit-exact reference
model and its own checks, the full RTL at TAPS = 10, the self-checking
testbench with the sign-off's design, bench, coverage and mutant checks
passing, the clock mux simulation in RTL, on the engine RTL and on the
final netlist with SDF at the slow and fast corners, the four-state reset
check, constraints for the three modes, the flow from RTL
to GDS, and the hand-off views with their check and the integration notes
(`doc/integration.rst`). `make signoff` builds all of it from a clean
checkout and runs the whole sign-off on
one layout in `fast_retry`, `background_retry` and `scan_shift` at the slow
and fast corners, the project's own checks and the views. The build of commit
c956819 took about four and three quarter hours to the end of its sign-off
at eight threads, beside other runs on the same machine, three hours of it
in the detailed route (a run alone took 115 minutes before). RTL freeze is declared
(Runs, section RTL freeze).

Closed, each with its record in `runs/`:

- the clock tree: gates on the branches that run in idle drive leaf
  buffers, the trunk nets route at twice the width and spacing, the
  balances keep headroom below the latest branch, and the antenna repair
  holds every clock driver in place, so that the routed insertion stays
  within 3.5 ns and the core skew at 0.418 ns in the build of c956819 (records "Clock tree closure"
  and "Antenna repair with the clock tree held");
- SRAM read data and setup: every cell on an SRAM port-0 net stands beside
  its pin, the floorplan check bounds those nets at 50 um, the global-route
  repairs leave them unbuffered, and a net that the global route detours
  along the pin face gets direct guides, so that no SRAM pin misses its
  capacitance limit (records "SRAM pin nets and the turned macro's east
  edge" and "Route closure: SRAM pin nets, slew after the diodes and
  antennas on the detailed wires");
- antennas: the detailed route repairs antennas on its own wires and routes
  again in the same session, and no net is over the ratio;
- the DRC deck: clean in the runs of f0fc96b and c956819;
- slew and capacitance: none over in the build of c956819. The global
  route's slew repair frees the scan-in ports, which the operating SDC
  holds constant, and estimates the slow corner's wires with the
  resistance of the PDK's maximum RC rules, which sign-off extracts with.
  The ECO stage repairs what is left on the extracted wires (record "Slew
  on the routed wires").

Open:

- routing and LVS: sign-off's router check and LVS fail on the same two
  met1 shorts in the build of c956819, in `signoff/pending`. One is
  u_splice/_1031_ across the VSS rail at (868.25, 557.60) um, which the
  detailed route and all three ECO sessions left. The other is
  u_backward_loop/u_interpolator/_3284_ with net3230 at (1145.20, 623.73)
  um, one of the 30 markers that the detailed route left among the
  interpolator's nets (12 in the run of bd1ec98, in the same area). The
  met4 marker at the turned macro's east edge (net3901) is in the
  router's own report again but not in sign-off's. The cause of the
  crowding in the interpolator and of the VSS short was not traced;
- the ECO stage: on the routed database of c956819 its third session took
  the router's 34 markers to 3, all on the VSS short, with setup, hold,
  slew and antennas kept, but a result with markers left is handed on
  unchanged, so the 34-marker database went to the finishing stage. On
  the routed database of bd1ec98 it converged with no marker, slew pin or
  antenna net left (record "ECO stage on the routed database");
- the project's own checks on the build of c956819: the mux check in RTL,
  the engine RTL check, the views, the view check, the four-state check,
  the scan flush, the clock report and the idle-power report passed. The
  mux simulation on the final netlist with SDF was still running when
  these figures were written, so the mux pulse row above comes from the
  run of f0fc96b. A `make` of the checks that take the final database as
  a prerequisite began to build the ECO stage again, because the ECO
  stage's settings had gained `ECO_WIRE_BUFFER` since that make had read
  the makefiles. It was stopped, and those checks were run with the final
  database held as built (`make -o`).

Known weaknesses of the project's own checks and of the bench: the mux
simulation on the netlist has no timing checks, a fixed SRAM read delay and
one SPEF for both corners, and does not check output stalls or the ring.
The idle-power figure uses the typical corner and leaves glitches out. The
view check compares two arcs of each mode's slow model with the block, and
checks the fast models for their ports only. Six mutants of the sign-off's
draw survive the bench, three of the 30 (14, 26, 32) and three of the 20 in
control logic (98, 105, 107). A side-by-side simulation of the design and
each mutant over every bench run found that five of them change no output
port, and that 107 only releases the core clock one clk_ref cycle earlier
after a core reset, which the specification allows, so no port check was
written for them. The same probe found that the bench barely checks where
the splice point lands: adding 64 to the splice phase difference changed no
output port.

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
| `make reset_check` | the bench's reset crossing tests, with checks inside the design (`RESET_ARGS=--broken` runs them on the previous resets and must fail) |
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
