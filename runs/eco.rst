ECO stage on the routed database
================================

The ECO stage (``flow/eco.tcl``, ``make eco``) repairs slew, capacitance,
setup, hold and antennas on the detail-routed database with extracted
parasitics, routes the changes and hands its database to finishing, so
that ``make signoff`` runs it between detailed route and fill. It writes
``eco/eco.rpt``, a table of counts by kind before and after, and it fails
when the router ends with as many markers as the routed database had, when more than ``ECO_ANTENNA_NETS``
(5) antenna nets remain, or when any slew, capacitance, setup or hold count
is higher after than before. A route that stops still writes the report,
with the after column empty.

Extraction
----------

The stage used to extract with the platform's rules, which read the slow
corner far more kindly than sign-off. On the routed database of the clean
run of commit 1a5cd65:

.. list-table::
   :header-rows: 1

   * - Extraction
     - Setup (ns)
     - Slew pins
     - Capacitance pins
   * - platform rules (``rcx_patterns.rules``)
     - +0.173
     - 668
     - 2
   * - PDK maximum rules (``rules.openrcx.sky130A.max.calibre``)
     - -0.050
     - 903
     - 2
   * - sign-off of the final database
     - -0.053
     - 903
     - 2

The stage now extracts with the PDK's maximum rules (``ECO_EXTRACT_RULES``)
before and after its repairs. One SPEF serves both corners, so hold at the
fast corner is judged with maximum RC, which sign-off does not do.

Why the incremental route stopped
---------------------------------

