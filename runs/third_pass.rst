Third pass: a tree built from placement, the turned macro on the tracks, idle gating
===================================================================================

The second pass left the clock tree as the largest miss: 6.05 ns of insertion
from clk_ch and 1.16 ns of core skew on the final database, against 3.5 ns and
0.6 ns. This pass replaces the tree, moves the turned macro onto the routing
tracks, gates three register groups in idle (record "Idle power against full
load") and repairs hold in shift.

Clock tree
----------

The tree builder split each root net into a tree for its registers and a
tree for the register clock gates on it, then built a tree below each of the
156 gates. On the second pass's tree database the latest register sat behind
nine stages after the mux: the root gate, a drive buffer, three levels of
clkbuf_16 with 200 to 260 fF each, the register clock gate, two more levels
and up to 1.07 ns of delay cells that the balancing put in front of the
earlier groups. The clock paths read, at the slow corner:

::

    0.396  1.676 ^ u_clock_mux/u_combine/Y (sky130_fd_sc_hd__nand3_2)
    0.444  2.813 ^ u_backward_gate/clock_drive4309/X (sky130_fd_sc_hd__clkbuf_16)
    0.596  4.169 ^ clkbuf_2_3_0_clk_backward_regs/X (sky130_fd_sc_hd__clkbuf_16)
    1.071  5.240 ^ clock_delay4572/X (sky130_fd_sc_hd__clkdlybuf4s50_1)
    0.301  5.541 ^ clkbuf_leaf_12_clk_backward_regs/X (sky130_fd_sc_hd__clkbuf_16)

The clock tree stage now builds the trees itself:

- every register clock gate is copied until each copy drives at most ten
  registers within 80 um (about 725 copies), so that no gate has a tree of
  its own below it;
- the other registers and the macro clock pins are grouped the same way under
  clkbuf_8 leaf buffers of up to twenty;
- above those, levels of clkinv_16 in pairs, each net held to an estimated
  0.3 pF of pins and Steiner wire, and clkbuf_16 drive buffers beside the root;
- each clock port gets one clkbuf_16 at its pin, and the mux's cells are
  dlclkp_2, clkinv_2 and nand3_4 in place of dlclkp_1, clkinv_1 and nand3_2.

At the slow corner a clkinv_16 with 0.1 pF takes 0.19 ns and a clkbuf_16
0.38 ns, and the inverter levels come in pairs so that the gates and
registers see the true clock. The branch balance then lines up the latest sink
of each branch with the slowest branch, and the leaf balance lifts the early
groups, as before.

The tree was tuned on the placed database of the second pass, one stage and
the clock report a trial (slow corner, parasitics from placement, the clock
report's insertion):

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion clk_ch (ns)
     - Core skew (ns)
   * - tree builder (second pass)
     - 5.12
     - 0.39
   * - tree builder, gate copies of twenty
     - 4.73
     - 0.46
   * - own buffer tree, groups by count
     - 4.10
     - 0.34
   * - gate copies of ten, one clock buffer at each pin
     - 3.97
     - 0.34
   * - copies and leaves within 80 um
     - 3.93
     - 0.32
   * - inverter levels in pairs, loads within 0.3 pF
     - 3.40
     - 0.33

Copies of six registers (1,226 copies) and loads within 0.22 pF were tried and
came out 0.1 to 0.3 ns later, because they add load or a pair of levels above
the gates. Routed with that tree (trial, detailed route of 20 iterations),
the clock report read 3.583 ns from clk_ch, 3.618 ns from clk_ref and 0.492 ns
of core skew, so routing adds about 0.18 ns.

Turned macro
------------

The second pass left 95 of its 101 router markers and the 12 m4.2 markers of
the DRC deck at the west edge of the turned ``u_trajectory[2]``. Its port-0
pins there are met4 stubs 1.06 um deep in a strip of 0.62 um that holds none of
the macro's met3 and met4 obstructions, and pin access finds planar access
points only (``#macroValidViaAp = 0``), because met4 is the top signal layer.
With the met4 track 0.24 um inside the edge, the router ran wrong-way jogs and
wires along the strip, 0.19 to 0.23 um from the obstructions where 0.3 and
0.4 um apply, and wires past a neighbouring pin shorted to it:

::

    NEW met4 ( 1369420 443700 ) ( * 446270 0 )
    violation type: Metal Spacing
        srcs: inst:u_trajectory\[2\]/u_macro net:u_trajectory\[2\]/net2642
        bbox = (1369.5700, 443.5500) - (1369.8000, 445.4800) on Layer met4

The floorplan now stands the macro 0.78 um west of the core's east edge, which
puts a met4 track 0.10 um inside its west edge, raises it 0.15 um so that the
pin centres sit on met3 tracks, and fills the strip between the pins with met4
blockages. Each part was tried on a cut of the routed database that keeps the
channel, the macro and every cell on its west-edge nets (3,744 instances, 2,378
nets), with pin access, global route and 20 router iterations:

.. list-table::
   :header-rows: 1

   * - Trial on the cut
     - Markers within 2 um of the west edge
   * - placement of the second pass
     - 101
   * - move, lift and blockages
     - 0
   * - move and lift, no blockages
     - 7
   * - move and blockages, no lift
     - 20
   * - lift and blockages, no move
     - 102
   * - met4 blockages alone
     - 172
   * - via-in-pin layers met3 to met4 on the router
     - 99 (stopped at iteration 2)

The floorplan check counts the turned macro flush within one routing pitch
(0.92 um across, 0.68 um up) and excepts the met4 track 0.32 um beyond its east
edge, in the 0.78 um sliver before the core's edge, where only the tie-offs of
its port-1 pins run. With the macro moved 1 um further, the check fails:

::

    FAIL macro u_trajectory[2]                      R270 (designed R270), south row, not flush with the core edge, on the grid, FIRM
    FAIL south row ends                             flush with the core's west edge, 1.78 um from its east edge
    FAIL met4 tracks beside u_trajectory[2]         track within 0.45 um outside the edge: {east 0.40 um}

Hold in shift
-------------

In shift the crossings from clk_bm into the core run on scan_clk, and their
D pins keep their hold check. The flow repaired hold under the operating SDC
only, where those paths are bounded in delay, so the second pass missed hold
in scan_shift by 0.169 ns (u_output_fifo read_gray to its synchronizer). The
scan balance stage now also repairs hold under the scan_shift SDC with a
margin of 0.1 ns. On a trial tree database it found 283 endpoints below the
margin, the worst at -0.072 ns, and inserted 112 buffers.

Clean-checkout run
------------------

``make signoff`` ran from a fresh clone of commit 5cffde0 with an empty build
folder, at eight threads, in 73 minutes, 38 of them in detailed routing. The
router's markers by iteration:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 3
     - 6
     - 9
     - 12
     - 20
   * - Markers, this run
     - 31,451
     - 5,898
     - 780
     - 241
     - 4
     - 3
   * - Markers, second pass
     - 34,271
     - 6,927
     - 489
     - 177
     - 144
     - 103

The three markers left are met4 spacing at the turned macro's east edge, in
the 0.78 um sliver, on the tie-off nets of its port-1 pins. The shorts, the
DRC deck's 19 markers and the LVS shorts of the second pass are gone. With
``signoff/pending`` rewritten for this run, ``signoff run --record`` on the
same checkout gave

::

    SIGNOFF OPEN retime_engine (not signed off): 23 passed; open: routing, antenna, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

and wrote ``runs/signoff.csv`` (commit 6de393c; the next run's figures have
since replaced them). The figures against the second pass:

.. list-table::
   :header-rows: 1

   * - Check
     - Second pass (8ea7f20)
     - This run (5cffde0)
   * - setup, ss, fast_retry
     - -0.236 ns
     - -0.145 ns, u_trajectory[1] dout0[16] to its read-data register
   * - hold, every mode and corner
     - -0.169 ns in scan_shift
     - +0.060 ns
   * - router markers
     - 103 (3 shorts)
     - 3 (no short)
   * - DRC deck markers
     - 19
     - 0
   * - LVS
     - 3 shorts
     - clean
   * - antenna nets
     - 120, worst ratio 7,302
     - 116, worst ratio 3,900
   * - clock pins over 150 ps at tt
     - 173, worst 532 ps
     - 404, worst 191.6 ps
   * - pins over the 1 ns slew limit at ss
     - 63
     - 967, the scan-enable pins of the gate copies
   * - pins over their capacitance limit
     - 6
     - 0
   * - insertion, clk_ch and clk_ref (clock report)
     - 6.045 and 6.000 ns
     - 3.684 and 3.702 ns
   * - core skew (clock report)
     - 1.163 ns
     - 0.486 ns
   * - idle power (estimate)
     - 20.9%
     - 20.6% (ideal clocks), 20.4% (propagated)
   * - power (estimate)
     - 66.4 mW
     - 64.8 mW

The scan flush, the four-state reset check and the mux simulation on the
final netlist pass. Gate-level simulation, equivalence to the synthesized
netlist and to the RTL, crossings, IR drop and the bench pass as before.

Open after this run
-------------------

The gate copies hang on the enable and scan-enable nets of their original
gate, which the tree stage did not repair, so those nets reach across the
whole group; commit 1a5cd65 adds the repair to the tree stage. A gate copy
with eight to ten registers drives up to about 55 fF and its clock pins reach
150 to 192 ps at the typical corner. Copies of six or eight within 50 to 65 um
were tried on the tree database and made the insertion 0.03 to 0.06 ns later
and the skew 0.05 to 0.08 ns larger, so the copies stay at ten. The same
copies keep toggling in idle on the ungated branch (301 gates and copies) and
on clk_bm (111), which puts idle power back above 20% against the 10.6% that
the gating gave on the old tree. The idle-power script looked for the tree
builder's cells and so timed the new tree with ideal clocks (20.6% in the
run); the script of commit 1a5cd65 on the same database, with the clocks
propagated, gives 20.4%. The insertion misses by 0.18 to 0.20 ns routed, of
which routing adds about 0.17 ns over the tree database.

Clean-checkout run with the copies' nets repaired
-------------------------------------------------

Commit 1a5cd65 repairs the copies' enable and scan-enable nets at the tree
stage and lets the idle-power script see the new tree. ``make signoff`` from a
fresh clone of it took 68 minutes, with 39 in detailed routing (markers
31,438, 6,826 at iteration 3, 565 at 6, 207 at 9, 37 at 11, 3 from 16 on).
With ``signoff/pending`` rewritten for it, its sign-off is the one that the
README cites, and ``runs/signoff.csv`` holds its figures. The picture is its
final database.

.. image:: routed.png

.. list-table::
   :header-rows: 1

   * - Check
     - 5cffde0
     - 1a5cd65
   * - setup, ss, fast_retry
     - -0.145 ns, one endpoint
     - -0.053 ns, two endpoints (0.099 ns in all)
   * - hold, every mode and corner
     - +0.060 ns
     - +0.062 ns
   * - router markers, DRC deck, LVS
     - 3, clean, clean
     - 3, clean, clean
   * - antenna nets
     - 116
     - 109
   * - pins over the 1 ns slew limit at ss
     - 967, scan-enable pins of the copies
     - 903, on long nets with antenna diodes (worst 1.55 ns, ten diodes on u_sequencer/net3281)
   * - pins over their capacitance limit
     - 0
     - 2 SRAM outputs, u_trajectory[1] dout0[12] at 309 fF
   * - clock pins over 150 ps at tt
     - 404
     - 411
   * - insertion, clk_ch and clk_ref
     - 3.684 and 3.702 ns
     - 3.759 and 3.785 ns
   * - core skew
     - 0.486 ns
     - 0.581 ns
   * - idle power (estimate, clocks propagated)
     - 20.4%
     - 20.4%

The repair cleared the scan-enable pins and raised the tree stage's setup
slack from +0.25 to +2.31 ns, but the routed result moved elsewhere: the net
from u_trajectory[1] dout0[12] to its read-data register has only those two
pins and still carries 309 fF, so its route runs long, and it holds the two
setup endpoints and the worst antenna ratio (3,733). The slew misses now sit
on nets where the global route's antenna repair put up to ten diodes. Routing
adds 0.24 ns of insertion and 0.25 ns of core skew over the tree database in
this run, against 0.17 and 0.16 ns in the last, so the skew has little room
left under its limit. None of these was tuned further in this pass.

ECO trial
---------

The ECO stage stalled in the second pass at about 5,000 markers, with the
new wires routed between the kept ones. As a trial, the stage was run with
every net's wires destroyed after the repairs, so that the router worked
from the guides alone, with 20 iterations and one antenna round. On the
routed database of commit fd2c5ad (the earlier floorplan, 102 markers) it
took 83 minutes on a shared machine:

::

    eco before: setup -0.115 ns, hold -0.014 ns, slew violations 857, capacitance violations 5
    [INFO ANT-0002] Found 17 net violations.
    eco after: setup 0.230 ns, hold 0.041 ns, slew violations 706, capacitance violations 1

The antenna nets fell from 121 to 17 and setup was met, but the antenna
round's diodes left 313 router markers against 102, so the change was not
kept and the stage stays outside the chain. The slew counts are the flow's
own, with the SRAM pins held to their Liberty limit of 0.04 ns.
