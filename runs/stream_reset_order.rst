Stream reset order and the configuration handshake
==================================================

Two defects in the RTL were mended in commits c156b9e, fe02fc9 and c554167
and taken through layout by a new run from the mended RTL.

Causes
------

.. list-table::
   :header-rows: 1

   * - Defect
     - Cause
   * - After a clk_bm reset pulse shorter than about one clk_bm cycle, a
       stale entry of the output buffer was offered on ``out_tdata``, at
       times with ``out_tlast`` and a ``done_irq`` for no sector.
     - ``stream_reset_synchronizer`` cleared the clk_bm side of each buffer
       at once and released it on the second clk_bm edge after the pulse,
       but the core side took the reset only on the second or third core
       edge after the assertion. The clk_bm side could leave reset and
       synchronize the core side's old write pointer before that side was
       reset. The input buffer had the same order across a core reset, where
       only the mux's restart time kept it.
   * - A clk_cfg reset at the core's copy edge could leave the core with a
       mix of written and reset configuration values.
     - The ring's local reset cleared the configuration registers
       asynchronously while the core copied them. The core's copy after its
       own reset was not qualified at all, and a copy delayed by a stopped
       core clock could meet the next write.

Mend
----

Each ``stream_reset_synchronizer`` has a flag, a dfbbp with asynchronous set
and reset. The domain's own reset clears it, and the other side's stream
reset sets it once the own reset has ended. The release chain takes the
flag, so after its own reset each side of the stream buffers waits until the
other side is in reset. After a long reset the flag is already set when the
reset ends and the release comes on the same edge as before. After a
clk_bm reset shorter than three core cycles, ``in_tready`` rises within four
clk_bm cycles of the later of the release and three core cycles after the
assertion, and the interface specification now says so.

In ``ring_node`` the core copies a transfer register. A write loads it with
the registers' next values at the write's own edge, and the update toggle
flips. The core copies it once it sees the flip, and its ``update_seen``
returns through a synchronizer as the acknowledge. A load waits until the
acknowledge equals the toggle, so the transfer register never changes
between a flip and the core's copy, however late the core takes it. The
transfer register, the handshake and the core's copy are cleared only while
the ring and the core are both in reset, so a reset of either alone never
changes what the core copies and the core keeps its copy through a core
reset. The ring's configuration logic takes its reset through a new
``held_reset_synchronizer``, at clk_cfg edges. A write can now wait for the
one before it, which the interface specification states.

The crossings are listed in the sign-off configuration. The flags and the
clear of both resets are of scheme other, with their reasons, and the reset
scheme names the flags as gates. The SDC bounds them. Crossings pass on the
synthesized netlist and on the global-route database. The check that the
transfer register holds still in the core cycle of a copy is no part of the
RTL, because sign-off's design check allows no system task there. It is a
checker that the reset tests bind into the ring node.

Tests
-----

``make reset_check`` runs five tests. ``RESET_ARGS="--broken unordered"``
swaps in the stream reset synchronizer of commit 288c0c0, and
``RESET_ARGS="--broken cleared"`` the ring node of 288c0c0 with the checker
bound to its registers.

