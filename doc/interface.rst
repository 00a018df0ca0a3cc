Retry re-timing engine interface
================================

The engine takes one sector of raw 6-bit read-channel samples at a time on a
64-bit AXI4-Stream input, re-times it with a forward and a backward phase loop,
and returns it as 8-bit samples on a 64-bit AXI4-Stream output. This document
gives everything that is visible at the block's ports and registers. The
reference model in ``model/`` follows it bit for bit, and the testbench checks
the RTL against the model.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_ch``
     - in
     - 1
     -
     - south
     - channel clock, 83.3 MHz, core clock in fast retry
   * - ``clk_ref``
     - in
     - 1
     -
     - south
     - reference clock, 50 MHz, core clock in background retry
   * - ``rate_select``
     - in
     - 1
     - asynchronous
     - south
     - 0 selects ``clk_ch``, 1 selects ``clk_ref``
   * - ``core_reset_n``
     - in
     - 1
     - asynchronous
     - south
     - core reset, active low
   * - ``clk_bm``
     - in
     - 1
     -
     - west
     - buffer manager clock, 66.7 MHz
   * - ``bm_reset_n``
     - in
     - 1
     - asynchronous
     - west
     - clk_bm domain reset, active low
   * - ``in_tdata``
     - in
     - 64
     - clk_bm
     - west
     - sample beat
   * - ``in_tvalid``
     - in
     - 1
     - clk_bm
     - west
     - beat valid
   * - ``in_tlast``
     - in
     - 1
     - clk_bm
     - west
     - last beat of a sector
   * - ``in_tready``
     - out
     - 1
     - clk_bm
     - west
     - beat accepted when high with ``in_tvalid``
   * - ``out_tdata``
     - out
     - 64
     - clk_bm
     - west
     - re-timed beat
   * - ``out_tvalid``
     - out
     - 1
     - clk_bm
     - west
     - beat valid
   * - ``out_tlast``
     - out
     - 1
     - clk_bm
     - west
     - last beat of a sector
   * - ``out_tready``
     - in
     - 1
     - clk_bm
     - west
     - beat taken when high with ``out_tvalid``
   * - ``done_irq``
     - out
     - 1
     - clk_bm
     - west
     - sector done, high for three clk_bm cycles
   * - ``clk_cfg``
     - in
     - 1
     -
     - north
     - register ring clock, 20 MHz
   * - ``cfg_reset_n``
     - in
     - 1
     - asynchronous
     - north
     - clk_cfg domain reset, active low
   * - ``ring_in_data``
     - in
     - 8
     - clk_cfg
     - north
     - ring byte from the previous node
   * - ``ring_in_frame``
     - in
     - 1
     - clk_cfg
     - north
     - byte belongs to a frame
   * - ``ring_out_data``
     - out
     - 8
     - clk_cfg
     - north
     - ring byte to the next node
   * - ``ring_out_frame``
     - out
     - 1
     - clk_cfg
     - north
     - byte belongs to a frame
   * - ``scan_clk``
     - in
     - 1
     -
     - north
     - scan shift clock, 25 MHz
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - test mode, 0 in operation
   * - ``scan_enable``
     - in
     - 1
     - scan_clk
     - north
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - scan_clk
     - north
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan_clk
     - north
     - scan chain outputs, low until scan is inserted

