Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone, by working concrete cases through it. A second review of the same kind
followed and added rows R13 to R18. Each row gives the failing case, its
severity, the fix that went into the specification, and the test or run that
covers it. A run that is named but not yet built is marked as planned.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The backward loop, fed samples in reverse, interpolates one position off
       with the phase mirrored. Seeded with the forward phase 0x4000 and
       frequency +13 it starts half a sample off and drifts, and the splice
       compares a phase with its negation.
     - high
     - The backward loop is seeded with the negated forward phase, and each
       phase it gives is negated before it is compared or written. The
       specification defines the mapping exactly (Re-timing, Backward loop).
     - Model check of backward against forward agreement near the midpoint
       with a frequency offset (``model/check_model.py``). Bench run
       ``offset`` checks every output sample against the model.
   * - R2
     - The splice region left position m+32 unwritten, overflowed the
       64-entry buffer for a last window of 65 to 127 samples, and a full-word
       write destroyed a forward phase before it was read (L = 502).
     - high
     - The region is [max(0, m-32), min(L, m+32)), never over 64 positions.
       Direct writes start at its top, and half-word masks are used where a
       word holds one position inside and one outside a written range.
     - Model check over last-window lengths 1, 2, 63, 64, 65, 100, 127, 128,
       502, 503 and 1024. Bench run ``lengths`` with the same last windows.
   * - R3
     - After a sector's last window no window follows, so the forward loop
       never finishes its last TAPS/2 positions and the engine hangs before
       ``out_tlast``.
     - high
     - After a sector's last sample the forward loop is fed TAPS/2 zero
       samples, and the load gate stays open until the seed is reported.
     - Bench runs ``workload`` (ends with ``out_tlast`` and ``done_irq``) and
       ``lengths`` (sectors of 1, 10, 1024 and 1025 samples, back to back).
   * - R4
     - A ring read took its two data bytes one clk_cfg cycle apart, so a
       status count going from 0x00FF to 0x0100 read as 0x0000.
     - medium
     - Both data bytes come from one 16-bit value latched when the
       register-address byte arrives, and status moves to clk_cfg as one
       snapshot under a handshake.
     - Bench run ``registers`` reads ``SAMPLE_COUNT`` repeatedly in mid-sector
       and checks each value against the values the count can hold.
   * - R5
     - The select is held for three clk_ref cycles (60 ns) while a switch
       takes up to 96 ns. A reversal reopened the clk_ch gate while the clk_ref
       gate was still open, giving pulses under 5.5 ns.
     - high
     - Ownership of the core clock passes as a token. A side enables only
       while it holds the token, and hands it over only after its own enable
       has fallen.
     - Clock mux simulation (``tests/mux``) with reversals after exactly three
       slower-clock cycles at random phase, on the mux RTL, on the engine RTL
       and on the final netlist with SDF at the slow and fast corners (run
       record Clock mux simulation with back-annotated delays).
   * - R6
     - Only the core had a test override to ``scan_clk``, so the clk_bm and
       clk_cfg chains shifted on clocks the tester does not drive.
     - high
     - The clk_bm and clk_cfg roots have the same test branch, and their trees
       are balanced to the core tree's insertion in shift.
     - Scan flush through all eight chains (``tests/scan``). Sign-off in
       ``scan_shift`` on the routed layout (planned).
   * - R7
     - After a core reset, discarding input up to the next ``in_tlast``
       dropped a whole good sector when the interrupted sector's
       ``in_tlast`` had already been accepted.
     - high
     - A flag in clk_bm records whether a sector is open at the input port.
       Beats are discarded only while it is set, and a clk_bm reset clears
       it.
     - Bench runs ``reset_core`` and ``reset_bm``, with resets in mid-input,
       during the drain and between sectors, and an access in the first cycle
       after each reset.
   * - R8
     - The core copied the configuration only on an edge of the update toggle,
       so after two writes and a core reset it ran with defaults while reads
       returned the programmed values.
     - high
     - The core keeps its copy of the configuration through its own reset,
       and the clk_cfg side raises one update after its reset.
     - Bench runs ``registers`` (two writes, then a core reset) and
       ``reset_cfg``.
   * - R9
     - The locked cell count of 70,000 lets the size check pass at three times
       the planned 35,000 cells.
     - high
     - None. The locked count is a ceiling for the size check, and the planned
       size stays 35,000, against which TAPS is set at the first synthesis.
     - First synthesis run record (cell count at each TAPS tried).
   * - R10
     - At 1.5:1 and 45% the core is too narrow for the north macro row when
       the cells take 0.35 to 0.43 mm2.
     - medium
     - The north row with its channels sets the width. Utilization holds, and
       the aspect ratio grows up to 1.6:1 before the macro arrangement is
       redesigned.
     - First floorplan run record and the CI floorplan check.
   * - R11
     - The insertion budget had no room for register-level clock gates, and
       an or2 or mux2 combine falls 0.47 ns slower than it rises.
     - medium
     - The branches are combined by clock inverters and a nand3. The budget is
       0.3 ns input wire, 0.6 ns mux, 0.5 ns root gate and 2.1 ns tree.
     - Skew and insertion script ``scripts/clock_report.tcl`` on the tree and
       routed databases.
   * - R12
     - The stage budget left out the 0.6 ns skew, so a stage has 9.3 ns, and
       cycle 3 of the loop is the most exposed.
     - medium
     - Every stage is sized to 9.3 ns of logic and wire, cycle 3 first.
     - Placed timing at the slow corner: +2.48 ns with scan flops, OCV and
       uncertainty (run record Floorplan: planned macro rows against the real
       cell area, section Loop paths).
   * - R13
     - Seeded with the negated forward frequency, the backward loop's phases
       diverge by twice the offset per position near the window's end, where
       they are written over good forward phases.
     - high
     - The backward loop is seeded with the forward frequency unchanged. Time
       and phase are both reversed, so the frequency keeps its sign.
     - ``model/check_model.py`` shows that the negated seed fails to agree and
       the specified seed agrees. Bench run ``offset``.
   * - R14
     - With a bit period of 1.001 samples each phase wrap samples one bit twice,
       and with 0.999 it loses one, about 40 times in a 40,000-sample sector.
     - high
     - The sampling point is kept continuous. An upward wrap skips the
       position's output, a downward wrap adds one, and the output count
       follows.
     - ``model/check_model.py`` (continuity and count). Bench run ``offset``
       with wraps in both directions.
   * - R15
     - The clock mux had no defined reset. A core reset that gave the token to
       clk_ch while the synthesizer was off stopped the core clock for good.
     - high
     - The mux resets with the token on the clk_ref side, which runs whenever
       the block is reset, and follows ``rate_select`` after release.
     - Clock mux simulation (reset with clk_ch stopped). Bench run
       ``reset_core`` in background retry (planned).
   * - R16
     - A core reset left the output packet open, so the next sector was joined
       to the dropped one in one packet.
     - high
     - A clk_bm flag records an open output packet. After a core reset the
       port sends one closing beat with ``out_tlast`` and no ``done_irq``.
     - Bench run ``reset_core`` checks the closing beat.
   * - R17
     - In shift, ``scan_enable`` opened both functional gates of the mux, so
       clk_ref edges reached the chains mixed with ``scan_clk``.
     - high
     - The mux's two source gates have no test enable, and ``test_mode``
       blocks both functional branches ahead of the nand3.
     - Clock mux simulation in test mode with both sources toggling.
   * - R18
     - The mux state was captured in status only at a window rotation, so an
       idle engine never showed a completed switch, or showed a stale one.
     - high
     - ``CLOCK_STATUS`` is synchronized directly from the mux's two enables.
     - Bench run ``switch`` reads ``CLOCK_STATUS`` after each switch.
   * - R19
     - The first synthesis gave 0.293 mm2 of cells at TAPS = 10, against the
       0.43 mm2 the plan assumed. With the north row fixing the width at
       about 1,900 um, 45% utilization gave a 1.71:1 outline, beyond the
       1.6:1 limit of R10.
     - medium
     - The macro rows are rearranged (north ``u_trajectory[0]``,
       ``u_window[1]``, ``u_window[2]``; south ``u_window[0]``,
       ``u_trajectory[1]``, ``u_trajectory[2]`` turned by 90 degrees), which
       balances the rows at about 1,590 um, and the width is derived from
       1.5:1 and the area. Each slot's macros still face each other across
       the band.
     - CI floorplan check on the placed database (aspect ratio, utilization,
       rows, orientation, channels).
   * - R20
     - Three slots rotate together, so a new sector's partly loaded first
       window holds back the rotation that sends the previous sector's last
       window to the output. A buffer manager that starts a sector and then
       waits for the previous sector's ``done_irq`` before sending the rest
       waits forever.
     - medium
     - No change to the rotation, which would cost a window of throughput at
       every sector boundary. The interface specification states the rule:
       once a sector has started, its beats must keep coming without waiting
       for an earlier sector's ``done_irq``.
     - Stated in the interface specification (Sample input). No test waits on
       ``done_irq`` in mid-sector.
