Second pass: clean-checkout runs, pin-face blockages and the clock report
=========================================================================

Three ``make signoff SIGNOFF_ARGS=--record`` runs were made, each from a
fresh clone of the repository with an empty build folder and an empty HOME,
at eight threads:

.. list-table::
   :header-rows: 1

   * - Commit
     - Flow
     - Wall time
     - Verdict
   * - f438d62
     - that of the first full pass
     - 4,824 s
     - SIGNOFF OPEN, the first pass's figures to the last digit
   * - 5daea2f
     - track clearance at macro edges, pin-face blockages, scan_out buffers,
       clock leaf buffers
     - 4,773 s
     - SIGNOFF FAIL, only because the pending row for the port buffers no
       longer fails
   * - 8ea7f20
     - 5daea2f with the clock report reading its extraction back from a
       SPEF file, and comments
     - 5,416 s (its route shared the machine with trials)
     - SIGNOFF FAIL as for 5daea2f, with the same figures to the last digit; with the port-buffer row removed from ``signoff/pending``, SIGNOFF OPEN (below)

The first run shows that ``make signoff`` builds everything from the
checkout in one go and that the flow repeats exactly at a fixed thread count:
its router markers by iteration (31,188, 21,368, 19,394, 5,959, ...) and its
sign-off figures equal those of the first full pass, which was built stage by
stage. The figures below are those of the third run unless a row names
another.

.. image:: routed.png

Track clearance at the turned macro
-----------------------------------

The first pass's met4 markers lay at the west edge of the turned
``u_trajectory[2]``, and the nearest met4 track stood 0.22 um outside that
edge, closer than a wire's half width and the spacing rule (0.45 um). The
floorplan now widens the core by whole sites until no upright macro edge has
such a track (one site, core 1,775.60 x 1,183.20 um), and
``scripts/check_floorplan.tcl`` holds every macro to it. On the first pass's
placed database the check reads

::

    FAIL met4 tracks beside u_trajectory[2]         track within 0.45 um outside the edge: {west 0.22 um}

and on the new one it passes. The markers stayed. The router's markers by
iteration:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 3
     - 7
     - 11
     - 14
     - 19
   * - Markers
     - 34,271
     - 6,927
     - 489
     - 177
     - 144
     - 103

Of the 103, 97 are on met3 and met4 at the west edge of the turned macro, now
at x = 1,369.57 to 1,369.80 um, 0.39 to 0.62 um inside the macro's edge at
1,369.18 um: the same place relative to the macro as in the first pass. They
come from the router's met4 wires entering the port-0 pins, which the turn put
on the west edge, where the router reaches them on met4 across its preferred
direction (the pin access found planar access points only). The cause is the
turn itself, and the fix is a floorplan that leaves the data pins on an edge
that met4 reaches in its own direction.

Pin-face blockages
------------------

