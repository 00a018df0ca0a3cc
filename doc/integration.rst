Retry re-timing engine integration notes
========================================

The engine is delivered as one hard block, ``retime_engine``, routed on met1
to met4 with its own power grid on met4 and met5. It contains six OpenRAM
macros and about 34,000 standard cells, and it takes five clocks: clk_ch and
clk_ref through a glitch-free mux for the core, clk_bm for the streams,
clk_cfg for the register ring and scan_clk for the scan chains. Ports,
registers and ordering rules are those of the interface specification. This
document gives what the top level needs to place, power, clock, time and test
the block, and how the hand-off views are built.

Unless a figure names another run, figures come from the final database of
the clean-checkout ``make signoff`` run of commit dfb3d84 (release 1.0) and
from the views written from it. The design is not signed off, and its open
items stand in ``signoff/pending``. The later clean-checkout run of commit
f36d691 routes the block differently. Its outline, pins and straps are the
same, but its core insertion is up to 3.547 ns (clk_ch) and 3.546 ns
(clk_ref) at the slow corner with 0.532 ns of core skew, over the 3.5 ns of
the specification, so a top level built against that run must allow for it.

Outline and pins
----------------

The outline is 1,796.76 x 1,221.28 um with its origin at the lower left
corner. The core inside it spans (10.12, 19.04) to (1,786.64, 1,202.24) um.
Every signal pin touches the outline. Pins on the west edge are met3
rectangles 0.80 um deep and 0.30 um wide, and pins on the north and south
edges are met2 rectangles 0.49 um deep and 0.14 um wide.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Position along the edge (um)
   * - west
     - met3
     - ``in_tdata[63:0]``, ``in_tvalid``, ``in_tlast``, ``in_tready``,
       ``bm_reset_n``, ``clk_bm``, ``done_irq``, ``out_tready``,
       ``out_tlast``, ``out_tvalid``, ``out_tdata[63:0]``
     - y from 476.34 (``in_tdata[0]``) to 774.86 (``out_tdata[0]``)
   * - north
     - met2
     - ``ring_in_data[7:0]``, ``ring_in_frame``, ``cfg_reset_n``,
       ``clk_cfg``, ``ring_out_frame``, ``ring_out_data[7:0]``,
       ``scan_in[7:0]``, ``test_mode``, ``scan_clk``, ``scan_enable``,
       ``scan_out[7:0]``
     - x from 694.37 (``ring_in_data[0]``) to 783.15 (``scan_out[7]``)
   * - south
     - met2
     - ``clk_ch`` (479.09), ``rate_select`` (506.69), ``core_reset_n``
       (534.29), ``clk_ref`` (561.89)
     - x as given
   * - east
     -
     - none
     -

Pins are listed from south to north on the west edge and from west to east
on the north edge, at the centre of each pin. The exact rectangles are in the
abstract. The top level must reach each pin
from outside the outline on the pin's own layer.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``, which also feed the
macros' ``vccd1`` and ``vssd1``. Its grid has met1 rails under the cell rows,
met4 vertical straps (1.6 um wide, 27.2 um pitch, cut over the macros) and
met5 horizontal straps (1.6 um wide, 27.2 um pitch per net) that cross the
whole outline and reach the macros' met4 rings. The top level connects to the
west and east ends of every met5 strap, as from a supply ring, so that each
strap is fed from both ends.

.. list-table::
   :header-rows: 1

   * - Net
     - met5 straps
     - Lowest and highest strap, lower edge (um)
     - met4 straps
   * - ``VDD``
     - 44
     - 24.02 and 1,187.84
     - 65, lowest x 36.52
   * - ``VSS``
     - 45
     - 20.62 and 1,201.44
     - 65, lowest x 22.92

The lowest strap of each net (``VSS`` at 20.62 um, ``VDD`` at 24.02 um) is
the pair added over the supply rings of the turned macro ``u_trajectory[2]``
(Plan, section Floorplan), so the met5 pitch is irregular there. Both met4
and met5 straps are pins of the abstract.

