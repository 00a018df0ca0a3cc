Slew on the routed wires
========================

The clean-checkout build of commit bd1ec98 left 20 pins over the 1 ns slew
limit at ss, in every mode, on two nets that the global route had read
inside its repair margin of 30%. This record gives the three causes, the
global route's fixes of commit c956819 and the ECO stage's repair that
follows them.

The two nets
------------

Sign-off's slow-corner extraction of that build, read back in OpenROAD with
``report_net`` and the pins' slews, against the global route's own estimate
at the end of its stage:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Loads
     - Wire (pF), global route / sign-off
     - Driver slew (ns), global route / sign-off
     - Worst pin slew (ns), global route / sign-off
   * - ``scan_in_4_buffered3816``
     - port buffer, buf_4, at (744, 1195) um
     - SCD of ``u_trajectory[1]/read_data[18]`` and 17 diodes, 950 um away
     - 0.177 / 0.208
     - 0.851 / 0.985
     - 0.862 / 1.028
   * - ``u_sequencer/net4158``
     - wire buffer ``wire4159``, buf_12, at (1280, 154) um
     - A2 of ``_3996_`` and ``_4110_``, 619 um away
     - 0.271 / 0.294
     - 0.471 / 0.430
     - 0.612 / 1.002

The scan-in net
---------------

The first net's driver alone is over the limit, so a larger buffer mends it,
and the resizer did not make one. The operating SDC holds ``scan_in`` at 0
as well as ``scan_enable``, and the resizer passes over a constant net. The
global route's slew repair freed only ``scan_enable``. Its 17 diodes came
from the global route's antenna rounds after the slew repair that had left
it alone. With ``scan_in`` freed as well, ``repair_design`` at the stage's
margin on the same global-route database sizes the buffer to buf_6:

::

    before u_trajectory\[1\]/read_data\[18\]$_DFFE_PP_/SCD slew 0.862 driver scan_in_4_input3816/X sky130_fd_sc_hd__buf_4 slew 0.851
    [INFO RSZ-0039] Resized 3 instances.
    after u_trajectory\[1\]/read_data\[18\]$_DFFE_PP_/SCD slew 0.627 driver scan_in_4_input3816/X sky130_fd_sc_hd__buf_6 slew 0.611

Commit c956819 frees both ports around every slew repair of the global
route.

The long net
------------

The second net's driver is well inside the limit, and the slew is lost along
the wire. The route is long for its span. The global route gave it 1,146 um
of met1 and 597 um of met2 guides, and the detailed route laid 1,091 um of
met1 and 582 um of met2 along them, 2.7 times the half perimeter of its
pins. Sign-off's extraction gives the net 2,851 ohms, 1.7 ohms per um.

The flow's estimates take the platform's layer values, which give met1 and
met2 0.893 ohm/um. Sign-off extracts the slow corner with the PDK's maximum
RC rules, whose narrowest met1 and met2 wires carry 1.665 ohm/um, and sets
its own cut resistances:

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform (ohm/um)
     - Maximum RC rules (ohm/um)
   * - met1, met2
     - 0.893
     - 1.665
   * - met3, met4
     - 0.157
     - 0.232
   * - met5
     - 0.0178
     - 0.0242

The capacitance agrees far better (0.271 against 0.294 pF on this net).
With the rules' resistance and sign-off's cuts for the slow corner, the
global route's estimate of the same database puts ``_3996_/A2`` at
0.828 ns, so the repair at its 30% margin takes the net up. Commit c956819
reads the resistances from the rules file for the slow corner in the global
route stage, ahead of all of its repairs, and gives the ECO stage's
extraction sign-off's cut resistances. The placement and tree stages keep
the platform's values.

The global route with both fixes
--------------------------------

The global route stage of commit c956819, run from the tree database of
bd1ec98 at four threads (17 minutes beside other runs), against the same stage of bd1ec98:

.. list-table::
   :header-rows: 1

   * - Item
     - bd1ec98
     - c956819
   * - first slew repair: pins found, buffers
     - 414, 80
     - 424, 86
   * - diodes of the antenna rounds
     - 1,379
     - 1,447
   * - setup slack at the stage's end (ns)
     - +1.83
     - +1.97
   * - hold slack at the stage's end (ns)
     - +0.06
     - +0.05
   * - worst slew on the saved database, the stage's estimate (ns)
     - 0.862 (the scan-in net)
     - 0.92 (``u_input_port/wire5310/A``), no pin over 1 ns

The same stage in the clean-checkout run of commit c956819 gave the same
figures.

The ECO stage's slew repair
---------------------------

``repair_design`` in the ECO stage does not read the extraction. It warns
``EST-0027 no estimated parasitics. Using wire load models.`` and on the
routed database of bd1ec98 found one slew violation of the 20 pins and
changed no cell. The stage now repairs each failing net on the extracted
wires. The driver takes the smallest larger drive of its family that brings
every pin of the net within the stage's 10% margin, judged with the
extraction still loaded. A net that no drive mends gets a buf_8 halfway
between its driver and the centre of its far loads (those at least half
as far from the driver as the farthest), and the buffer drives them. On the
routed database of bd1ec98:

::

    eco: scan_in_4_buffered3816 driver scan_in_4_input3816 from sky130_fd_sc_hd__buf_4 to sky130_fd_sc_hd__buf_6, worst slew 0.763 ns
    eco: u_sequencer/net4158 gets a sky130_fd_sc_hd__buf_8 at (1117.3, 302.6) um for 2 of 2 loads
    eco: 2 failing nets, 1 drivers resized, 1 buffers inserted

The ECO record gives the trial's route and verdict (record "ECO stage on the
routed database").

The build of commit c956819
---------------------------

In the clean-checkout build of commit c956819 the global route stage gave
the same figures as the trial above, and the ECO stage's extraction of the
routed database, with sign-off's rules and cuts, found no slew or
capacitance pin:

::

    eco before: setup_slack 1.497 setup_endpoints 0 hold_slack 0.061 hold_endpoints 0 slew_pins 0 capacitance_pins 0 antenna_nets 0 router_markers 34

So the wire repair of the ECO stage did not come into play there. Sign-off
of that build passes its electrical check (28 of 28 items, no slew or
capacitance miss) and its slack check (setup +1.497 ns at ss, hold
+0.022 ns). The router markers of that build are in the ECO record.

Not run or not checked
----------------------

- The placement and tree stages still estimate wires with the platform's
  resistance, so the tree's insertion estimate and the placement repairs
  read the slow corner's wires as faster than sign-off does.
- Capacitance keeps the platform's values, and the rules' resistance is
  that of the narrowest wire of each layer; the clock trunk's wide wires
  are estimated with it too.
- The rules give no temperature factor, and none was applied.
- Why the global route sends ``u_sequencer/net4158`` 2.7 times its span on
  met1 and met2 was not traced.