With the widened core the global route of a four-thread trial overflowed 72
times, on met3 in the band above ``u_trajectory[1]``'s data pins, where the
placer packed ``u_splice`` logic against the macro's halo. Partial blockages
(50% of the sites, 20 um deep beyond the halo) now hold the strips in front of
the data pins of the four macros whose pins face the band. At global route
(the flow's repairs included):

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Overflow in the first global route
     - Setup (ns)
     - Hold (ns)
     - Antenna nets
   * - widened core
     - 72
     - +0.18
     - -0.05
     - 49
   * - widened core, pin-face blockages
     - 16
     - +0.25
     - +0.05
     - 45

The four-thread trial and the eight-thread run of commit 5daea2f gave the
same figures. The SRAM dout capacitance misses of the first pass (9 pins at
ss, worst 294 fF) came down to two at ss (``u_window[0]`` dout0[3] at
38.8 fF and ``u_trajectory[1]`` dout0[12] at 32.8 fF, against 27.56 fF), but
four logic outputs in ``u_sequencer`` and ``u_splice`` now miss their
capacitance limit (worst ``u_sequencer/_3715_/Y``, 277.9 fF against
137.3 fF), and the slew misses at ss rose from 45 to 63 pins.

Port and clock buffers
----------------------

``buffer_ports`` skips outputs that case analysis holds, and five scan_out
ports were driven by their test_mode gate directly. Each scan_out now gets a
buffer at its pin, and the stage stops if any is driven by another cell. The
sign-off's port-buffer item passes, and its pending row is removed.

The leaf balance put delay cells straight in front of groups of up to eight
registers, and a clkdlybuf4s50_1 drove clock pins at up to 967 ps at tt. Such
a group now gets a clkbuf_4 first, with the delay cells in front of it. The
worst clock slew fell to 532 ps, but 173 pins are over 150 ps, against 98. Of
the 590 balance cells only four are such leaf buffers, and the worst one
(``clk_delay4582``, five sinks) drives registers spread over 312 x 563 um,
over the north macro: the tree builder hangs these registers on its upper
levels, and the leaf balance cannot mend that.

The clock report's parasitics
-----------------------------

``scripts/clock_report.tcl`` extracted the routed database and timed it with
the extraction read straight from memory. Compared over the 5,397 register
clock pins of the first pass's final database at the slow corner, the late
arrival differed from that of the sign-off's SPEF (sign-off folder,
``parasitics/ss_100C_1v60.spef``) by:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Mean difference (ns)
     - Standard deviation (ns)
   * - extraction read from memory (the report's old way)
     - -1.408
     - 0.361
   * - the flow's final SPEF, read back
     - -0.070
     - 0.025
   * - global-route estimate
     - -0.051
     - 0.091

The extraction's rules did not matter: the kit's max rules with its cut
resistances, read from memory, gave the same figures to the last digit. The
report now writes its extraction to a SPEF beside the database and reads it
back. On the first pass's final database it then reads core skew 0.616 ns
(reported 1.134 ns before) and insertion 5.359 ns from clk_ch (reported
4.035 ns before). The first pass's record and the README carried the old
figures; the README now carries the new ones.

The latest core register of that database,
``u_trajectory[1]/read_data[25]``, is clocked through the ports' two
clkbuf_16, the mux's dlclkp and inverter, the nand3, the ungated branch's
buf_16 (0.63 ns slew), three levels of clkbuf_16, a register clock gate
(sdlclkp_4, 0.63 ns slew), a clkbuf_16, a balance delay cell and another
clkbuf_16: 5.63 ns at its pin, late. The mux alone takes 1.6 ns to the branch
buffer's input. An insertion of 3.5 ns leaves under 2 ns for the branch, the
register clock gates and the trees below them, and this tree takes 4 ns. That
needs another tree: the register clock gates at the first level below the
root gates, with stronger drive where the slews are 0.6 ns.

ECO stage
---------

``flow/eco.tcl`` now takes the wires off a net whose pin the router finds
without access (DRT-1231) and routes again, at most ECO_ROUTE_ATTEMPTS
times. A four-thread trial from the first pass's ECO database before routing
got past the first stop on ``u_sequencer/slot_lead_out[59]`` RESET_B and
finished its ten iterations, but the markers stalled:

::

    iteration   0       1      2      3      4      5      6      7
    markers     12,639  7,604  7,173  5,512  5,141  5,087  5,075  5,075

nearly all shorts between two signal nets on met1 and met2 across the band.
A fresh session on that result stopped again on the same pin in its first
iteration. The cells around that flop did not change in the ECO; the first
detailed route already counted six standard-cell pins without an access
point (``#stdCellPinNoAp = 6``), and the ECO's pin access counts the same six.
The ECO stage therefore stays out of the chain.

Sign-off
--------

Run of commit 8ea7f20, with the first full pass for comparison:

.. list-table::
   :header-rows: 1

   * - Check
     - First full pass
     - This run
   * - setup, ss
     - -0.203 ns, one endpoint
     - -0.236 ns, one endpoint (``u_trajectory[1]`` dout0[2] to its read-data register)
   * - hold
     - -0.027 ns, at most 13 endpoints, all modes
     - scan_shift only: -0.169 ns at ss, -0.106 at tt, -0.084 at ff (6, 8 and 35 endpoints); fast_retry and background_retry pass
   * - antenna
     - 121 nets
     - 120 nets
   * - electrical slew, ss
     - 45 pins
     - 63 pins (34 at tt, 14 at ff)
   * - electrical capacitance
     - 9 SRAM dout pins
     - 6 pins at ss, 2 of them SRAM dout pins
   * - port buffers
     - five scan_out ports
     - pass
   * - clock slew, tt
     - 98 pins, worst 967 ps
     - 173 pins, worst 532 ps
   * - routing
     - 111 router markers, 5 shorts
     - 103 router markers, 3 shorts
   * - DRC
     - 20 markers
     - 19 markers
   * - LVS
     - 4 shorts
     - 3 shorts
   * - power, IR drop (estimates)
     - 65.8 mW, 0.03%
     - 66.4 mW, 0.03%

With the port-buffer row removed from ``signoff/pending``, ``make
signoff_run`` on the same database ended with

::

    SIGNOFF OPEN retime_engine (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

The hold misses moved to scan shift: the worst is
``u_output_fifo/read_gray[1]`` to the first stage of its synchronizer
``u_read_gray_at_write``, two registers that shift on the same scan clock
through the core and clk_bm trees, whose arrivals the scan balance brings
within its tolerance of the core's mean but not pin to pin.

A trial repaired hold in shift at the end of the scan balance (its own
session, with the scan_shift SDC and placement estimates): 88 hold buffers
there and 49 more at global route in fast_retry. Timed in shift with the
global-route estimate, the worst hold went from -0.10 to -0.17 ns and the
total from -2.68 to -0.28 ns, the new worst at the scan input of
``u_trajectory[1]/read_data[22]``. It is not in the flow; the same estimate
read -0.10 ns where the sign-off reads -0.169 ns, so shift hold needs its own
margin as well.

The project's own checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock report, slow corner, tree database
     - skew core 0.387 ns, clk_bm 0.269 ns, clk_cfg 0.228 ns; insertion
       5.120 ns from clk_ch (fails 3.5)
   * - clock report, slow corner, final database
     - skew core 1.163 ns (fails 0.6; 4.882 to 6.045 ns), clk_bm 0.310 ns,
       clk_cfg 0.252 ns; insertion 6.045 ns from clk_ch and 6.000 ns from
       clk_ref (fail 3.5); every chain's ends within 0.88 ns of the mean
       arrival in shift
   * - scan flush
     - 8 chains (770 x 5, 765, 632, 144), no mismatch
   * - clock mux on the netlist
     - MUX PASS in switch and test mode at four seeds, 164 to 196
       switchovers each way, shortest pulse 6.000 ns
   * - four-state reset
     - XCHECK PASS
   * - idle power
     - 20.9% of full load (6.451 mW against 30.807 mW), fails 15%

On the first pass the routed wires added 0.3 ns to the latest core register
against the tree database; here they add 0.9 ns (to
``u_splice/splice_buffer[52][14]``), and the core skew went from 0.616 to
1.163 ns. Why the routed clock is later here has not been read yet.

Open after this pass
--------------------

- the turned macro's west-edge markers, shorts and DRC: a floorplan whose
  data pins met4 reaches in its own direction;
- insertion (5.4 ns against 3.5) and clock slew: another tree, with the
  register clock gates high in it;
- antennas, setup, hold, slew and capacitance: the ECO stage, which stalls;
- idle power: an RTL change that gates the ungated branch's registers.