The repairs themselves were small. With the case analysis on
``scan_enable`` lifted for ``repair_design`` (record "Antenna and slew
repair at global route"), the first trial changed 45 cells:

::

    [INFO RSZ-0038] Inserted 3 buffers in 21 nets.
    [INFO RSZ-0032] Inserted 11 hold buffers.
    eco: 45 cells new, resized or moved, 1239 nets routed again

The 1,239 nets came from the rule that also took the wires off every net
of a cell within 3 um of a changed one, which pulled in reset and
scan-enable nets across the die. The router's first iteration then ran to
8,414 violations and stopped:

::

    [ERROR DRT-1231] Pin u_sequencer/slot_lead_in\[38\]$_DFFE_PN0P_/RESET_B does not have access point
    eco: attempt 1 stopped at pin u_sequencer/slot_lead_in\[38\]$_DFFE_PN0P_/RESET_B without access, so net net3176 is routed again
    [ERROR DRT-1231] Pin u_ring_node/slicer_threshold_register\[7\]$_DFFE_PN0P_/RESET_B does not have access point

Each stopped attempt left its partial wires, and the third began at the
8,414 violations of the second. Without the neighbour rule the second trial
changed 59 cells and routed 130 nets again, with 542 violations at half of
the first iteration, and stopped on the same pin. A free site on both sides
of each new cell (third trial) changed neither. A one-iteration route of
the routed database with nothing changed stopped there too, with 3
violations:

::

    Completing 50% with 2 violations.
    [ERROR DRT-1231] Pin u_sequencer/slot_lead_in\[38\]$_DFFE_PN0P_/RESET_B does not have access point

So the stop is the router's, on a net that keeps its wires: it meets the
RESET_B pin of that flop (sdfrtp_1, three pin shapes) from the kept wires
and finds none of its access points in the worker's box. The first trial's
second attempt passed that pin once the net's wires were gone, so the
stage now takes the wires off each net that the router names and starts
again, up to ``ECO_ROUTE_ATTEMPTS`` (8) times.

The second pass's stall at about 5,000 markers was not run again, so its
cause is not settled here. That stage could also fall back to a
legalization that moves every cell under its kept wires, and it now fails
instead.

Trials
------

Every trial ran ``flow/eco.tcl`` directly with the make variables set, on
the routed database of the clean run of commit 1a5cd65, at two or four
threads on a shared machine.

.. list-table::
   :header-rows: 1

   * - Trial
     - Changed cells
     - Nets routed again
     - First iteration
     - Outcome
   * - neighbour rule, platform rules, four threads
     - 45
     - 1,239
     - 3,365 at 60%, 8,414 at 80% of the second attempt
     - stopped by hand in the third attempt
   * - no neighbour rule, maximum rules, two threads
     - 59
     - 130
     - 542 at 50%, 970 at 60%
     - stopped on DRT-1231, by hand after the first attempt
   * - as above, a free site beside each new cell
     - 59
     - 130
     - 542 at 50%, 970 at 60%
     - stopped on DRT-1231, by hand after the first attempt
   * - nothing changed, one iteration, two threads
     - 0
     - 0
     - 2 at 50%, 3 at 60%
     - stopped on DRT-1231 at the same pin
   * - as the third, eight attempts, two threads
     - 59
     - 130, then the reset nets net3176 and net3206
     - 4,813 in the third attempt
     - stalled at 2,440 markers, then failed in the antenna round (DRT-0352)

The last trial stopped on the two RESET_B pins above in its first two
attempts and ran its third to the end. Its markers by iteration:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 3
     - 6
     - 11
     - 20
   * - Markers
     - 4,813
     - 2,850
     - 2,510
     - 2,451
     - 2,440
     - 2,440

Of the 2,440, 2,065 are shorts and 370 metal spacing, on met1 (986), met2
(747), met3 (454) and met4 (249), spread over the core. The nets with the
most are ``u_splice/net2937`` (113), ``net5372`` (92) and ``net4159`` (87,
a net of 115 pins). The antenna
check then found 126 nets, and the first antenna round inserted 596 diodes,
after which the route stopped and the stage failed after 2,967 s:

::

    [INFO GRT-0015] Inserted 596 diodes.
    [ERROR DRT-0352] Input route guides are congested.
    Error: eco.tcl, 215 eco: detailed route failed in attempt 1: DRT-0352

That run used the script as it stood just before commit 1e89119, without
the catch, so it stopped there without a report. The committed script
catches a stopped route and writes ``eco.rpt`` with an empty after column
before it fails. To see that path fail, the script of commit e734cfe was
run on the same database with ``ECO_ROUTE_ATTEMPTS=1`` on the command line,
so that the first DRT-1231 ends the route. It wrote

::

    kind                   before      after
    setup_slack            -0.050          -
    setup_endpoints             2          -
    hold_slack              0.020          -
    hold_endpoints              0          -
    slew_pins                 903          -
    capacitance_pins            2          -
    antenna_nets              109          -
    router_markers              3          -
    cells new, resized or moved: 59
    nets routed again: 130
    antenna rounds: 0
    result: not converged, route stopped: eco: detailed route failed in attempt 1: DRT-1231

and exited with status 1 after about 12 minutes at two threads. The bad
input is that routed database with that setting; neither can be kept in
the repository.

Cause of the stall
------------------

Nearly half the markers sit on the scan-enable tree, whose nets are the
ones that
``repair_design`` split once the case analysis on ``scan_enable`` was
lifted: ``net4159`` (114 SCE pins), ``net4154`` (55) and ``net4108`` (91)
lost their wires, and the 17 nets of the new buffers (``net5368`` to
``net5384``) each span about 100 to 200 guide boxes across the core. A separate
session that made the same repair found guides on all 17 new nets after
``global_route -end_incremental``, so missing guides are not the cause. The
new nets alone are in 850 of the 2,440 markers, and the three split nets in
another 267. Rerouting a net of a hundred pins through kept wires leaves
shorts that the router's later iterations do not clear.

The global-route stage now repairs that tree (record "Antenna and slew
repair at global route"), so an ECO on a database routed after it should
have no such nets to route again. That was not run in time. If it still
stalls, the next step is to take every wire off and route from the guides,
as the earlier trial did.

Trial on the release's routed database
---------------------------------------

The stage was run as a trial, at eight threads, on a copy of the routed
database of the clean-checkout run of commit dfb3d84, whose global route
already repairs the scan-enable tree. Its report's before column matched
that run's sign-off:

::

    eco before: setup_slack 1.407 setup_endpoints 0 hold_slack 0.039 hold_endpoints 0 slew_pins 163 capacitance_pins 2 antenna_nets 33 router_markers 1
    eco: 40 cells new, resized or moved, 108 nets routed again
    eco: attempt 1 stopped at pin u_sequencer/slot_lead_in\[38\]$_DFFE_PN0P_/RESET_B without access, so net net3176 is routed again
    eco: attempt 2 stopped at pin u_sequencer/backward_integral_shift\[2\]$_DFFE_PN0P_/RESET_B without access, so net net3173 is routed again
    [INFO DRT-0199]   Number of violations = 4995.
    [INFO DRT-0199]   Number of violations = 2713.

Only 40 cells and 108 nets changed, but the third attempt's route started at
4,995 markers and stood at 2,713 by its twentieth iteration, so the stall
does not come from the scan-enable tree alone. Where those markers sit was
not looked into before the release, and the stage stays outside the chain.

Guides and sessions
-------------------

Two probes on the release's routed database narrow the cause down. A fresh
session that read that database and ran ``global_route -start_incremental``
and ``-end_incremental`` with no edit between them left the guides of all
37,681 routed nets unchanged, so the stage's global route does not rewrite
the guides of nets it was not asked to route. The detailed-route stage of
commit 73f547a repairs antennas on its own wires and routes again in the
same session (record "Route closure: SRAM pin nets, slew after the diodes
and antennas on the detailed wires"). There, 52 diodes on a routed database
gave 3,603 markers in the first iteration and one, the known marker, by the
last, with no DRT-1231 stop. The stall is therefore tied to routing the
database in a session of its own, or to the wires that the stage destroys,
and not to the repairs.

A third probe settles that. A fresh session read the routed database of
dfb3d84, ran the same antenna repair (the same 52 diodes) and routed, with
no wire destroyed. Its first iteration stopped on the same pin:

::

    [INFO GRT-0015] Inserted 52 diodes.
        Completing 50% with 329 violations.
    [ERROR DRT-1231] Pin u_sequencer/slot_lead_in\[38\]$_DFFE_PN0P_/RESET_B does not have access point

So the stop comes from routing a routed database in a session of its own.
With ``-no_pin_access``, which reuses the stored access points, the same
probe aborted (signal 6) within 23 seconds. The stage stays outside the
chain, and its repairs would have to run in the detailed route's session,
as the antenna rounds now do.

Sessions started again
----------------------

A trial on the routed database of the clean-checkout run of commit f36d691
(52 slew pins at sign-off) tried the other way out: a session whose route
stops on DRT-1231 names the pin's net in a file and ends, and a new session
takes the wires off that net as well as the touched ones before it routes.
It ran at six threads from a shell loop, with that change made to the
script outside any commit. Sessions 1 to 3 stopped, about 4 minutes
each, at the RESET_B pins of ``forward_integral_shift[1]`` (net3192),
``slot_lead_in[38]`` (net3176) and ``backward_integral_shift[2]`` (net3173).
Session 4 routed without a stop, from 1,009 markers through 978, 79 and 31
to none, and three antenna rounds left no antenna net, in 2,282 s: the first
route of this stage to converge. Its report read:

.. list-table::
   :header-rows: 1

   * - Kind
     - Before
     - After
   * - setup slack (ns)
     - 1.717
     - 1.435
   * - hold slack (ns)
     - 0.005
     - 0.003
   * - slew pins
     - 52
     - 65
   * - capacitance pins
     - 0
     - 1
   * - router markers, antenna nets
     - 0, 0
     - 0, 0

So the route converged and the repair did not. The slew repair, at its 10%
margin, put wire buffers on long nets (wire5305 to wire5307), and the
antenna rounds then gave wire5307 13 diodes, which took its net to 2.80 ns
and 0.15 pF against the 0.08 pF limit. The scan-in net of chain 4 stayed at
1.17 ns and the clk_bm root net at 1.02 ns, the latter because the resizer
does not repair clock nets. The trial's script and database were not kept.

The stage in the chain
----------------------

The restart is now part of the stage: on DRT-1231 the session appends the
net to ``restart_nets.txt`` and ends with status 3, and the make recipe
starts the next session, up to ``ECO_SESSIONS`` (6); a stop in the last
session counts as a stopped route. The stage now stands between the
detailed route and the finishing stage, which reads its database. A routed
database on which every count of the before column is zero (setup and hold
endpoints, slew and capacitance pins, antenna nets, router markers) goes on
unchanged without a route; so does one whose repair does not converge (a
stopped route, router markers left, a count up from before, or more than
``ECO_ANTENNA_NETS`` antenna nets), and the report's last line and the log
give that verdict. The repaired database is used only when it converges.

Trial on the routed database of f0fc96b
---------------------------------------

The stage as it stands in the chain, before its repairs were made
conditional, ran as a trial at six threads on a copy of the routed
database of the clean-checkout run of commit f0fc96b (6 slew pins on two
nets, one router marker). Session 1 stopped on the RESET_B pin of
``backward_integral_shift[2]`` (net3173); session 2 routed 1,840 markers
down to none, and one antenna round left no antenna net. Its report:

::

    kind                   before      after
    setup_slack             1.484      1.550
    setup_endpoints             0          0
    hold_slack              0.035     -0.037
    hold_endpoints              0         10
    slew_pins                   6         19
    capacitance_pins            0          2
    antenna_nets                0          0
    router_markers              1          0
    cells new, resized or moved: 25
    nets routed again: 82
    antenna rounds: 1
    sessions: 2
    result: not converged, hold_endpoints up from 0 to 10, slew_pins up from 6 to 19, capacitance_pins up from 0 to 2; the routed database goes on unchanged

The slew repair inserted four buffers in seven nets and the hold repair
one buffer, though no hold endpoint failed. Read on the repaired database
with its extraction, the clk_bm root net and trajectory_address[12] were
unchanged (1.013 and 1.004 ns; the resizer leaves the clock net alone, and
the address net's new buffer ``wire5264`` sits at the driver end of the
long wire), and two of the new wire buffers, ``wire5263`` and
``wire5266``, drove 0.174 and 0.186 pF (limit 0.081 pF) at 3.18 and
3.39 ns, with five and three diodes on their nets. The router marker at
the turned macro was gone. The repairs are now made only for a kind that
the routed database fails, so that a database with markers alone is only
routed again.

Trial on the routed database of bd1ec98
---------------------------------------

The stage as committed, with conditional repairs, ran as a trial at six
threads on a copy of the routed database of the clean-checkout run of
commit bd1ec98 (20 slew pins on two nets, 12 router markers among
``u_backward_loop/u_interpolator`` nets and at the turned macro):

::

    eco before: setup_slack 1.442 setup_endpoints 0 hold_slack 0.044 hold_endpoints 0 slew_pins 20 capacitance_pins 0 antenna_nets 0 router_markers 12
    eco: session 1, 0 cells new, resized or moved, 6 nets routed again
    eco: session 1 stopped at pin u_sequencer/slot_seed_known\[0\]$_DFFE_PN0P_/RESET_B without access, so net net3194 is routed again
    eco: session 2, 0 cells new, resized or moved, 7 nets routed again

Only the slew repair ran, and it changed no cell: at its margin it found
one slew and one fanout violation and left both. The 20 pins sit on two
nets, a scan net into ``u_trajectory[1]/read_data[18]$_DFFE_PP_/SCD`` with
18 diodes (1.027 ns with the stage's extraction) and a net into
``u_sequencer/_3996_/A2`` and ``_4110_/A2`` (1.002 ns); why the resizer
leaves them was not traced. Session 2's route of the seven nets went from
12 markers to one by its last iterations, a met2 short between
``u_backward_loop/u_interpolator/net3234`` and ``_2946_`` at (1149.24,
625.19) um, in the same crowded area, and an antenna round then added 8
diodes and routed again. After two antenna rounds the route ended with
one marker, and the verdict handed the routed database on:

::

    eco after: setup_slack 1.553 setup_endpoints 0 hold_slack 0.008 hold_endpoints 0 slew_pins 20 capacitance_pins 0 antenna_nets 0 router_markers 1
    eco: not converged, 1 router markers; the routed database goes on unchanged

So with the repairs made conditional, no hold endpoint or slew pin was
added (the hold slack fell from 0.044 to 0.008 ns), and the markers went
from 12 to one; the crowded area in the interpolator still held a short
on the nets routed again.

Repairs on the extracted wires
------------------------------

``repair_design`` reads no extracted parasitics in this stage: with the
stage's extraction loaded it warns ``EST-0027 no estimated parasitics.
Using wire load models.``, which is why it left the two slew nets of
bd1ec98 alone. The stage now repairs each net that fails slew or
capacitance on the extracted wires, with the extraction still loaded. The
driver takes the smallest larger drive of its family that brings every pin
of the net within the 10% margin (``ECO_REPAIR_MARGIN``), and a net that no
drive mends gets a buf_8 (``ECO_WIRE_BUFFER``) halfway between its driver
and the centre of its far loads, which the buffer then drives. Clock nets
are left as routed. The extraction also takes sign-off's cut resistances
now, and the stage's setup slack before repair equals sign-off's on
bd1ec98 (1.440 ns, where it read 1.442 ns without them). The causes of the
two nets are in the record "Slew on the routed wires".

A route that ends with markers now starts another session when a marker
names a net that the session kept, and that session takes the wires off
those nets too. A route of the same nets again would repeat itself, so
markers only on nets already routed again go to the verdict.

Trial of the wire repair on the routed database of bd1ec98
----------------------------------------------------------

The stage with the wire repair ran as a trial at six threads on a copy of the routed database of the clean-checkout run of
commit bd1ec98, the same database as the trial above:

::

    eco before: setup_slack 1.440 setup_endpoints 0 hold_slack 0.042 hold_endpoints 0 slew_pins 20 capacitance_pins 0 antenna_nets 0 router_markers 12
    eco: scan_in_4_buffered3816 driver scan_in_4_input3816 from sky130_fd_sc_hd__buf_4 to sky130_fd_sc_hd__buf_6, worst slew 0.763 ns
    eco: u_sequencer/net4158 gets a sky130_fd_sc_hd__buf_8 at (1117.3, 302.6) um for 2 of 2 loads
    eco: session 1 stopped at pin u_sequencer/slot_seed_known\[0\]$_DFFE_PN0P_/RESET_B without access, so net net3194 is routed again
    eco: session 2, 2 cells new, resized or moved, 11 nets routed again
    eco after: setup_slack 1.501 setup_endpoints 0 hold_slack 0.006 hold_endpoints 0 slew_pins 0 capacitance_pins 0 antenna_nets 0 router_markers 0

Session 2 routed the 11 nets to no marker, and its antenna rounds added 8
and then 6 diodes and routed again to no marker. It took 42 minutes, the
first session 7. The verdict kept the repaired database:

.. list-table::
   :header-rows: 1

   * - Kind
     - Before
     - After
   * - setup slack (ns)
     - 1.440
     - 1.501
   * - hold slack (ns)
     - 0.042
     - 0.006
   * - slew pins
     - 20
     - 0
   * - capacitance pins
     - 0
     - 0
   * - antenna nets
     - 0
     - 0
   * - router markers
     - 12
     - 0

The hold slack is the stage's own reading, with the maximum RC extraction
at both corners, and it fell by 36 ps on the rerouted nets. Sign-off did not
run on this database. The session restart for markers was in the script but
did not come into play, since the route ended with none. After the trial the
repair was changed to keep the timer's net objects rather than their names,
so that a name with brackets is found again; the changed script gave the
same two repairs on the same database in a session of its own.

The build of commit c956819
---------------------------

The clean-checkout build of commit c956819 was moved to commit b294b01
while its detailed route ran, so that the ECO stage and the stages after it
ran the scripts of b294b01. The stages before it have the same inputs in
both commits. The detailed route took 11,218 s at eight threads beside
other runs and ended with 34 markers after three antenna rounds. The ECO
stage found nothing else to repair:

::

    eco before: setup_slack 1.497 setup_endpoints 0 hold_slack 0.061 hold_endpoints 0 slew_pins 0 capacitance_pins 0 antenna_nets 0 router_markers 34
    eco: session 1, 0 cells new, resized or moved, 19 nets routed again
    eco: session 1 stopped at pin u_sequencer/slot_lead_in\[38\]$_DFFE_PN0P_/RESET_B without access, so net net3176 is routed again
    eco: session 2, 0 cells new, resized or moved, 20 nets routed again
    eco: session 2 stopped at pin u_sequencer/backward_integral_shift\[2\]$_DFFE_PN0P_/RESET_B without access, so net net3173 is routed again
    eco: session 3, 0 cells new, resized or moved, 21 nets routed again

Of the 34 markers, 23 are shorts and 11 spacing misses. Thirty lie among
``u_backward_loop/u_interpolator`` nets between 1,135 and 1,168 um in x,
where ``net3228``, ``_2838_``, ``net3230`` and ``_3284_`` carry 26 marker
sources. Three are met1 shorts between ``u_splice/_1031_`` and VSS at
(868.18, 557.36) um, and one is the met4 marker of ``net3901`` at the turned
macro. Session 3's first route came down to one marker, the short between
``u_splice/_1031_`` and VSS, and its antenna rounds added 5 and 2 diodes and
routed again, with two and then three markers left. All three are the
same short, so no kept net was left to route anew, and the verdict handed
the routed database on:

::

    eco after: setup_slack 1.689 setup_endpoints 0 hold_slack 0.038 hold_endpoints 0 slew_pins 0 capacitance_pins 0 antenna_nets 0 router_markers 3
    eco: not converged, 3 router markers; the routed database goes on unchanged

Sign-off of that build, with the routed database as handed on, read two met1
shorts in its router check and in LVS, the VSS short and
``u_backward_loop/u_interpolator/_3284_`` with ``net3230`` at (1145.20,
623.73) um, and passed every other check that applies (SIGNOFF FAIL, 26
passed). The repaired database, with only the VSS short, was not kept, so
sign-off did not read it.

Not run or not checked
----------------------

- The build of commit c956819 is the only full build with the stage in
  the chain, and its checkout was moved to b294b01 before the stage ran.
  No clean-checkout ``make signoff`` of one commit has run with it.
- A repaired database with fewer markers than the routed one, but not
  none, is not kept, though it was better in every kind on c956819.
- The session restart for markers was not seen to act, and no session ran
  into the limit of ``ECO_SESSIONS``.
- The midpoint buffer is placed by the pins' positions, not along the
  routed wire, and its two nets are judged only by the extraction after the
  route.
- Why the new wire buffers of ``repair_design`` drove long nets after
  legalization in the trial on f0fc96b was not traced; that repair is no
  longer used here.
- Hold at the fast corner is judged with maximum RC.