The static IR drop of the sign-off, 0.03% on each rail (0.55 mV), assumed
63.5 mW at 1.80 V, or 35 mA on each rail, in ``fast_retry`` with the
workload's activity at the typical corner. That total holds 35.7 mW for the
macros, with 4 mW for each active SRAM. The sign-off holds every met5 pin
shape of the block at its ideal voltage, and the pin shapes span the whole
length of each strap, so the figure does not show the drop along a strap fed
from its two ends only. That drop was not computed. The power and the drop
are estimates, because the SRAMs have a typical view only. The IR limit of 2%
per rail is shared with the top level's own drop, since the two add.

Keep-outs
---------

The abstract obstructs li1 and met1 to met4 over the whole outline. Only in
front of each pin is a notch left open, as wide as the pin and the layer's
spacing on either side, and as deep as the pin and that spacing (1.10 um on
the west edge on met3, 0.63 um on the north and south edges on met2), so that
every pin can be reached from outside. The top level may route over the block
on met5 only, between the block's met5 straps. Top-level cells should keep a
halo of 10 um from the outline, the same that the block keeps around its own
macros, so that the routes to the pins stay free.

Clocks
------

Every clock enters on its own pin and has no relation to the others. The core
clock takes the name of the source that reaches it, and no generated clock is
defined. Each mode is a separate timing view with its own case analysis.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks (period, ns)
     - Core clock
     - Held by case analysis
   * - ``fast_retry``
     - clk_ch 12.0, clk_ref 20.0, clk_bm 15.0, clk_cfg 50.0
     - clk_ch through the mux
     - ``test_mode`` 0, ``scan_enable`` 0, ``scan_in`` 0, ``scan_clk`` 0
   * - ``background_retry``
     - clk_ch 12.0, clk_ref 20.0, clk_bm 15.0, clk_cfg 50.0
     - clk_ref through the mux
     - as ``fast_retry``
   * - ``scan_shift``
     - the four above and scan_clk 40.0
     - scan_clk on every chain
     - ``test_mode`` 1, ``scan_enable`` 1

The top level balances its clock tree against the block's insertion delay at
each source. The table gives the arrival of the rising edge at the block's
register and macro clock pins, midway between early and late and without the
derates, from ``make clock_report`` on the final database with the flow's
extraction. The port budgets count from the mean of these arrivals, so the
top level should aim at the middle of each range.

.. list-table::
   :header-rows: 1

   * - Source
     - Mode
     - Clock pins
     - Slow corner (ns)
     - Fast corner (ns)
   * - ``clk_ch``
     - ``fast_retry``
     - 4,622 core
     - 3.012 to 3.430
     - 1.134 to 1.327
   * - ``clk_ref``
     - ``background_retry``
     - 4,622 core
     - 3.001 to 3.419
     - 1.131 to 1.324
   * - ``clk_ch``, ``clk_ref``
     - both
     - 16 in the mux, on the raw source
     - 0.742 to 0.779
     - 0.298 to 0.316
   * - ``clk_bm``
     - both
     - 632
     - 2.493 to 2.833
     - 0.931 to 1.080
   * - ``clk_cfg``
     - both
     - 144
     - 1.737 to 2.040
     - 0.663 to 0.776
   * - ``scan_clk``
     - ``scan_shift``
     - 5,398 on the three trees
     - 3.326 to 3.944, mean 3.696
     - 1.268 to 1.546, mean 1.433

The core insertion is within the specification's 3.5 ns at both rates, and
core skew is 0.417 ns at the slow corner.

The timing models also carry the insertion as minimum and maximum clock tree
paths, which OpenROAD's tree builder reads for a macro. For ``clk_ch`` and
``clk_ref`` the minimum is that of the mux's own registers (0.59 ns at the
slow corner), not that of the core, so the top level must take the core
figures from the table above.

Rules at the ports
------------------