.. list-table::
   :header-rows: 1

   * - Test
     - Previous RTL
     - Mended RTL
   * - ``bm_reset_pulses``
     - ``beat 0ae5400b0f7594eaf left 109.333 ns after the clk_bm reset
       pulse, before sector 3 (attempt 1) could have output, output buffer
       write pointer 0 and read pointer 1``
     - pass, 96 pulses of 1 to 15 ns, 12 s
   * - ``cfg_reset_copy``
     - ``FAIL configuration copy: the copied value changed at the copy edge
       at 3159.982 ns``
     - pass
   * - ``status_cfg_reset``, ``reset_edges``, ``status_enables``
     - pass (each defect's own copy)
     - pass

The sign-off bench's ``reset_core`` run now also applies nine core reset
pulses of 1 to 6 ns, and every run checks ``in_tready`` four clk_bm edges
after ``core_reset_n`` rises. This kills mutant 102 (the set condition of
the core side's flag inverted), which left the core's stream logic in reset
after a pulse shorter than the clk_bm side's entry. Mutants 27 of 30 and 16
of 20, coverage 100% of lines and branches.

Layout
------

A clean checkout of commit c554167 ran to the detailed route at eight
threads, and was moved to commit 62ec2bd before the ECO stage. The later
commits change only benches, documents and records.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - global route
     - setup +0.62 ns, hold +0.06 ns, overflow 77 (51 on met2, in the band
       south of the window macros, mostly ``u_splice`` nets), against 28 in
       the build of 4a4ebe7
   * - detailed route
     - 100 minutes, two antenna rounds, 11 markers (6 shorts and 5 spacing
       on met1 and met2 in ``u_backward_loop/u_interpolator``)
   * - ECO stage, commit c554167
     - markers and the 6 slew pins to none, but setup -0.163 ns and hold
       -0.076 ns by sign-off's extraction; not kept
   * - ECO stage, commit 62ec2bd
     - converged: markers and slew pins to none, setup +0.581 ns, hold
       +0.049 ns by its extraction, 88 nets routed again
   * - sign-off, three modes
     - SIGNOFF OPEN, 27 passed, goals open; setup +0.581 ns, hold
       +0.043 ns

The first ECO result failed on opens. Sign-off's extraction found 49 nets
with partial parasitics, and every one of them was a clock trunk net with a
non-default rule (71 in all). The ECO database of the build of 4a4ebe7 had
50 such opens, so the hold misses that the previous record put down to the
faster drivers of the slew repair came from them, and commit b760551 (hold
repair after the other repairs) rested on that reading. The route in the
ECO's own session kept those nets' wires and left them open. Commit 62ec2bd
routes every net with a non-default rule anew in the ECO, and its result
converged.

The die is 1,803.20 x 1,221.28 um, 2,202,200 um2, against the goal of
2,200,000 um2. The floorplan took 290,307 um2 of cells with scan (about
2,300 more than the build of 4a4ebe7) at 45% of the area beside the macros,
and the core grew from 1,778.36 to 1,782.96 um wide. The goal stands in
the pending list. The next floorplan has to take the width back.

::

  OPEN  goals        2 of 3 items passed, 0 s
          fail die_area_um2: 2.2022e+06 (at most 2.2e+06)
  PASS  electrical   28 of 28 items passed
  PASS  slack        69 of 69 items passed
  PASS  drc          3 of 3 items passed, 704 s
  SIGNOFF OPEN retime_engine (not signed off): 27 passed; open: goals

The project's clock report passes: insertion 3.480 ns (clk_ch) and
3.470 ns (clk_ref), skew 0.420 ns core, 0.254 ns clk_bm and 0.260 ns
clk_cfg. The scan flush (8 chains, 770 x 6, 634 and 189), the four-state
check, the reset check, the mux checks in RTL and on the engine RTL, the
idle-power report (12.6%), the views and the view check pass. The mux
simulation on the final netlist with SDF passes at both corners (shortest
pulse 5.981 ns slow, 5.962 ns fast). Its bench now reports the 200 ns after
it sets test_mode with both sources running instead of judging them, as its
comment always said (commit 20eaef6), and the slow run shows a pulse of
0.666 ns there, the one that failed the build of 4a4ebe7 at 0.680 ns.

Unchecked
---------

- Zero-delay simulation never makes a mixed copy, so on the previous ring
  node ``cfg_reset_copy`` fails only through the bound checker, and the
  bench's own mix check has never fired.
- The previous stream reset fails only on the worst-placed pulses
  (falling shortly after a core edge and ending just before a clk_bm edge).
  Pulses keep 0.3 ns clear of clock edges, so the set-reset flag and the
  catch flops are never driven into their setup or recovery windows.
- Only the clk_ch period can be varied in the bench. clk_ref, clk_bm and
  clk_cfg run at their nominal periods, so the new bounds (``in_tready``
  after a short clk_bm reset, the status registers reading zero until at
  most 28 core cycles and seven clk_cfg cycles after a clk_cfg reset, the
  write latency after an earlier write) are derived from the RTL and not
  simulated at their limits. The bench allows 1,000 ns for the status
  registers after a clk_cfg reset, which holds at nominal clocks only.
- No test covers a configuration write during a core reset, or core and
  clk_cfg resets together.
- Mutants that survive in the new logic: 19 (the core side's flag stuck
  at 1), whose effect the mux's restart after a core reset hides, since the
  clk_bm side enters its stream reset at most two clk_bm cycles after the
  fall (45 ns at the slowest clk_bm) and the core clock restarts at least
  three clk_ref cycles after the release (60 ns); and 105 (the raw clk_cfg
  reset left out of ``config_clear_n``), which changes only which values a
  sector starting inside a clk_cfg reset that follows within about 100 ns
  of a core reset's end runs on, old or reset, both of which the
  specification allows.
