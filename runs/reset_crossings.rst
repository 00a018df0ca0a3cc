Reset crossings and the status copy after a clk_cfg reset
=========================================================

Three defects in the RTL, two of them with one cause, were mended in commit
4caea82 and taken through layout by a new run from the mended RTL.

Causes
------

.. list-table::
   :header-rows: 1

   * - Defect
     - Cause
   * - The status registers read zero after a clk_cfg reset, in one to three
       of four tries, until the next rotation or sector end.
     - The clk_cfg side of ``ring_node`` cleared ``status_acknowledge`` and
       ``status_register`` on its reset and copied again only when the
       synchronized request differed from the acknowledge. With the core's
       request at 0 nothing was copied, and a snapshot in flight at the reset
       was lost the same way.
   * - A core reset moved ``in_tready``, ``out_tvalid``, ``out_tlast`` and
       the ports' kept sector flags at any point of the clk_bm cycle.
     - ``u_bm_stream_reset`` took ``core_reset_n`` into its asynchronous
       clear, so the clk_bm stream logic cleared while clk_bm ran, and the
       registers that a core reset keeps (``sector_open``, ``discarding``,
       ``packet_open``, ``closing_pending``, the ``done_irq`` trigger) took
       the handshake from it in the same cycle.
   * - A clk_bm reset moved the status counters' enables at any point of the
       core cycle.
     - ``u_core_stream_reset`` took ``bm_reset_n`` into its asynchronous
       clear, so the packer and the FIFO sides cleared while the core clock
       ran, and ``sector_count``, ``slip_count``, ``loaded_samples`` and
       ``status_capture``, which only the core reset clears, took their
       enables from them.

Mend
----

Both stream resets now come from ``stream_reset_synchronizer``. The domain's
own reset clears its stream logic at once, as before. The other domain's
reset clears a catch flop at once, so that a pulse shorter than a cycle is
kept, and reaches the output only through two flops on the domain's own
clock. It therefore asserts at the second or third edge after it falls, and
every register that it clears changes only at clock edges. The release
after the other domain's reset takes one edge more than before (three), so
the closing beat after a core reset is offered within five clk_bm cycles of
the release, and ``in_tready`` still rises within four.

The output FIFO's read side keeps running for those two or three clk_bm
edges while its write side is already cleared, and the write pointer it
synchronizes jumps to zero. A read-valid from that jump appears at the third
edge after the fall at the earliest, which is the latest edge at which the
stream reset asserts, and the output port's registers are cleared by that
same reset. No beat from the jump can therefore be offered. The input FIFO
and the core side after a clk_bm reset are the same case. This rests on
reasoning only, since a zero-delay simulation never meets the setup window
of the first edge.

In ``ring_node`` the core synchronizes the ring's local reset
(``u_cfg_running_at_core``). While it is asserted the core holds its request
at 0 and its settle counter at zero, and once it has ended and the 24-cycle
wait has passed, the core sends its last snapshot again, or a newer one. A
send that only repeats the last snapshot leaves ``status_transfer`` as it
is, so the clk_cfg side copies a word that has stood since the previous
send. A core reset leaves a held snapshot to send, so the clk_cfg side never
copies the transfer register of a core that has not sent since power-up.

The interface specification's Ordering row on a reset and a transfer in the
same cycle now names the edges: a beat can still be transferred at the first
and second clk_bm edges after ``core_reset_n`` falls, and at the third when
the fall meets the first edge's setup or hold window. An input beat taken
there belongs to the dropped sector, and an output beat with ``out_tlast``
taken there ends its sector and raises ``done_irq``.

Tests
-----

``make reset_check`` (``tests/resets/run.sh``) builds the bench with the
checks that look inside the design and runs the three tests.
``RESET_ARGS=--broken`` runs them on the previous stream reset
(``tests/cases/stream_reset_at_once.sv``) and the previous ring node
(``tests/cases/ring_node_no_resend.sv``). The first failing line of each:

.. list-table::
   :header-rows: 1

   * - Test
     - Previous RTL
     - Commit 4caea82
   * - ``status_cfg_reset``
     - ``SECTOR_COUNT 0000 and SAMPLE_COUNT 0000 after a 643 ns clk_cfg
       reset, 0001 and 0001 before``
     - pass, 15 sectors of 1 to 2,049 samples
   * - ``reset_edges``
     - ``stream outputs moved between clk_bm edges: in_tready 0 out_tvalid
       0 out_tlast 0 done_irq 0``
     - pass, 3 input and 5 output beats after ``core_reset_n`` fell
   * - ``status_enables``
     - ``status enables moved between core clock edges``
     - pass