The top-level parameter ``NODE_ADDRESS`` (7 bits, default 7'h05) is the node's
ring address. ``TAPS`` (default 10, accepted 6 to 10, even) is the length of
every interpolator.

Sample input
------------

An input beat holds ten 6-bit two's-complement samples in ``in_tdata[59:0]``,
sample 0 in bits 5:0 and sample 9 in bits 59:54. Bits 63:60 are ignored on a
beat without ``in_tlast``. On the beat with ``in_tlast`` they give the number of
valid samples in that beat, from sample 0 up. A count of 0 or above 10 is taken
as 10. A sector therefore holds at least one sample, and has no upper length.
Sectors may follow each other without a gap, and a new sector may start to load
while the previous one is still being processed. Once a sector has started,
its remaining beats must follow without waiting for an earlier sector's
``done_irq``, because the last window of the earlier sector leaves the output
only after the next sector has filled a window or ended.

``in_tready`` is low while the clk_bm domain is in reset, during a core reset
from the clk_bm edge given under `Ordering`_, and while the input buffer is
full. It never depends combinationally on ``in_tvalid``.

Sample output
-------------

An output beat holds eight 8-bit two's-complement samples, sample 0 in
``out_tdata[7:0]``. Each sector's output starts on a new beat. The last beat of
a sector carries ``out_tlast`` and is padded with zero samples. The number of
output samples of a sector is given under `Output samples`_. ``out_tvalid``
is low while the clk_bm domain is in reset and during a core reset from the
clk_bm edge given under `Ordering`_. Once ``out_tvalid`` is
high, the beat holds until it is taken. ``out_tlast`` is low whenever
``out_tvalid`` is low. No control output is unknown after the resets, and
``out_tdata`` is undefined while ``out_tvalid`` is low.

``done_irq`` rises in the clk_bm cycle after the beat with ``out_tlast`` is
taken and stays high for exactly three clk_bm cycles. If another such beat is
taken while it is high, it stays high for three cycles after that beat.

Re-timing
---------

Samples of a sector are numbered from 0 to N-1, and x(n) is sample n. Samples
outside the sector read as zero. A phase is an unsigned 16-bit fraction of one
sample period (UQ0.16). Phase arithmetic wraps modulo 2^16, and a phase
difference is taken modulo 2^16 as a signed 16-bit value. The operator ``>>>``
is an arithmetic shift right, which rounds toward minus infinity.

Interpolator
~~~~~~~~~~~~

The interpolant at position j and phase p is

.. math::

   y = \sum_{k=0}^{T-1} c[p_{15:11}][k] \cdot x(j - T/2 + 1 + k)

where T is ``TAPS`` and c is the 32-by-T table of 9-bit signed coefficients
written by ``model/coefficients.py``. Row r of the table is a Hann-windowed sinc
at the fractional delay r/32, with the window's half-width T/2 + 1, normalized
to a DC gain of 128 and rounded half up. y is exact in 16 bits.

The reversed interpolant at position j and phase p uses the same samples in the
opposite order:

.. math::

   y_r = \sum_{k=0}^{T-1} c[p_{15:11}][k] \cdot x(j + T/2 - k)

Phase loop
~~~~~~~~~~

A phase loop runs over a sequence of positions i = 0, 1, 2, ... with an
interpolant y(i) at each. Its state is the phase p(i) and the frequency
register F(i), a 24-bit two's-complement value in units of 2^-8 phase steps.
With the sector's register values (threshold H, proportional shift KP, integral
shift KI and nominal frequency W), each position gives

.. math::

   d(i) = \begin{cases} +1 & y(i) > H \\ -1 & y(i) < -H \\ 0 & \text{otherwise} \end{cases}

   e(i) = y(i) \cdot d(i-1) - y(i-1) \cdot d(i)

   E(i) = e(i-3)

   p(i+1) = p(i) + W + (F(i) >>> 8) + (E(i) >>> KP) \bmod 2^{16}

   F(i+1) = F(i) + (E(i) >>> KI) \bmod 2^{24}

At the loop's start y(-1) = 0, d(-1) = 0 and e(-3) = e(-2) = e(-1) = 0. The
error E(i) is that of three positions earlier because the loop is pipelined
over four cycles, phase register to phase register. The loop's outcome does not
depend on stalls.

Forward loop
~~~~~~~~~~~~

The forward loop runs over positions j = 0 to N-1 of each sector with
y(j) the interpolant at j and phase p_f(j). It starts every sector with
p_f(0) = 0 and F_f(0) = 0, and keeps its state across the sector's windows.

