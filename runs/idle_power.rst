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
