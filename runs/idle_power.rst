Idle power against full load
============================

``tests/power/run.sh`` simulates the netlist written from a database on the
workload case, records the activity of a full-load window (the 40,000-sample
sector in flight, 513.9 us) and of an idle window (100 us from 2 us after the
last output beat, every root gate closed), and compares the standard-cell
power of the two in fast retry at the typical corner, with the six macros
left out. It was run on the placed database and on the clock-tree database of
commit 63bfe0c.

.. list-table::
   :header-rows: 1

   * - Database
     - Clocks
     - Full load (mW)
     - Idle (mW)
     - Ratio
   * - placed
     - ideal
     - 24.973
     - 5.185
     - 20.8%
   * - clock tree
     - propagated
     - 39.273
     - 16.045
     - 40.9%
   * - placed, idle window taken with a window in flight (bad input)
     - ideal
     - 24.973
     - 23.158
     - 92.7%

Both real runs fail the 15% target. The root gates close as planned, and the
gated units draw almost nothing when idle. The idle power comes from the 2,656
flip-flops on clocks that never stop: 1,864 on the ungated core branch, 632 on
clk_bm and 144 on clk_cfg. The largest idle draws on the tree database are the
tree buffers (4.8 mW), the sequencer (3.8 mW), the output FIFO (2.2 mW) and the
input FIFO (1.8 mW). The FIFO entries, the splice buffer and the register
shadows are enable registers, which the plan maps to register-level clock
gates in synthesis. The flow does not map them yet, so that is the next fix.

The figures are estimates: parasitics are estimated from placement, the
corner is typical only (the SRAMs' only view), and glitches are not counted.
The check stands in ``signoff/pending`` as ``idle_power``.

Register clock gates
--------------------

Synthesis now maps every enable shared by eight or more registers to a
clock gate (commit 23de20e, record "Clock gates, channels and the outline from
the scan netlist"). The same script on the clock-tree database of that commit,
with parasitics estimated from placement, gave

::

    full load     28.343 mW over 513.9 us
    idle          6.192 mW over 100.0 us
    ratio         21.8% (limit 15%)
    IDLE FAIL

The idle draw is now the clock pins of the flops that still run (2.05 mW) and
the clock tree (4.14 mW), of which the trunk above the root gates, the ungated
branch and the clk_bm and clk_cfg trees run in idle. Reaching 15% takes about
2 mW more, which needs the ungated branch's registers gated or moved under a
root gate. That is an RTL change and is not made yet.

Register groups on the ungated branch
-------------------------------------

The idle window of the tree database shows which flip-flops still take clock
edges with every root gate closed. On commit d785203, rebuilt at four
placement threads (21.4% against the 21.8% above), 467 did so on the core
clock, 48 on clk_bm and 23 on clk_cfg, besides the 16 of the clock mux on the
raw sources. Of the 467, 195 have no enable that eight or more registers
share, and 272 sit behind register clock gates that never close.

.. list-table::
   :header-rows: 1

   * - Registers
     - Flip-flops
     - Cause in idle
   * - backward window records (``splice_*``, ``backward_*`` in the
       sequencer)
     - 151
     - loaded in every cycle from the slot that the one-hot role selects, so
       the gate's enable is always high
   * - output window records (``output_stage_*``)
     - 73
     - the same, with the output role
   * - ``slot_lead_out``
     - 90
     - one enable for each 6-bit field, below the eight registers that get a
       clock gate
   * - ``status_held`` in the ring node
     - 48
     - synthesis took the inverse of ``status_send`` as the enable, which is
       high in almost every cycle

Three RTL changes stop these groups. The records reload only in the cycle
after ``rotate``, ``accept`` or ``forward_phase_valid``, through a new
register ``record_update`` (commit 4f72399). The lead-out sample is merged
through a field mask, which leaves one enable for each slot's 30 bits
(commit 12e51a6). The snapshot loads in a block of its own on
``status_capture`` and not ``status_send`` (commit 8973b6f). Every register
holds the same value in every cycle as before, so nothing changes at the
ports, and the bench's workload still takes 42,823 cycles.

.. list-table::
   :header-rows: 1

   * - Item
     - d785203
     - 8973b6f
   * - cells, synthesis
     - 33,964
     - 34,011
   * - area with macros, synthesis (um2)
     - 1,716,006.1
     - 1,716,487.8
   * - register clock gates
     - 156
     - 159
   * - flip-flops clocked in idle, core, clk_bm, clk_cfg
     - 467, 48, 23
     - 106, 48, 23
   * - core tree buffers switching in idle
     - 152
     - 69
   * - placed, ideal clocks: full load, idle (mW)
     - 18.803, 2.662
     - 18.362, 0.957
   * - placed, ratio
     - 14.2%
     - 5.2%
   * - clock tree: full load, idle (mW)
     - 29.406, 6.302
     - 28.394, 2.999
   * - clock tree, ratio
     - 21.4%
     - 10.6%
   * - setup slack, placed and tree (ns)
     - +2.31, +2.17
     - +1.99, +1.82

On the tree database the idle draw of the flip-flops' clock pins falls from
2.05 to 0.63 mW and that of the tree from 4.08 to 2.22 mW. The register clock
gates take 0.13 mW. The setup slack moved with the placement, and the worst
path on both databases lies in the backward loop's interpolator, whose logic
did not change.

What still runs in idle on the core clock is mostly control. The sequencer
keeps 51 state, strobe and root-gate registers, and the FIFO core sides keep
32 (16 synchronizer stages, two pointers of seven flip-flops and two flags).
A pointer's enable covers only seven flip-flops, one short of a clock gate,
because synthesis merges the top bits of the binary and Gray pointers. The ring
node keeps 12, the reset synchronizers 4, the memory wrappers 6 and the
unpacker 1. The rest of the idle draw is the tree: the trunk, the ungated
branch up to the register clock gates and these registers, the SRAM clock
buffers, and the clk_bm and clk_cfg trees.

The bench, coverage and mutants (90% and 85%), the four-state reset check in
three release orders, the clock mux simulation and the model's own checks
pass on commit 8973b6f. The final database with extracted parasitics, which
gave 20.9% on commit 8ea7f20, has not been rerun, nor have the scan flush,
the gate-level runs or the clock report on the new netlist.

The tree built from placement
-----------------------------

The tree of commit 5cffde0 copies every register clock gate until each copy
drives at most ten registers, and the copies on the always-running branches
toggle in idle: 301 gates and copies on the ungated branch and 111 on clk_bm
on the final database. With that tree the final database of the
clean-checkout run gives

::

    full load     29.258 mW over 513.9 us
    idle          5.969 mW over 100.0 us
    ratio         20.4% (limit 15%)
    IDLE FAIL

with the clocks propagated (script of commit 1a5cd65; the run's own script,
which took the new tree for none, gave 20.6% with ideal clocks). The gating
above still holds the registers, but the copies and the tree that reaches
them take back what it saved (record "Third pass: a tree built from
placement, the turned macro on the tracks, idle gating").

The clean-checkout run of commit 1a5cd65, whose script sees the tree, gives
20.4% as well (29.296 mW full load, 5.973 mW idle).