The port budgets of the specification, against the mean clock arrival at the
block's registers, are the following. The top level meets them when it times
the block through its models.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``in_tdata``, ``in_tvalid``, ``in_tlast`` in, ``in_tready`` out
     - clk_bm
     - input 6.0 ns, output 6.0 ns
   * - ``out_tready`` in, ``out_tdata``, ``out_tvalid``, ``out_tlast``,
       ``done_irq`` out
     - clk_bm
     - input 7.5 ns, output 7.5 ns
   * - ``ring_in_data``, ``ring_in_frame`` in, ``ring_out_data``,
       ``ring_out_frame`` out
     - clk_cfg
     - input 22 ns, output 20 ns
   * - every data and scan port, in ``scan_shift``
     - scan_clk
     - input 10 ns, output 10 ns
   * - ``rate_select``, ``core_reset_n``, ``bm_reset_n``, ``cfg_reset_n``
     - none
     - asynchronous, inside the block bounded to 12 ns of wire and logic

The following rules come from the interface specification and the plan, and
no timing view checks them.

* ``rate_select`` is asynchronous and must be held for at least three cycles
  of the slower clock, 60 ns while clk_ref runs at 50 MHz. Both clk_ch and
  clk_ref must run during a switch. clk_ch need not run from power-up, or
  across a core reset while ``rate_select`` is 1. Otherwise it may stop only
  after ``CLOCK_STATUS`` shows the core settled on clk_ref (bit 1 set, bit 0
  clear), and ``rate_select`` may return to 0 only after clk_ch runs again.
* clk_ref must run whenever ``core_reset_n`` is asserted or released. The
  mux stops the core clock during the reset, and the core resumes on the
  selected source.
