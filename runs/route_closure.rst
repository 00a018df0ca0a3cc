Route closure: SRAM pin nets, slew after the diodes and antennas on the detailed wires
=====================================================================================

The release run of commit dfb3d84 left three sign-off checks open, each on a
handful of nets: one router marker, 33 antenna nets, and slew and
capacitance misses on two nets. This record gives the cause of each, the
fix in the global-route, detailed-route and floorplan stages, and the
clean-checkout run of commit 73f547a that carries all of them.

SRAM pin nets along the pin face
--------------------------------

Sign-off of dfb3d84 read ``u_window[0]/u_macro/dout0[2]`` at 116.8 fF
against the macro's output limit of 27.56 fF. The read-data register and
its repair buffer stood 15 um from the pin, but the global route sent the
net 945 um along the pin face and back, and the slew repair then put
eleven wire buffers along that detour:

::

    guide met3 282.9 462.3 476.1 469.2     (pin face, eastward)
    guide met4 489.9 455.4 496.8 503.7     (past the macro's east end)
    guide met2 476.1 503.7 483.0 545.1     (north, then back west)
    u_window[0]/u_macro/dout0[2] ... wire5286 ... wire5234 ... read_data[2]/D   slack 0.29

The routing cells of the pin-face row are partly covered by the macro, and
the global route counts little vertical capacity in them. A count of the
guides on every SRAM port-0 net of the release's global-route database
found 15 of 324 nets whose guides ran more than two routing cells beyond
their pins' box, on four of the six macros (up to 600 um for a 12 um net).
Only dout0[2] broke a limit, because the inputs have no capacitance limit
on the macro side.

The cells on these nets already stand beside their pins, and the floorplan
check bounds each net at 50 um on the placed database. The global-route
stage therefore holds every SRAM port-0 net out of its slew and timing
repairs (dont_touch, lifted around the antenna repair, which cannot add a
diode to a held net), and before it writes its database it replaces the
guides of each detoured net with one guide per layer, li1 to met4, over the
routing cells of its pins' box. The detailed router sees the real tracks
beside the macro and routes these nets straight across. In the run of
73f547a, 20 nets got such guides. Their timing and capacitance at global
route are read from the detour, so the stage's own report still lists
them (for example 6.7 ns of slew at ``u_trajectory[1]/u_macro/din0[7]``);
sign-off reads the detailed wires.

Slew after the diodes
---------------------

The other slew and capacitance misses of dfb3d84 sat below one buffer,
``u_splice/place2725`` (buf_4, 402.5 fF, 163 pins over 1 ns at ss). The
stage log shows where they came from. The last slew repair before the
antenna rounds found 8 violations, and after 1,366 diodes, each round
moving cells aside and routing the nets again, the stage ended with

::

    global route: slew violations 114, capacitance violations 2
    u_splice/place2725/X                    1.00    1.89   -0.89 (VIOLATED)

The stage now repairs slew and capacitance once more after the antenna
rounds, then timing, then slew a last time. A further antenna round at that
point (trial gr2 below) put ten more diodes on the 940 um scan-in net of
chain 4 and took it back over the limit, so what the last buffers leave to
the antenna check goes to the detailed route's rounds.

Antennas on the detailed wires
------------------------------

The global route places its diodes against its own estimate of the wires,
and the detailed route of dfb3d84 left 33 nets over the ratio (worst 4,700
on ``trajectory_read_data[67]``). The detailed-route stage now checks the
antennas on its own wires and, while any net is over, places diodes with
``repair_antennas`` and routes again, up to ``ANTENNA_ROUNDS`` (3) times,
in the same session. A route of the routed database in a session of its
own had stopped on flop pins without an access point (record "ECO stage on
the routed database"); in the same session no such stop occurred.

Trial dr1 ran the new stage on the release's global-route database at
eight threads:

.. list-table::
   :header-rows: 1

   * - Step
     - Markers
     - Antenna nets
     - Diodes
     - Minutes
   * - first route, 20 iterations
     - 1
     - 33
     -
     - 40
   * - round 1
     - 3,603 at its first iteration, 1 at its last
     - 4
     - 52
     - 10
   * - round 2
     - 1
     - 0
     - 11
     - 10

The one marker left is the met4 spacing marker below. The trial's database
was not written, because the stage script was edited under the running
session and the session then stopped at its last command; its timing was
therefore not read.

The tie-off at the turned macro's east edge
-------------------------------------------

The marker stood at the same place in every run:

::

    violation type: Metal Spacing
        srcs: inst:u_trajectory\[2\]/u_macro net:net3901
        bbox = (1785.2400, 110.6100) - (1785.6100, 110.6500) on Layer met4

The pin ``addr1[1]`` (met4, x 1784.80 to 1785.86, y 109.63 to 110.01) is
reached from the met4 track laid 0.10 um inside the macro's east edge, at
x = 1785.76 um. The router's met4 stub on that track runs past the top of
the pin, where the macro's met4 obstruction starts at y = 110.61 um and
ends at x = 1785.24 um. The stub's edge at 1785.61 um stands 0.37 um from
it, and 0.4 um applies to that wide obstruction. The floorplan now lays the
track 0.06 um inside the edge (x = 1785.80 um), which puts the stub 0.41 um
away. A via3 on the pin still clears the macro's met3 obstruction, which
ends at x = 1785.24 um, by 0.37 um.

Trials
------

Each global-route trial ran the stage on the release's tree database of
dfb3d84 at three or four threads. The counts at the end of the stage are the
timer's with global-route parasitics.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Slew pins
     - Capacitance pins
     - Setup (ns)
     - Outcome
   * - release (dfb3d84)
     - none
     - 114
     - 2
     - +1.87
     - place2725 at 0.44 pF
   * - gr1
     - slew repair after the antenna rounds, one more antenna round
     - 4 (clock, also in the release)
     - 1
     - +0.29
     - eleven wire buffers on the dout0[2] detour cost 1.6 ns
   * - gr2 (first)
     - SRAM port-0 nets held
     - -
     - -
     - -
     - stopped, ODB-0373, a diode onto a held net
   * - gr2
     - hold lifted around the antenna repair, direct guides
     - 55
     - 5
     - +1.90
     - the last antenna round took the chain 4 scan-in net to 1.04 ns
   * - gr3
     - no antenna round after the last repair
     - 55
     - 5
     - +1.90
     - the same net at 1.04 ns after the reroute
   * - 73f547a
     - a last slew repair after the timing repair
     - 53
     - 5
     - +1.90
     - the same net at 1.04 ns

Of the 53 slew pins at the end of the stage of 73f547a, 9 are the held SRAM
nets, 4 the clock pins that the release also showed there and that
sign-off passes, and 40 the chain 4 scan-in net with its diodes. The last
repair found one violation and resized one cell, so it judges that net
within its margin while the timer lists it at 1.04 ns. A separate session
that routed that database afresh and ran the same repair did buffer it.
Why the stage's repair passes over it was not found.

Clean-checkout runs
-------------------

Two clean-checkout ``make signoff`` runs at eight threads carry these
changes. The first, of commit 73f547a, also laid the east-edge met4 track
0.06 um inside the turned macro. That moved the router's stubs on two
tie-offs (net3901 and net3909) so that they overlapped their pins by only
0.21 um: the router ended with two NS Metal markers there, and the deck
found four m4.1 width errors at the same places, where the DRC had been
clean. Commit f36d691 lays the track 0.10 um inside again, and its run is
the one that the README quotes. The run of 73f547a took 107 minutes with
the project's own checks, 55 of them in the detailed route.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - dfb3d84 (release 1.0)
     - 73f547a
     - f36d691
   * - router markers
     - 1 (met4 spacing, net3901)
     - 2 (NS Metal, net3901 and net3909)
     - 0
   * - DRC deck
     - clean
     - 4 m4.1 width errors
     - clean
   * - antenna nets
     - 33
     - 0
     - 0
   * - antenna rounds in the detailed route (nets before each)
     - none
     - 3 (37, 5, 1)
     - 2 (36, 4)
   * - slew pins over 1 ns at ss
     - 163 (one buffer net)
     - 46 (the chain 4 scan-in net)
     - 52 (three nets)
   * - capacitance pins over their limit
     - 2
     - 0
     - 0
   * - setup at ss (ns)
     - +1.406
     - +1.732
     - +1.716
   * - hold, worst mode and corner (ns)
     - +0.013
     - +0.020
     - +0.017
   * - insertion clk_ch / clk_ref, clock report (ns)
     - 3.430 / 3.419
     - 3.545 / 3.544
     - 3.547 / 3.546
   * - core skew, clock report (ns)
     - 0.417
     - 0.530
     - 0.532

On the build of f36d691, ``signoff run --record`` reads SIGNOFF OPEN (27
passed, electrical open) and ``signoff run --release`` reads SIGNOFF FAIL
(28 passed, electrical failed). ``make signoff`` itself ended with the
sign-off and the clock report failing: its sign-off step still held the
release's pending rows, which no longer fail, and the --record run above
came after the rows were renewed.

That the routing check passes in the run of f36d691 with the track where
it stood in dfb3d84 was not foreseen: the route of net3901 changed with the
new global route and its antenna rounds, and the spacing marker at the
macro's east edge did not come back. Nothing here holds that net away from
the obstruction, so a later run can bring the marker back.

The 52 slew pins sit on three nets at ss, and none at tt or ff:

::

    u_backward_loop/u_filter/_0961_/A       1.000000    1.281871   -0.281871 (VIOLATED)
    ANTENNA_1452/DIODE                      1.000000    1.281849   -0.281849 (VIOLATED)
    ANTENNA_1379/DIODE                      1.000000    1.163774   -0.163774 (VIOLATED)
    u_trajectory[1]/read_data[18]$_DFFE_PP_/SCD 1.000000 1.163725 -0.163725 (VIOLATED)
    u_backward_loop/place3590/X             1.000000    1.148386   -0.148386 (VIOLATED)

The first carries two diodes that the detailed route's antenna rounds
placed, the second is the chain 4 scan-in net above, and the third a
placement buffer's net. They are left to the ECO stage, which is still
outside the chain.

The clock insertion regressed
-----------------------------

Insertion through the mux rose from 3.430 to 3.547 ns, over the 3.5 ns
limit, and core skew from 0.417 to 0.532 ns, so the clock report fails in
both runs. The tree database is the same as the release's, the global-route
estimate differs by 0.02 ns (3.456 against 3.433 ns), and no clock cell
moved in the detailed route. The growth is in the routed tree segment of
the u_backward_gate branch (1.299 to 1.418 ns). Two more diodes went onto
the ungated branch's net clk_clock_branch_462 in the antenna rounds, which
is not that branch. Which wires grew was not found in time.

Not run or not checked
----------------------

- The global-route trials ran from the release's tree database at three or
  four threads; the flow runs at eight. Their diode counts matched the
  release's run exactly.
- The direct guides were not checked net by net after the detailed route.
  Sign-off reads no capacitance miss, and the routing check passes, but the
  routed length of each of the 20 nets was not read.
- The scan-in net's slew, the clock insertion and the growth of the
  routed tree have no fix yet.
