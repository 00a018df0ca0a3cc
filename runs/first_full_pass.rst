First full pass to GDS
======================

The outline from the scan netlist (record "Clock gates, channels and the
outline from the scan netlist") was taken through detailed routing, fill and
GDS, and the whole sign-off was run on it in all three modes. The flow is that
of commit 6051491, built stage by stage with ``make`` in one build folder;
``make signoff`` was not run from a clean checkout in one go.

.. image:: routed.png

Detailed route
--------------

Eight threads, from the global route with 58 overflows, all at the top edge
of the turned ``u_trajectory[2]``. The router's markers by iteration:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 3
     - 7
     - 11
     - 14
     - 20 to 43
   * - Markers
     - 31,188
     - 5,959
     - 479
     - 178
     - 113
     - 106 to 139

The first run was stopped at its 43rd iteration, and the stage now ends at 20
(about 46 minutes). The last markers are on met3 and met4 at the west edge of
the turned macro, where its port-0 pins face the channel:

::

    Viol/Layer        met4
    Metal Spacing       95
    NS Metal             2
    Short               28

The macro's pins on that edge were drawn for access from the other direction
before the turn, and the router's met4 wires to them stand closer than 0.3 um
to the macro's own metal. This is the cost of the turned macro in the
redesigned rows, and the next floorplan has to face the pins differently or
give them wider access.

ECO stage
---------

``flow/eco.tcl`` repairs the routed database from its extracted wires. On the
routed database it read

::

    eco before: setup -0.092 ns, hold -0.061 ns, slew violations 31, capacitance violations 9

and its repairs reached +0.079 ns of setup by resizing five cells. Two faults
stopped it. Extraction in the same session rewrote the routed wires into
segments that the router rejects (DRT-1010), so extraction now runs in a
session of its own. The router then stopped on a pin without access point,
``u_sequencer/slot_lead_out[59]`` RESET_B (DRT-1231), also after the nets of
every cell within 3 um of a changed one were routed again, and again after a
fresh ``pin_access`` ahead of the route. The finishing stage
therefore reads the routed database, and the repairs are not in the GDS.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran the sign-off and the project's own
checks on the final database. It wrote ``runs/signoff.csv``. The sign-off's
verdict line:

::

    SIGNOFF FAIL retime_engine (not signed off): 22 passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

With the misses listed in ``signoff/pending``, ``make signoff_run`` on the
same database then ended with

::

    SIGNOFF OPEN retime_engine (not signed off): 23 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -0.203 ns in fast_retry at ss (one endpoint, ``u_trajectory[1]``
       dout0[29] to its read-data register over ten buffers); hold -0.003 to
       -0.027 ns at tt and ff in all three modes, at most 13 endpoints
   * - electrical
     - 45 pins over the 1 ns slew limit at ss; 9 SRAM dout pins over their
       27.56 fF Liberty limit; five scan_out ports without a buffer
   * - clocks
     - 98 of 5,407 clock pins over 150 ps at tt, worst 967 ps, on leaf nets
       of the tree's clkdlybuf4s50_1 balance cells
   * - antenna
     - 121 nets over the ratio
   * - routing, drc, lvs
     - 111 router markers, 20 DRC markers and 5 shorts, 106 of the markers at
       the turned macro's west edge
   * - power, ir
     - 65.8 mW on the workload (35.7 mW of it the macros' estimate), 0.03%
       static drop; both pass, as estimates on the SRAMs' typical view
   * - function, logic, others
     - bench, coverage (100% lines and branches), mutants (90% and 85%),
       gatesim, equivalence, RTL comparison, structure, crossings, placement,
       macros, grid, corners, parasitics, SDC, constraints and exceptions pass

The project's own checks on the final database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock report, slow corner
     - skew core 1.134 ns (fails 0.6), clk_bm 0.190 ns, clk_cfg 0.077 ns;
       insertion 4.04 ns from clk_ch and 4.06 ns from clk_ref (fails 3.5);
       every chain's ends within 0.46 ns of the mean arrival in shift
   * - scan flush
     - 8 chains (770 x 5, 765, 632, 144), 1,025 shift cycles, no mismatch
   * - clock mux on the netlist
     - MUX PASS in switch and test mode at four seeds, 184 to 196
       switchovers each way, shortest pulse 6.000 ns
   * - four-state reset
     - XCHECK PASS, no unknown control output in three release orders
   * - idle power
     - 21.2% of full load with the extracted parasitics (fails 15%)

Correction: the clock report above timed the routed database with its
extraction read straight from memory, which put the core clock 1.4 ns early.
Read back from a SPEF, the same database gives core skew 0.616 ns and
insertion 5.359 ns from clk_ch (record "Second pass: clean-checkout runs,
pin-face blockages and the clock report"). The explanation first given here,
that the delay cells were balanced against placement estimates of the wire,
rested on the wrong figures: the global-route estimate comes within 0.05 ns
of the sign-off's parasitics on average. The clock
mux simulation on the netlist has no back-annotated delays, so its shortest
pulse of 6.000 ns is the logic's, and it runs about 50,000 core cycles and
does not check done_irq, stalls or the ring.