* Each reset is asserted asynchronously and released through a two-flop
  synchronizer in its own domain. A core reset reaches the ports only at
  clk_bm edges, and a clk_bm reset reaches the core's stream logic only at
  core clock edges, so a beat can still be transferred at the first two
  clk_bm edges after ``core_reset_n`` falls (three when the fall meets the
  first edge's setup or hold window). From then to the end of the reset, and
  during a clk_bm reset, ``in_tready`` and ``out_tvalid`` stay low. Neither
  side of a stream FIFO leaves reset before the other side has entered it,
  so after a clk_bm reset shorter than three core cycles ``in_tready`` can
  stay low until three core cycles and four clk_bm cycles after the
  assertion. The first beat after a reset can be taken in the first clk_bm
  cycle with ``in_tready`` high. The outcome of a reset of one domain alone
  is given in the interface specification (Resets).
* ``core_reset_n`` and ``cfg_reset_n`` must be asserted together at
  power-up, because the configuration that the core copies, with its update
  handshake, is cleared only while both are. A reset of either alone keeps
  it, and the ring's configuration registers take a ``cfg_reset_n`` only at
  clk_cfg edges.
* Once a sector has started, its remaining beats must follow without waiting
  for an earlier sector's ``done_irq``, because the last window of a sector
  leaves the output only after the next sector has filled a window or ended.
  Sectors may follow each other without a gap. On the beat with ``in_tlast``,
  bits 63:60 give the number of valid samples (1 to 10).
* ``done_irq`` is registered in clk_bm and rises in the cycle after the beat
  with ``out_tlast`` is taken, for exactly three clk_bm cycles.
* The ring node forwards every byte one clk_cfg cycle later. Its address is
  the top-level parameter ``NODE_ADDRESS`` (default 7'h05), which the
  delivered netlist has fixed at the default.

Scan
----

Eight chains shift on ``scan_clk`` through the test branches of the three
clock roots, none crossing a clock domain. Each chain ends at its
``scan_out`` through an and gate with ``test_mode``, so the outputs are low
in operation. The lengths are those traced in the final database by the scan
check.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock root
     - Flops
   * - 0 to 4
     - ``u_clock_mux`` (core)
     - 770 each
   * - 5
     - ``u_clock_mux`` (core)
     - 766
   * - 6
     - ``u_bm_clock`` (clk_bm)
     - 632
   * - 7
     - ``u_cfg_clock`` (clk_cfg)
     - 144

The test controller must drive the following sequence.

1. With ``scan_clk`` low, ``test_mode`` is set to 1 and held for the whole
   test. The functional branches of the mux are then blocked whatever the
   sources do, so clk_ch, clk_ref, clk_bm and clk_cfg may keep running.
2. The three resets are held high. In test mode their synchronizers are
   bypassed and a reset acts directly on the chains.
3. ``scan_enable`` is set to 1, and the chains shift on ``scan_clk`` at up to
   25 MHz. A full load or unload takes 770 cycles.
4. After the test, ``scan_clk`` stops low and ``test_mode`` returns to 0.
   The functional state is then undefined, so all three resets must be
   asserted, ``core_reset_n`` and ``cfg_reset_n`` together, before the block
   is used.

Only shift is constrained (``scan_shift``) and simulated (the scan flush of
``tests/scan``). Capture with ``scan_enable`` low has no timing view and was
not simulated.

Hand-off views
--------------

``make views`` writes every view from one database into ``build/views``.
The database is the final one, ``build/final/retime_engine.odb``, unless
``VIEWS_DB`` names another, and the GDS is taken from beside it; the
finishing stage reads the ECO stage's database, so the final one holds its
repairs. The abstract with the netlists, each SPEF, each
model and each SDC are written in OpenROAD sessions of their own, two at a
time (``VIEW_JOBS``), and the whole set took 107 s. ``make
view_check`` then reads every view back with the tool that consumes it, and
``make signoff`` runs both after the sign-off.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Written by
   * - ``retime_engine.gds``
     - the routed, filled layout, standard cells and macros included
     - copy of ``build/final/retime_engine.gds``
   * - ``retime_engine.lef``
     - abstract: outline, signal pins with antenna areas, ``VDD`` and ``VSS``
       straps on met4 and met5, obstructions on li1 to met4
     - ``flow/view_abstract.tcl``
   * - ``retime_engine.v``
     - netlist without supplies, fill and tap cells left out
     - ``flow/view_abstract.tcl``
   * - ``retime_engine.pg.v``
     - netlist with supply connections and tap cells, fill left out
     - ``flow/view_abstract.tcl``
   * - ``retime_engine_slow.spef``, ``retime_engine_fast.spef``
     - parasitics with the PDK's maximum and minimum RC rules
     - ``flow/view_parasitics.tcl``
   * - ``retime_engine_MODE_CORNER.lib``
     - timing model of each mode at ss 1.60 V 100 C (slow) and
       ff 1.95 V -40 C (fast)
     - ``flow/view_timing.tcl``
   * - ``retime_engine_MODE.sdc``
     - the mode's constraints as read on the final database
     - ``flow/view_constraints.tcl``

The timing models are written by OpenSTA's ``write_timing_model``, one mode
and one corner a session, because with several corners loaded the fast model
took the slow corner's clock-to-output. Each session reads the mode's SDC
and the corner's SPEF. The following must be known to use them.

* The SDC's driving cells are left out when a model is written, because the
  top level times its own drivers into the block's pins, and a driving cell
  would be counted into every arc as well (30 to 70 ps at the slow corner).
* The models carry no on-chip variation derate and no clock uncertainty, so
  the top level applies its own to the block instance. Inside the block the
  paths into and out of the SRAMs had twice the derate of the other cells,
  which the model no longer shows.
* Arcs count from the block's clock pins, with the block's insertion in
  them. The top level must time the block with propagated clocks. With ideal
  clocks OpenSTA takes the model's clock tree path off each arc, which showed
  a clock-to-output of 0.93 ns for ``out_tdata[0]`` in place of 2.79 ns.
* Only the mode's own clocks and ports are timed. Ports held by the mode's
  case analysis have no arcs.
* The supply ports are supply pins of the cell, so a netlist without
  supplies links to it.

The SDC views are written by OpenSTA from the mode's constraints after they
are read on the final database, so they stand without the sign-off's SDC
procedures. Their port budgets keep a reference pin, the clock pin of one
register of the port's domain, and they name the block's internal pins, so
they serve timing of the flat netlist with its SPEF, not of the model.

Each input pin of the abstract carries the gate area that its net reaches
inside the block (``ANTENNAGATEAREA``), and each pin the diffusion area of the
drivers and antenna diodes on its net (``ANTENNADIFFAREA``), summed from the
cells' LEFs, with 0.06 um2 for each SRAM input as in the flow's copies of the
SRAM LEFs. The metal inside the block is not given, so the top level's antenna
check counts its own wires only.

View check
----------

``tests/views/run.sh`` reads the views back, each with the tool that
consumes it. A missing port, pin or cell fails the check, and so do a warning
or error of the reading tool and a session that stops.

.. list-table::
   :header-rows: 1

   * - View
     - Read by
     - Checked
   * - netlists
     - OpenSTA, with the slow Liberty of the cells and SRAMs
     - every cell linked (tap cells only as black boxes, and only in the
       netlist with supplies); the port list and a wrapper that instantiates
       the block by it are written for the other checks
   * - SPEF
     - OpenSTA, on the netlist
     - every driver annotated, tie cells and open SRAM outputs aside
   * - abstract
     - OpenROAD, beside the database
     - outline, every pin's layer, side and direction, a gate area on every
       input, supply straps on met4 and met5, obstructions on met1 to met4
       and none on met5
   * - GDS
     - KLayout
     - top cell at the abstract's outline, a label for every pin, a drawn
       cell for every master of the netlist
   * - SDC
     - OpenSTA, on the netlist
     - the mode's clocks and periods, and every port budget of the table
       above
   * - Liberty
     - OpenSTA, with the wrapper
     - every port of the netlist with its direction and no other pin, the
       wrapper linked

For each mode at the slow corner, one input setup arc and one clock-to-output
arc of the model are timed through the wrapper and compared with the block's
own report of the same path, read from the same database, SDC and SPEF with
the derates and setup uncertainty taken off, as the model has them. They must
agree within 10 ps. On the final database of commit dfb3d84 they agreed
within 1 ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Arc
     - Model (ns)
     - Block (ns)
   * - ``fast_retry``
     - ``in_tdata[0]`` setup to clk_bm
     - -0.2562
     - -0.2562
   * - ``fast_retry``
     - clk_bm to ``out_tdata[0]``, 20 fF
     - 3.4795
     - 3.4797
   * - ``background_retry``
     - ``ring_in_data[0]`` setup to clk_cfg
     - 3.8304
     - 3.8304
   * - ``background_retry``
     - clk_cfg to ``ring_out_data[0]``, 20 fF
     - 2.8920
     - 2.8923
   * - ``scan_shift``
     - ``scan_in[0]`` setup to scan_clk
     - -2.4827
     - -2.4827
   * - ``scan_shift``
     - scan_clk to ``scan_out[0]``, 20 fF
     - 6.0180
     - 6.0188

The fast models are checked for their ports only, and no arc of another port
is compared. ``make view_check_broken`` runs the check with the
``fast_retry`` slow model replaced by a copy without ``in_tvalid``
(``tests/cases/drop_liberty_port.py``), and must fail. It failed with
``liberty port in_tvalid is missing`` on the views of the final database
of commit 1a5cd65, and was not run again on those of commit dfb3d84.

CI runs ``make ci_views`` after global placement: the abstract, both
netlists and the ``fast_retry`` model at the slow corner are written from the
placed database with estimated parasitics and ideal clocks, and checked in
the same way in about 20 s. With estimated parasitics the model leaves the
wire of an output port out of its load, and the clock-to-output arc of
``out_tdata[0]`` read 1.090 ns in the model against 1.013 ns in the block, so
the tolerance there is 100 ps. CI does not check the GDS, the SPEF, the SDC
views, the other modes or the fast corner.

Estimates
---------

The SRAMs come with a typical view only, which the block's slow and fast
corners use as well. Every figure that rests on it is an estimate: the power
and the IR drop, every arc of a model through an SRAM, and the SRAM clock pins
among the core's clock pins above. The compared port arcs pass through no
SRAM.