Windows
~~~~~~~

A sector is cut into windows of 1,024 samples. Window w holds positions
1024w to 1024w + L - 1, where L is 1,024 except in the sector's last window,
which holds the remaining 1 to 1,024 samples. Positions below are local to a
window, from 0 to L-1, and x and p_f are read at the matching sector
positions.

Backward loop
~~~~~~~~~~~~~

The backward loop runs over each window from its end. Its position i = 0, 1, ...
stands for local position P = L-1-i, its interpolant is the reversed
interpolant at P with phase q(i), and its start is

.. math::

   q(0) = -p_f(L-1) \bmod 2^{16}, \qquad G(0) = F_f(L-1)

where G is its frequency register. F_f(L-1) is the forward frequency register
that is used to form p_f(L). The nominal frequency W and the gains are the same
as in the forward loop. The backward loop's phase at position P is

.. math::

   p_b(P) = -q(L-1-P) \bmod 2^{16}

The frequency is not negated, because time and phase are both reversed.

Splice
~~~~~~

With m = floor(L/2), the splice region is [r0, r1) with r0 = max(0, m-32) and
r1 = min(L, m+32). The backward loop runs from P = L-1 down to r0. In the
region, the distance at P is the absolute value of the signed difference
p_b(P) - p_f(P), and s is the position of the least distance, the higher
position on a tie. The window's trajectory is

.. math::

   t(P) = \begin{cases} p_f(P) & P < s \\ p_b(P) & P \ge s \end{cases}

Output samples
~~~~~~~~~~~~~~

Output sample values are taken at the trajectory, in ascending position over
the whole sector. A phase wrap between neighbouring positions moves the
sampling point by a whole sample, so it is corrected as follows. At each
position j > 0 of the sector, let u = t(j-1), v = t(j), and D the signed
difference v - u.

* If v < u and D > 0 (an upward wrap), position j gives no output sample,
  because the sampling point repeats that of position j-1.
* If v > u and D < 0 (a downward wrap), position j first gives an extra
  output sample, the interpolant at position j-1 and phase v, and then its
  own.
* Otherwise position j gives its own output sample, the interpolant at j and
  phase v.

Position 0 of a sector always gives its own output sample. Each output sample
is the interpolant y saturated to 8 bits after an arithmetic shift,
``clamp(y >>> 5, -128, 127)``. A sector of N samples with U upward and D
downward wraps therefore gives N - U + D output samples. U + D is the slip
count of the sector.

Register ring
-------------

The ring is a chain of nodes clocked by clk_cfg. The node copies every byte from
``ring_in_data`` and ``ring_in_frame`` to ``ring_out_data`` and
``ring_out_frame`` one clk_cfg cycle later. A frame is four bytes with
``ring_in_frame`` high.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - bits 7:1 node address, bit 0 set for a write
   * - 1
     - register address
   * - 2
     - data bits 15:8
   * - 3
     - data bits 7:0

