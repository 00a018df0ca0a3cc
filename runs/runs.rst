Runs
====

Slack is at the slow corner (ss, 1.60 V, 100 C) in ``fast_retry`` with ideal
clocks unless the stage is a tree or later. In the row of the full sign-off,
setup is the slow corner's and hold the worst of all modes and corners.
Overflow is the global-route estimate with the routing stage's layer
adjustments. Area is the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Core (um)
     - Record
   * - first synthesis, TAPS 6, 8, 10
     - 63a877d
     - synthesis
     -
     -
     -
     -
     -
     -
     - First synthesis and the choice of TAPS
   * - planned rows, TAPS 8
     - 63a877d
     - detailed placement
     - +2.35
     - 0
     - not read
     - not run
     - not run
     - 1,901.64 x 1,101.60 (1.726:1)
     - Floorplan: planned macro rows against the real cell area
   * - redesigned rows, TAPS 10
     - bb7a41b
     - detailed placement
     - +2.25
     - 0
     - +0.10
     - 83
     - not run
     - 1,787.56 x 1,183.20 (1.511:1)
     - Floorplan: planned macro rows against the real cell area
   * - reset and detector fixes, TAPS 10
     - 0c110c1
     - detailed placement
     - +2.48
     - 0
     - not read
     - 12 (global route, first try)
     - not run
     - 1,789.86 x 1,183.20 (1.513:1)
     - Floorplan: planned macro rows against the real cell area
   * - idle power, placed and tree databases
     - 63bfe0c
     - clock tree
     - +2.02 (tree, earlier placement)
     - 0
     - +0.06
     -
     -
     -
     - Idle power against full load
   * - tree and global route
     - 42e44f3
     - global route
     - +0.13
     - 0
     - +0.09
     - 16
     - not run
     - 1,789.86 x 1,183.20 (1.513:1)
     - Clock tree and global route
   * - detailed route, first passes
     - 42e44f3
     - detailed route, stopped
     -
     -
     -
     -
     - 54,567 after the first pass
     - 1,789.86 x 1,183.20 (1.513:1)
     - Clock tree and global route
   * - open channels, clock gates
     - 23de20e
     - global route, stopped
     - +2.02 (tree)
     - 0
     - +0.05 (tree)
     - 6,822
     - not run
     - 1,731.44 x 1,169.60 (1.480:1)
     - Clock gates, channels and the outline from the scan netlist
   * - channels at 40%
     - 16d75b9
     - global route, stopped
     - +1.03 (tree)
     - 0
     - +0.05 (tree)
     - 32,368
     - not run
     - 1,731.44 x 1,169.60 (1.480:1)
     - Clock gates, channels and the outline from the scan netlist
   * - outline from the scan netlist
     - 5b2a822
     - global route
     - +0.39
     - 0
     - -0.02
     - 58
     - not run
     - 1,775.14 x 1,183.20 (1.500:1)
     - Clock gates, channels and the outline from the scan netlist
   * - detailed route, stopped at iteration 43
     - 5b2a822
     - detailed route, stopped
     -
     -
     -
     - 58
     - 106 to 139 markers from iteration 14
     - 1,775.14 x 1,183.20 (1.500:1)
     - First full pass to GDS
   * - first full pass, signed off in three modes
     - 6051491
     - GDS and full sign-off
     - -0.203
     - -0.203
     - -0.027
     - 58
     - 20 (DRC deck), 111 router markers
     - 1,775.14 x 1,183.20 (1.500:1)
     - First full pass to GDS
   * - clean checkout, first pass's flow
     - f438d62
     - GDS and full sign-off
     - -0.203
     - -0.203
     - -0.027
     - 58
     - 20 (DRC deck), 111 router markers
     - 1,775.14 x 1,183.20 (1.500:1)
     - Second pass: clean-checkout runs, pin-face blockages and the clock report
   * - widened core, pin-face blockages, four threads
     - 5daea2f
     - global route
     - +0.25
     - 0
     - +0.05
     - 16
     - not run
     - 1,775.60 x 1,183.20 (1.501:1)
     - Second pass: clean-checkout runs, pin-face blockages and the clock report
   * - clean checkout, second pass
     - 8ea7f20
     - GDS and full sign-off
     - -0.236
     - -0.236
     - -0.169 (scan_shift)
     - 16
     - 19 (DRC deck), 103 router markers
     - 1,775.60 x 1,183.20 (1.501:1)
     - Second pass: clean-checkout runs, pin-face blockages and the clock report
   * - register groups gated in idle, four threads
     - 8973b6f
     - clock tree
     - +1.82 (tree)
     - 0
     - +0.05 (tree)
     -
     -
     - 1,776.52 x 1,183.20 (1.501:1)
     - Idle power against full load
   * - tree from placement, on the placed database of 8ea7f20 (trial)
     - fd2c5ad
     - detailed route
     - +0.23 (global route)
     - 0
     - +0.05 (global route)
     - 15
     - 105 router markers
     - 1,775.60 x 1,183.20 (1.501:1)
     - Third pass: a tree built from placement, the turned macro on the tracks, idle gating
   * - clean checkout, stopped after detailed route to free the machine
     - fd2c5ad
     - detailed route
     - not read
     - not read
     - not read
     - not read
     - 102 router markers
     - 1,776.52 x 1,183.20 (1.501:1)
     - Third pass: a tree built from placement, the turned macro on the tracks, idle gating
   * - clean checkout, third pass
     - 5cffde0
     - GDS and full sign-off
     - -0.145
     - -0.145
     - +0.060
     - 13
     - 0 (DRC deck), 3 router markers
     - 1,776.52 x 1,183.20 (1.501:1)
     - Third pass: a tree built from placement, the turned macro on the tracks, idle gating
   * - clean checkout, gate copies' nets repaired
     - 1a5cd65
     - GDS and full sign-off
     - -0.053
     - -0.099
     - +0.062
     - 19
     - 0 (DRC deck), 3 router markers
     - 1,776.52 x 1,183.20 (1.501:1)
     - Third pass: a tree built from placement, the turned macro on the tracks, idle gating
   * - tree rebuilt with the trunk rule, on the placed database of 1a5cd65 (trial)
     - 8998514
     - detailed route
     - not read
     - not read
     - not read
     - 11
     - 3 router markers
     - 1,776.52 x 1,183.20 (1.501:1)
     - Clock tree closure: insertion, skew, clock slew and idle power
   * - SRAM port-0 cells beside their pins (trial)
     - cbd627e
     - global route
     - +0.131 (SRAM reads)
     - not read
     - not read
     - 6 cells
     - not run
     - 1,776.52 x 1,183.20 (1.501:1)
     - SRAM pin nets and the turned macro's east edge
   * - global-route repairs reordered, on the tree database of 1a5cd65 (trial)
     - 0735279
     - detailed route
     - -0.340
     - not read
     - -0.015
     - not read
     - 3 router markers
     - 1,776.52 x 1,183.20 (1.501:1)
     - Antenna and slew repair at global route
   * - ECO stage on the routed database of 1a5cd65 (trials)
     - 1e89119
     - ECO route, stopped at 2,440 markers
     - -0.050 before
     - not read
     - +0.020 before
     -
     - not converged
     - 1,776.52 x 1,183.20 (1.501:1)
     - ECO stage on the routed database
   * - clean checkout, closure, release 1.0
     - dfb3d84
     - GDS and full sign-off
     - +1.406
     - 0
     - +0.013
     - 24
     - 0 (DRC deck), 1 router marker
     - 1,776.52 x 1,183.20 (1.501:1)
     - Clock tree closure: insertion, skew, clock slew and idle power; Release 1.0
   * - global route with SRAM nets held and a last slew repair, on the tree database of dfb3d84 (trials gr1 to gr3)
     - 73f547a
     - global route
     - +1.90 (estimate)
     - 0
     - +0.01
     - not read
     - not run
     - 1,776.52 x 1,183.20 (1.501:1)
     - Route closure: SRAM pin nets, slew after the diodes and antennas on the detailed wires
   * - antenna rounds in the detailed route, on the global-route database of dfb3d84 (trial dr1)
     - 73f547a
     - detailed route
     - not read
     - not read
     - not read
     - 24
     - 1 router marker
     - 1,776.52 x 1,183.20 (1.501:1)
     - Route closure: SRAM pin nets, slew after the diodes and antennas on the detailed wires
   * - clean checkout, east-edge track 0.06 um inside
     - 73f547a
     - GDS and full sign-off
     - +1.732
     - 0
     - +0.020
     - not read
     - 4 (DRC deck, m4.1), 2 router markers
     - 1,776.52 x 1,183.20 (1.501:1)
     - Route closure: SRAM pin nets, slew after the diodes and antennas on the detailed wires
   * - clean checkout, route closure
     - f36d691
     - GDS and full sign-off
     - +1.716
     - 0
     - +0.017
     - not read
     - 0 (DRC deck), 0 router markers
     - 1,776.52 x 1,183.20 (1.501:1)
     - Route closure: SRAM pin nets, slew after the diodes and antennas on the detailed wires
   * - clean checkout, clock drivers held during antenna repair
     - f0fc96b
     - GDS and full sign-off
     - +1.483
     - 0
     - +0.010
     - not read
     - 0 (DRC deck), 1 router marker
     - 1,776.52 x 1,183.20 (1.501:1)
     - Antenna repair with the clock tree held
   * - ECO stage on the routed database of f0fc96b (trial, six threads)
     - bd1ec98 with the stage's restart, not committed then
     - ECO stage
     - +1.550 (ECO extraction)
     - 0
     - -0.037 (ECO extraction)
     -
     - 0 router markers, not converged
     - 1,776.52 x 1,183.20 (1.501:1)
     - ECO stage on the routed database
   * - clean checkout, clock root drive and global-route margin
     - bd1ec98
     - GDS and full sign-off
     - +1.440
     - 0
     - +0.003
     - not read
     - 1 (DRC deck, m1.2), 12 router markers
     - 1,776.52 x 1,183.20 (1.501:1)
     - Antenna repair with the clock tree held
   * - ECO stage on the routed database of bd1ec98 (trial, six threads)
     - 94d50b0
     - ECO stage
     - +1.553 (ECO extraction)
     - 0
     - +0.008 (ECO extraction)
     -
     - 1 router marker (12 before), not converged
     - 1,776.52 x 1,183.20 (1.501:1)
     - ECO stage on the routed database
   * - global route with sign-off's slow-corner resistance and the scan-in ports freed, from the tree database of bd1ec98 (trial, four threads)
     - c956819
     - global route
     - +1.97
     - 0
     - +0.05
     - not read
     -
     - 1,776.52 x 1,183.20 (1.501:1)
     - Slew on the routed wires
   * - ECO stage with the wire repair on the routed database of bd1ec98 (trial, six threads)
     - c956819 with the wire repair, not committed then
     - ECO stage
     - +1.501 (ECO extraction)
     - 0
     - +0.006 (ECO extraction)
     -
     - 0 router markers (12 before), 0 slew pins (20 before), converged
     - 1,776.52 x 1,183.20 (1.501:1)
     - ECO stage on the routed database
   * - clean checkout, slow-corner resistance and scan-in ports in the global route
     - c956819, moved to b294b01 before its ECO stage
     - GDS and full sign-off
     - +1.497
     - 0
     - +0.022
     - not read
     - 0 (DRC deck), 2 met1 shorts (router check, LVS), 34 router markers
     - 1,776.52 x 1,183.20 (1.501:1)
     - Slew on the routed wires; ECO stage on the routed database
   * - clean checkout, reset crossing mend
     - f53a8ab
     - ECO stage, stopped on a held cell's overlap
     - +1.24 (global route)
     - 0
     - +0.07 (global route)
     - not read
     - 1 router marker
     - 1,778.36 x 1,183.20 (1.503:1)
     - Reset crossings and the status copy after a clk_cfg reset
   * - the same checkout moved to the held-cell legalization
     - 4a4ebe7
     - GDS and full sign-off
     - +0.881
     - 0
     - +0.058
     - not read
     - 0 (router check, DRC deck, LVS), 6 slew pins
     - 1,778.36 x 1,183.20 (1.503:1)
     - Reset crossings and the status copy after a clk_cfg reset
   * - clean checkout, stream reset order and configuration handshake
     - c554167
     - ECO stage, opens on the clock trunk nets, not kept
     - +0.62 (global route)
     - 0
     - +0.06 (global route)
     - 77
     - 11 router markers
     - 1,782.96 x 1,183.20 (1.507:1)
     - Stream reset order and the configuration handshake
   * - the same checkout moved to the ECO's trunk net route
     - 62ec2bd
     - GDS and full sign-off
     - +0.581
     - 0
     - +0.043
     - not read
     - 0 (router check, DRC deck, LVS), die area goal missed
     - 1,782.96 x 1,183.20 (1.507:1)
     - Stream reset order and the configuration handshake