The sign-off bench keeps its twelve runs, which is its limit, and its
stream monitor now holds every run to the new Ordering row and fails any
move of the clk_bm outputs between clk_bm edges outside a clk_bm reset. On
the previous RTL the runs ``reset_core``, ``reset_bm`` and ``registers``
fail through that monitor too. Coverage stays at 100% of lines and branches
and the mutant check at 90% and 85%. Two of the six survivors are in the
mended logic: 23 (``u_bm_stream_reset.first_stage`` never reset) only makes
the release after a clk_bm reset one edge earlier, which the specification
allows, and 105 (bit 4 of the settle counter's increment inverted) still
reaches 24 in 24 steps.

Layout
------

The mend went through layout by a new run from the RTL of commit 4caea82.
A clean checkout of commit f53a8ab ran ``make signoff
SIGNOFF_ARGS=--record`` at eight threads. Structure, equivalence, RTL and
crossings passed on its tree database. Its global route ended at +1.24 ns
setup and +0.07 ns hold, the detailed route took 73 minutes and left one
marker (met4 at the turned macro's edge, which sign-off's router check does
not read), and the ECO stage stopped in its placement check:

::

  [WARNING DPL-0005] Overlap check failed (1).
   u_clock_mux/_25_ (sky130_fd_sc_hd__inv_1) overlaps u_clock_mux/_24_ (sky130_fd_sc_hd__nor2_2)
  [ERROR DPL-0033] detailed placement checks failed.

``u_clock_mux/_24_`` was a nor2_1 on the tree database and a nor2_2 on the
global-route database. The clock tree stage holds the mux's cells FIRM
beside their root, the global route's repairs resized it in place, and
legalization passes over held cells, so the overlap went through the
detailed route. Commit 4a4ebe7 frees each held cell whose master a repair
changed for the legalization and holds it again, and the global route now
ends with ``check_placement``. The checkout was moved to 4a4ebe7 and the
same make went on from the global route, which again resized
``u_clock_mux/_24_`` and ``u_clock_mux/_36_`` and now legalized them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Build of f53a8ab
     - Build of 4a4ebe7
   * - global route, setup / hold (ns)
     - +1.24 / +0.07
     - +1.00 / +0.06
   * - detailed route
     - 73 min, 1 marker
     - 87 min, 1 marker
   * - ECO stage
     - stopped on the overlap
     - 6 slew pins and 1 marker to none, hold 12 endpoints at -0.079 ns, not kept
   * - sign-off setup / hold (ns)
     - not reached
     - +0.881 / +0.058

The ECO stage resized the two drivers on the net of
``u_forward_loop/u_detector/_1806_/Y``, which took the slew to none and
setup from +0.881 to +1.220 ns by its extraction. The faster drivers took
about 0.11 ns from short paths through those nets, 12 endpoints then missed
hold, and since the stage repairs hold only where the routed database misses
it, the routed database went on with its 6 slew pins (worst 1.205 ns). The
router check, the DRC deck and LVS are clean, so the two met1 shorts of the
build of commit c956819 are not there. The new netlist placed differently,
and their cause was not traced.

The sign-off of that build reads SIGNOFF OPEN with 27 checks passed and
electrical open on the slew pins, which stand in the pending list:

::

  OPEN  electrical   25 of 28 items passed, 78 s
  PASS  routing      6 of 6 items passed, 290 s
  PASS  lvs          11 of 11 items passed, 466 s
  SIGNOFF OPEN retime_engine (not signed off): 27 passed; open: electrical

The project's clock report on the final database misses clk_ref insertion
(3.520 ns against 3.5 ns) and passes skew (0.504 ns core). The reset check,
the four-state check, the scan flush (8 chains), the idle-power report
(12.4%), the views and the view check pass. The mux simulation on the
final netlist passes at the fast corner and fails at the slow one on one
low pulse of 0.680 ns on clk_core at 727.5 us, about where its stimulus sets
test_mode while both sources run. Before it ran, its bench had failed the
engine RTL on ``in_tready 1 and out_tvalid 0 in the core reset`` and was
brought in line with the new Ordering row (commit 96a366f).

Unchecked
---------

- The third-edge case, a fall of ``core_reset_n`` inside the setup or hold
  window of the first clk_bm edge, is not simulated. The bench never asserts
  a reset at an edge, and the gate-level runs have no timing checks.
- The checks for moves between clock edges rely on zero-delay simulation,
  and would misfire with back-annotated delays.
- The new specification rules on the closing beat within five clk_bm
  cycles, ``in_tready`` within four, overlapping clk_bm and core resets,
  clocks 1.5 times slower and the earliest ring frame after a clk_cfg reset
  have no test.
- Register reads in the window after a core reset are skipped, not checked
  against the values from before the reset, and ``status_cfg_reset`` does
  not check by itself that the request toggle took both parities (a probe
  outside the bench counted 12 tries at 0 and 3 at 1).
- A weakness found by reading the RTL and not mended here: a clk_cfg reset
  clears the configuration registers at once, and if it falls within the
  three core cycles in which the core copies a configuration write, the
  core can take a mix of the written and the reset values. The copy that
  follows the end of the reset replaces it, but a sector that starts in
  between uses the mix.
