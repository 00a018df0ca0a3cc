# Lihir-RTE retry re-timing engine

The retry re-timing engine is the read channel's block that replays a failed
sector's raw ADC samples, re-times them with a forward and a backward phase
loop, and returns 8-bit re-timed samples to the buffer manager, at one sample
per cycle on an 83.3 MHz channel clock or a 50 MHz reference clock behind a
glitch-free mux. It is one flat level, `retime_engine`, in SystemVerilog on
sky130hd with six OpenRAM macros, and it carries scan.

![routed layout](runs/routed.png)

The last release is **release 1.0** (commit dfb3d84, record "Release 1.0").
The picture and the figures below come from the build of the reset crossing
mend: a clean checkout of commit f53a8ab, moved to commit 4a4ebe7 before its
global route ran again (record "Reset crossings and the status copy after a
clk_cfg reset", section Layout). Every stage up to the clock tree has the
same inputs in both commits. `make signoff SIGNOFF_ARGS=--record` built it
and ran the sign-off. The project's own checks were then run beside it with
the final database held as built (`make -o`). The mux engine and netlist
runs failed at first on their bench's old core reset check, which was
brought in line with the new reset ordering (commit 96a366f) before they
ran again. The sign-off was run once more with `--record` after
`signoff/pending` was renewed, which gave `runs/signoff.csv`. `make picture` was run on its final
database. Rows that name another run take their figures from it.

The design is **not signed off**. The sign-off reads SIGNOFF OPEN on that
build, with 27 checks passed and electrical open. The router check, the DRC
deck and LVS are clean, and setup, hold, antennas and clocks pass in all three
modes on one layout. Six pins of one net in the forward loop's timing
detector are over the slew limit, the project's clock report misses
clk_ref insertion by 0.020 ns, and the mux simulation on the final netlist
sees one short pulse at the slow corner. All three stand in
`signoff/pending`.

The later commits change only the mux bench, records, the README and
`signoff/pending`.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput, 40,000-sample sector, from its first input beat accepted to its last output beat taken, with both streams at full rate | at most 1.10 cycles per sample | 42,823 cycles, 1.071 | sign-off bench |
| Cells, planned size | about 35,000 | 33,888 synthesized (with register clock gates) | sign-off size |
| Outline | about 1.5:1, die at most 2,200,000 um2 | 1.503:1, core 1,778.36 x 1,183.20 um, die 2,196,594 um2 | floorplan, sign-off goals |
| Starting utilization | 45% | 44.94% of the scan netlist | floorplan |
| Setup, slow corner, final | not negative | +0.881 ns | sign-off slack |
| Hold, all modes and corners, final | not negative | +0.058 ns | sign-off slack |
| Skew per domain, slow corner | at most 0.6 ns | 0.504 ns core, 0.280 ns clk_bm, 0.194 ns clk_cfg routed | clock report |
| Insertion through the mux, slow corner | at most 3.5 ns at both rates | 3.488 ns (clk_ch), 3.520 ns (clk_ref, a miss) routed | clock report |
| Clock slew at the clock pins, typical | at most 150 ps | within the limit, sign-off clocks passes | sign-off clocks |
| Mux pulses, 100 switchovers each way | no pulse under 5.5 ns and no lost window | 6.000 ns in RTL; on the final netlist with SDF 5.983 ns (slow) and 5.962 ns (fast) at the mux output, 53 and 54 windows and every done_irq checked. The slow run also saw one low pulse of 0.680 ns on clk_core at 727.5 us, where the stimulus enters test mode (a miss) | mux simulation |
| Scan flush | every chain | 8 chains (770 x 6, 633, 144), no mismatch | scan check |
| Four-state reset | no unknown control output | none in three release orders | xcheck |
| Reset crossings | a reset of one domain reaches another only at its clock edges, status kept through a clk_cfg reset | the three tests pass, and fail on the previous resets | reset check |
| Idle power, estimate | at most 15% of full load | 12.4% with extracted parasitics and propagated clocks | idle power |
| Static IR drop, estimate | at most 2% per rail | 0.03% | sign-off ir |
| Bench coverage | 90% lines and branches | 100% and 100% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 90% and 85% | sign-off mutants |
| Router, DRC and LVS | clean | clean; the detailed route's own report keeps one met4 marker at the turned macro's edge that sign-off's router check does not read | sign-off routing, drc, lvs |
| Antenna | no net over the ratio | none over | sign-off antenna |
| Slew, capacitance | within the limits | 6 slew pins over on one net, worst 1.205 ns (a miss); no capacitance pin over | sign-off electrical |
| Hand-off views, model against block | within 10 ps | within 1 ps on six arcs | view check |
| Sign-off in three modes | SIGNOFF PASS | SIGNOFF OPEN, 27 checks pass with `--record`, electrical open on the 6 slew pins in `signoff/pending` (SIGNOFF FAIL with 25 passed before the pending rows were renewed) | sign-off |

Power, IR drop and every path through an SRAM rest on the SRAMs' typical
view only, so they are estimates.

## Closed and open

Closed: the specification (interface and plan), the bit-exact reference
model and its own checks, the full RTL at TAPS = 10, the self-checking
testbench with the sign-off's design, bench, coverage and mutant checks
passing, the clock mux simulation in RTL and on the engine RTL, the
four-state reset
check, constraints for the three modes, the flow from RTL
to GDS, and the hand-off views with their check and the integration notes
(`doc/integration.rst`). `make signoff` builds all of it from a clean
checkout and runs the whole sign-off on
one layout in `fast_retry`, `background_retry` and `scan_shift` at the slow
and fast corners, the project's own checks and the views. The build of commit
f53a8ab reached its detailed route in 18 minutes at eight threads, and the
detailed route took 73 minutes there and 87 in the build of 4a4ebe7. RTL freeze is declared
(Runs, section RTL freeze).

Closed, each with its record in `runs/`:

- reset crossings: each stream reset asserts into the other domain only at
  that domain's clock edges, and the core sends its status again after a
  clk_cfg reset, with three bench tests that fail on the previous RTL
  (record "Reset crossings and the status copy after a clk_cfg reset");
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
- routing, the DRC deck and LVS: clean in the build of 4a4ebe7. The two met1
  shorts of the build of c956819 are not there, because the new netlist
  placed differently, and their cause was not traced. The global route now
  legalizes the held cells that its repairs resize, since a resized mux gate
  overlapped its neighbour in the build of f53a8ab;
- capacitance: none over. Slew was clean in the build of c956819. The global
  route's slew repair frees the scan-in ports, which the operating SDC
  holds constant, and estimates the slow corner's wires with the
  resistance of the PDK's maximum RC rules, which sign-off extracts with.
  The ECO stage repairs what is left on the extracted wires (record "Slew
  on the routed wires").

Open:

- slew: in the build of 4a4ebe7, 6 pins on the net of
  u_forward_loop/u_detector/_1806_/Y read up to 1.205 ns at ss. The ECO
  stage resized that driver and its neighbour's, which took the slew pins
  and the router marker to none and setup to +1.220 ns, but the faster
  drivers took about 0.11 ns from short paths through those nets and 12
  endpoints missed hold (-0.079 ns by its extraction). The stage repairs
  hold only where the routed database misses it, so it handed the routed
  database on. A hold repair after the wire repair is the next change;
- clock insertion: clk_ref reaches 3.520 ns against 3.5 ns in the build of
  4a4ebe7 (3.427 ns in the build of c956819), at u_splice/splice_buffer[13][8];
- the project's own checks on the build of 4a4ebe7: the mux check in RTL,
  the engine RTL check, the reset check, the four-state check, the scan
  flush, the idle-power report, the views and the view check pass, and the
  clock report fails on the insertion above. The mux simulation on the
  final netlist with SDF passes at the fast corner and fails at the slow
  one on a single low pulse of 0.680 ns on clk_core at 727.5 us. The
  switching part of its stimulus ends about there and the run then sets
  test_mode while both sources run. The bench means to judge pulses afresh
  200 ns after that change, but it keeps judging inside those 200 ns. That
  the pulse comes from the entry into test mode was read from its time
  only, and the bench was not changed or run again;
- a weakness found by reading the RTL, not mended: a clk_cfg reset clears
  the configuration registers at once, and one that falls within the three
  core cycles in which the core copies a configuration write can leave the
  core with a mix of written and reset values until the copy after the
  reset (record "Reset crossings and the status copy after a clk_cfg
  reset", section Unchecked).

Known weaknesses of the project's own checks and of the bench: the mux
simulation on the netlist has no timing checks, a fixed SRAM read delay and
one SPEF for both corners, and does not check output stalls or the ring.
The idle-power figure uses the typical corner and leaves glitches out. The
view check compares two arcs of each mode's slow model with the block, and
checks the fast models for their ports only. Six mutants of the sign-off's
draw survive the bench, three of the 30 (14, 23, 27) and three of the 20 in
control logic (98, 105, 107). Mutant 23 leaves the first stage of the
clk_bm stream reset without its own reset, which only releases the ports
one edge earlier after a clk_bm reset, and 105 inverts a bit of the status
settle counter's increment and still counts to 24 in 24 steps. A
side-by-side simulation over every bench run, made on the draw before the
reset crossing change, found that five survivors of that draw change no
output port and that 107 only releases the core clock one clk_ref cycle
earlier after a core reset, and that the bench barely checks where the
splice point lands (adding 64 to the splice phase difference changed no
output port). It was not repeated on the new draw. The reset tests check
moves between clock edges only in zero-delay simulation and never assert a
core reset inside the first clk_bm edge's setup window, and the new rules on
reset timing (closing beat within five clk_bm cycles, overlapping resets,
slower clocks) have no test.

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