RTL freeze
----------

The RTL is frozen as it stands since commit 0c110c1, the last commit that
changed ``rtl/``. The first full pass (commit 6051491) called for no RTL
change that could be made and checked in that pass. Its idle-power miss may
call for one, gating or moving the ungated branch's registers, and from now on
an RTL change needs a reason from a report, a review row or a failing test.
The outline at freeze, from the floorplan log and the sign-off's figures of
that pass:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 1,795.38 x 1,221.28 um, 2.193 mm2
   * - core
     - 1,775.14 x 1,183.20 um, 2.100 mm2
   * - aspect ratio
     - 1.500:1
   * - utilization by the plan's definition
     - 44.99% (scan netlist, 286,516 um2), 39.66% before scan
   * - standard cells at GDS
     - 345,636 um2, 54.3% of the core beside the macros

The idle-power report gave the first such reason. Commits 4f72399, 12e51a6
and 8973b6f change the sequencer and the ring node so that three register
groups stop while idle, with no change at the ports (record "Idle power
against full load").

The clock report's insertion miss gave the second. Commit fd2c5ad gives the
clock mux dlclkp_2, clkinv_2 and nand3_4 in place of dlclkp_1, clkinv_1 and
nand3_2, with the same function (record "Third pass: a tree built from
placement, the turned macro on the tracks, idle gating").

Three failing tests gave the third. Commit 4caea82 asserts each stream
reset into the other domain at that domain's clock edges and makes the core
send its status again after a clk_cfg reset. The tests
``status_cfg_reset``, ``reset_edges`` and ``status_enables`` fail before it (record "Reset
crossings and the status copy after a clk_cfg reset").

Two more failing tests gave the fourth. Commits c156b9e, fe02fc9 and
c554167 make each side of the stream buffers wait after its own reset until
the other side is in reset, and carry the configuration to the core through
a transfer register and a two-phase handshake that a reset of one domain
alone never touches. The tests ``bm_reset_pulses`` and ``cfg_reset_copy``
fail before them (record "Stream reset order and the configuration
handshake").