The byte position counts from the first byte with the frame flag high after a
byte with it low, and wraps after four, so that frames can follow each other
with the flag held high. A frame whose node address is not ``NODE_ADDRESS``
passes unchanged. A write frame for the node passes unchanged and writes the
register when byte 3 arrives. A read frame for the node latches the register's
16-bit value when byte 1 arrives, and its bytes 2 and 3 leave the node with
that value in place of what arrived. Both bytes therefore come from one
value. A read of an address that is not in the register table returns zero,
and a write to it, or to a read-only register, is ignored.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``NOMINAL_FREQUENCY``
     - read-write
     - 0x0000
     - 15:0 nominal frequency W, added to the phase at each position
   * - 0x01
     - ``LOOP_GAINS``
     - read-write
     - 0x0032
     - 3:0 proportional shift KP, 7:4 integral shift KI, 15:8 read as zero
   * - 0x02
     - ``SLICER_THRESHOLD``
     - read-write
     - 0x0500
     - 15:0 slicer threshold H, unsigned
   * - 0x10
     - ``CLOCK_STATUS``
     - read-only
     - 0x0000
     - 0 the clk_ch branch of the clock mux is enabled, 1 the clk_ref branch is
       enabled, 15:2 zero
   * - 0x11
     - ``SECTOR_COUNT``
     - read-only
     - 0x0000
     - sectors whose last output beat has been written to the output buffer
       since the core's reset, modulo 2^16
   * - 0x12
     - ``SAMPLE_COUNT``
     - read-only
     - 0x0000
     - input samples of the current or last sector written to its windows,
       modulo 2^16
   * - 0x13
     - ``SLIP_COUNT``
     - read-only
     - 0x0000
     - slips of the current or last sector at the output, modulo 2^16

A write to a configuration register takes effect from the next sector whose
first sample is loaded after the write has reached the core. It reaches the
core at most four core cycles after the clk_cfg edge that takes the frame's
last byte. If the core has not yet taken the write before it, or the update
after a ring reset, the write waits for that one, and then takes at most
three clk_cfg cycles and eight core cycles. A sector is processed with the
values taken at its first sample, so a write in mid-sector never changes that
sector. The order of a write and the first sample of a sector that meet within
that time is free: the sector uses either the old or the new values, never a
mix.

``SECTOR_COUNT``, ``SAMPLE_COUNT`` and ``SLIP_COUNT`` are captured in the core
at every window rotation and at the end of every sector, and reach the
register file at most eight clk_cfg cycles later. ``SAMPLE_COUNT`` and
``SLIP_COUNT`` restart from zero at each sector's first window. A read
therefore returns a value that the counter held at some rotation, and never a
mix of two. ``CLOCK_STATUS`` is synchronized directly from the clock mux's two
enables, so it follows the mux within three clk_cfg cycles whether or not a
sector is in flight. The core clock has settled on clk_ref when bit 1 is set
and bit 0 is clear, and on clk_ch in the opposite case.

Clocks
------

The core runs on clk_ch or clk_ref, as ``rate_select`` chooses, through a
glitch-free clock mux. The mux synchronizes ``rate_select`` into each source's
domain, and only the side that holds the token may enable its clock. A switch
completes within three cycles of the old clock and three of the new one after
the select settles, and no core clock pulse is shorter than 5.5 ns. Both
sides are never enabled together. A select that reverses in mid-switch either
returns the token before the other side enables, or completes the switch and
then switches back, each with whole pulses. ``rate_select`` must be held for
at least three cycles of the slower clock. While ``core_reset_n`` is asserted
both branches are disabled and the core clock is stopped. After the release
the core resumes on the source that ``rate_select`` selects: on clk_ref within
four clk_ref cycles, on clk_ch within four clk_ref and six clk_ch cycles.

Each clock may run at its nominal frequency or up to 1.5 times slower, at any
phase to the others. clk_ref must run whenever ``core_reset_n`` is asserted or
released, and both sources must run during a switch. clk_ch need not run from
power-up, or across a core reset while ``rate_select`` is 1. Otherwise it may
stop only after ``CLOCK_STATUS`` shows the core settled on clk_ref, and
``rate_select`` may return to 0 only after clk_ch runs again.

In test mode the core, clk_bm and clk_cfg trees all run on ``scan_clk``. The
functional branches of the mux are then blocked, whatever ``scan_enable`` and
the sources do.

Resets
------

