Floorplan: planned macro rows against the real cell area
========================================================

The first placed run used the planned rows (north ``u_trajectory[0]``,
``u_trajectory[1]``, ``u_window[2]``; south ``u_window[0]``, ``u_window[1]``, a
notch, ``u_trajectory[2]``) with the core height set by 45% utilization. The
north row fixed the width, and the cells came out smaller than planned, so the
outline was far too long. The CI floorplan check failed on its aspect item:

::

    floorplan: die 1921.88 x 1123.36 um, core 1901.64 x 1101.60 um
    floorplan: utilization 44.67% of the core beside the macros
    FAIL aspect ratio 1.726 (1.5 to 1.6)

Holding 45% at 1.6:1 with that row would have needed about 358,000 um2 of
synthesized cells, against 282,000 at TAPS = 8 and 293,000 at TAPS = 10. The
plan's rule for this case is a new arrangement, and utilization was kept. One
trajectory macro was turned by 90 degrees and one window macro moved to the
north row, which balances the rows at 1,593.7 and 1,554.9 um of macros. The
width is now derived from 1.5:1 and the area, and the rest of each row goes to
its channels. The run at TAPS = 10 gave:

::

    floorplan: die 1807.80 x 1221.28 um, core 1787.56 x 1183.20 um, aspect 1.511
    floorplan: cells 293024 um2, macros 1463435 um2, utilization 44.97% of the core beside the macros
    floorplan: channels 96.60 and 97.26 um (north), 116.02 and 116.60 um (south)
    floorplan: trajectory2  R270   at (1381.14, 19.04) um

Congestion was then judged by a global route estimate with the routing
stage's layer adjustments on the same netlist. Blockages over the channel
mouths only let the placer put logic deep in the channels, which gave long
wires and detours over the macros. Blocking the whole channels, and the narrow
gap at the east end where both slot-2 macros face their port-0 pins, gave the
best result.

.. list-table::
   :header-rows: 1

   * - Soft blockages
     - Overflow (0.2 adjustment)
     - Overflow (routing stage's)
     - Wire length
     - WNS global / detailed placement
   * - channel mouths, 200 um deep
     - 903
     - not run
     - 2.50 m
     - +0.72 / +0.63 ns
   * - whole channels
     - 2
     - 701
     - 2.16 m
     - +2.46 / +2.37 ns
   * - whole channels and the east gap
     - 1
     - 83
     - 2.02 m
     - +2.31 / +2.24 ns

The remaining overflow sits in the band above the data pins of
``u_trajectory[1]``. The turned macro's met4 supply ring runs east to west on
two sides, so the grid adds a VSS and a VDD met5 strap over its south side;
its north side is not strapped, because a regular VDD strap overlaps the VSS
side there. The grid's connectivity check passes. IR drop was not run.

Loop paths
----------

The forward loop's register-to-register paths on the placed database of
commit 0c110c1 (fast_retry, slow corner, ideal clocks, parasitics estimated
from placement, scan flops in, 0.36 ns uncertainty and 5% derate):

.. list-table::
   :header-rows: 1

   * - Loop cycle
     - Worst endpoint
     - Arrival (ns)
     - Slack (ns)
   * - 1 and 2, phase and samples to the interpolator's rows
     - ``u_forward_loop/u_interpolator/levels[4].adders[0].c[11]``
     - 7.88
     - +2.83
   * - 3, rows to the timing error
     - ``u_forward_loop/u_detector/error[15]``
     - 7.12
     - +4.02
   * - 4, error to the phase
     - ``u_forward_loop/u_accumulator/phase[15]``
     - 6.91
     - +3.57
   * - 4, error to the frequency register
     - ``u_forward_loop/u_filter/frequency[19]``
     - 5.76
     - +4.94

The design's worst slack on that database is +2.48 ns, so every loop stage
fits the 9.3 ns budget with room, cycle 1 being the longest.