Each domain has its own asynchronous active-low reset, whose release is
synchronized in its domain. At power-up ``core_reset_n`` and ``cfg_reset_n``
must be asserted together, because the configuration that the core copies is
cleared only while both are. A reset of one domain alone does the following.

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``core_reset_n``
     - Both stream buffers are emptied, and every sector in flight (a beat of
       it accepted and its last output beat not yet taken) is dropped whole.
       The reset reaches the ports at clk_bm edges, and ``in_tready`` and
       ``out_tvalid`` are low from there to the end of the reset (see
       `Ordering`_). If a sector was open at the input port (a beat
       accepted since the last ``in_tlast``), the port accepts and discards
       beats after the reset up to and including the ``in_tlast`` that closes
       it. If a sector's output was open at the output port (a beat taken
       since the last ``out_tlast``), the port sends one closing beat of zero
       samples with ``out_tlast`` and without ``done_irq`` before any other
       beat. It is offered within five clk_bm cycles of the release, without
       waiting for another sector. ``done_irq`` is not affected. The clock
       mux stops the core clock during the reset and resumes on the selected
       source. ``SECTOR_COUNT``, ``SAMPLE_COUNT`` and ``SLIP_COUNT``
       return to zero. They read zero at most 30 core cycles and four clk_cfg
       cycles after the core clock resumes, and the values from before the
       reset until then. The core keeps its copy of the configuration, and
       takes a write made during the reset after the reset ends.
   * - ``bm_reset_n``
     - Both stream buffers are emptied and every sector in flight is dropped
       whole. ``in_tready`` and ``out_tvalid`` are
       low during the reset. The input and output ports forget any open
       sector, because the buffer manager restarts at a sector boundary.
       ``done_irq`` falls.
   * - ``cfg_reset_n``
     - The ring output is low at once, and the configuration registers
       return to their reset values at the first or second clk_cfg edge. The
       status registers show the core's last snapshot again after the reset
       ends. They read zero until at most 28 core cycles and seven clk_cfg
       cycles after ``cfg_reset_n`` rises. A sector in flight is untouched
       and finishes with the values it started with. After the reset ends,
       the configuration is copied to the core once, so the next sector uses
       the reset values. A frame may start from the fourth clk_cfg edge after
       ``cfg_reset_n`` rises. Earlier bytes may be dropped.

Where a clk_bm reset overlaps a core reset, the clk_bm outcome holds for the
ports. No beat is discarded and no closing beat is sent.

No port accepts or offers a transfer while its own stream logic is in reset.
The first beat after a reset can be accepted in the first clk_bm cycle in
which ``in_tready`` is high. ``in_tready`` rises within four clk_bm cycles of
the release of ``core_reset_n``. After ``bm_reset_n`` it rises within four
clk_bm cycles of the release, or of three core cycles after the assertion if
that is later. Both hold unless the input buffer is full. In test mode the
synchronized resets are bypassed and the reset ports act directly.

Ordering
--------

Where two events can meet on one resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Events
     - Outcome
   * - A ring write and a sector's first sample
     - The sector uses the old or the new values, never a mix.
   * - Several ring writes and a sector's first sample
     - The sector uses the values after a prefix of the writes in ring order.
   * - A ring read of a status register and a rotation
     - The read returns the value before or after the rotation, never a mix.
   * - Two ring writes to one register
     - The later one wins. The core may never see the earlier one.
   * - Back-to-back sectors
     - Each sector starts a new window and a new output beat, and sectors
       leave in the order they arrived.
   * - A stall on either stream and a window rotation
     - A stall delays the rotation and never changes a sample, a phase or a
       count.
   * - A reset and a transfer in the same cycle
     - ``bm_reset_n`` stops both ports at once. After ``core_reset_n`` falls,
       a beat can still be transferred at the first and second clk_bm edges,
       and at the third when the fall meets the first edge's setup or hold
       window. An input beat taken there belongs to the dropped sector, and
       one with ``in_tlast`` closes it, so that nothing is discarded after the
       reset. An output beat with ``out_tlast`` taken there ends its sector
       and raises ``done_irq``, and no closing beat follows.
   * - A rate switch and traffic
     - No sample is lost, repeated or changed.
