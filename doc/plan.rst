Retry re-timing engine plan
===========================

The engine re-times one sector of raw read-channel samples per replay. Samples
arrive on the buffer manager's clock (clk_bm), are written into one of three
sample windows, and run through a forward phase loop as they load. A backward
phase loop then runs over each finished window from its end, and the two phase
estimates are spliced near the window's midpoint into one trajectory. An
output stage re-samples the window on that trajectory and streams 8-bit samples
back to the buffer manager. The core runs at one sample per cycle on clk_ch
(83.3 MHz) or clk_ref (50 MHz), chosen by a glitch-free clock mux.

The block is one flat level, ``retime_engine``, in sky130hd with six of the
kit's OpenRAM macros. Its ports, registers and arithmetic are given in the
interface specification. This document gives the structure, clocking,
floorplan and budgets.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Function
   * - ``retime_engine``
     - all
     - top, instances and wiring only
   * - ``clock_mux``
     - clk_ch, clk_ref, scan_clk
     - glitch-free mux from library cells with token handover and test branch
   * - ``clock_test_override``
     - clk_bm, clk_cfg, scan_clk
     - test branch to ``scan_clk`` at the clk_bm and clk_cfg roots
   * - ``clock_gate``
     - any
     - wrapper of ``sky130_fd_sc_hd__sdlclkp_4``
   * - ``synchronizer``, ``reset_synchronizer``
     - any
     - two-flop chains
   * - ``stream_reset_synchronizer``
     - core, clk_bm
     - stream reset of one domain, with the other domain's reset caught and
       passed through two flops, released only once the other side of the
       stream FIFOs is in reset too
   * - ``held_reset_synchronizer``
     - clk_cfg
     - reset of the ring's configuration logic, asserted and released at
       clk_cfg edges
   * - ``window_memory``, ``trajectory_memory``
     - core, ungated
     - wrappers of the 1024x8 and 512x32 macros with the read-data register
   * - ``stream_fifo``
     - clk_bm and core
     - asynchronous FIFO, Gray pointers, 8 entries of 65 bits, two instances
   * - ``input_port``, ``output_port``
     - clk_bm
     - stream ports, open-sector flags, discard and closing beat after a core
       reset
   * - ``done_pulse``
     - clk_bm
     - done interrupt, three clk_bm cycles
   * - ``ring_node``
     - clk_cfg and core
     - ring node, register file, configuration and status crossings
   * - ``sample_unpacker``
     - core, ungated
     - 64-bit beats to one 6-bit sample per cycle
   * - ``window_sequencer``
     - core, ungated
     - window roles and rotation, load writes, lead-in and lead-out samples,
       sector end, root gate enables, memory routing, status counts
   * - ``phase_loop``
     - core, load or backward root
     - interpolator, timing detector, loop filter and phase accumulator
   * - ``polyphase_interpolator``
     - core
     - TAPS-tap, 32-phase interpolator with ``coefficient_table``, three
       instances
   * - ``timing_detector``, ``loop_filter``, ``phase_accumulator``
     - core
     - ternary slicer and Mueller-Muller error, second-order loop, 16-bit NCO
   * - ``trajectory_splice``
     - core, backward root
     - backward pass, agreement search and 64-entry splice buffer
   * - ``output_stage``
     - core, output root
     - trajectory reads, wrap correction and the output interpolator
   * - ``output_packer``
     - core, output root
     - eight 8-bit samples per beat

``TAPS`` is the length of every interpolator. Throughput does not depend on
it. It is set once, after the first synthesis, to the value whose cell count
comes nearest the planned 35,000 cells.

Memories and window rotation
----------------------------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
   * - ``u_window[0..2]``
     - ``sky130_sram_1kbyte_1rw1r_8x1024_8``
     - one window of 1,024 samples, one sample per word
   * - ``u_trajectory[0..2]``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - the window's 1,024 phases, two per word, even position in bits 15:0

Only port 0 of each macro is used, and port 1 is tied off, because no role
needs more than one access per macro per cycle. Slot s is the pair
``u_window[s]`` and ``u_trajectory[s]``. The slots rotate through three roles
when all three are finished.

.. list-table::
   :header-rows: 1

   * - Role
     - Engine
     - Window macro
     - Trajectory macro
   * - load
     - unpacker and forward loop
     - one write per sample
     - one word write per two positions
   * - backward
     - backward loop and splice
     - one read per cycle, descending
     - direct writes, region reads, then splice writes
   * - output
     - output stage
     - one read per cycle, ascending
     - one word read per two positions

The forward loop finishes a window's last TAPS/2 positions only when the next
window's first samples arrive, or the TAPS/2 zero samples that follow a
sector's last sample. The backward pass of a window starts when its seed is
known. From its first input beat accepted to its last output beat taken, with
both streams at full rate, a sector of N samples takes about
(floor(N/1024) + 2) x 1,024 cycles plus its last window's length, 42,100
cycles for 40,000 samples, within the 44,000 that 1.10 cycles per sample
allow.

Phase loops
-----------

Each phase loop closes in four cycles, phase register to phase register, and
stalls as a whole when a sample is missing, so its result never depends on
traffic.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 1
     - coefficient set from phase bits 15:11, partial products, first
       carry-save levels
   * - 2
     - carry-save reduction to two rows
   * - 3
     - carry-propagate add, ternary slicer, timing error
   * - 4
     - loop filter and phase accumulator update

The loop counts as locked at the first position from which every sampling
instant lies within 0.1 sample of a bit centre. In the model's own checks the
reset gains (proportional shift 2, integral shift 3) and threshold (1,280)
lock it within 1,000 samples on noiseless 3,000-sample PR4 sectors at TAPS 8,
for bit periods of 0.998, 1.0 and 1.002 samples and start phases of 0.2 and
0.8 sample. The model's lock-time sweep (``model/lock_time.py``) takes 40
start phases from 0 to 0.975 sample. On 6,000-sample PR4 sectors at TAPS 10
and the same bit periods, the latest lock is at position 2,736 (bit period
1.0, start phase 0.4). With NRZ input (amplitude 20, no noise) at TAPS 6 and
bit period 1.0019, one 20,000-sample sector was still outside the tolerance
at position 19,744, and a sector gave up to 14 output samples more than it
had bits. The backward loop keeps the forward frequency's sign, because both
time and phase are reversed.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Use
   * - clk_ch
     - ``clk_ch``
     - 12.0 ns
     - core in fast retry
   * - clk_ref
     - ``clk_ref``
     - 20.0 ns
     - core in background retry
   * - clk_bm
     - ``clk_bm``
     - 15.0 ns
     - stream ports, FIFO outer sides, done interrupt
   * - clk_cfg
     - ``clk_cfg``
     - 50.0 ns
     - register ring
   * - scan_clk
     - ``scan_clk``
     - 40.0 ns
     - every scan chain in shift

The clock mux synchronizes ``rate_select`` into each source's domain and
gates each source with a latch-based clock gate. Ownership of the core clock
passes between the two sides as a token, so that only one side can enable its
gate at a time, and a reversal in mid-switch returns the token without a
second enable. The mux resets with the token on the clk_ref side, because
clk_ref runs whenever the block is reset. The two gated sources and
``scan_clk`` gated by ``test_mode`` are inverted and combined by one nand3,
whose rising and falling delays are nearly equal. In test mode both functional
branches are blocked, and their gates have no test enable. The clk_bm and
clk_cfg roots carry the same test branch, so every chain shifts on
``scan_clk``.

The core tree starts at the nand3 and divides into three root gates (load,
backward, output) and an ungated branch for the sequencer, unpacker, FIFO core
sides, memory wrappers and synchronizers. A root gate is open only while its
role has a window in flight. Below them, synthesis gives every group of at
least eight registers that share a load enable its own latch-based clock gate
(sdlclkp after scan replacement, opened by ``scan_enable`` in shift).

The flow builds the trees from placement instead of with the tree builder.
Below a root gate, each register clock gate is copied until every copy drives
at most ten registers within 80 um and an estimated 32 fF, which holds the
registers' clock slew at the typical corner. On the ungated branch and the
clk_bm and clk_cfg trees, which run in idle, a gate drives clkbuf_8 leaf
buffers instead and is copied only where their load exceeds 50 fF, so that a
closed gate stops its whole group. The other registers and the macro clock
pins are grouped under leaf buffers of up to twelve, and the clock mux's own
synchronizers get one of their own. Above the gates and leaf buffers, levels
of clkinv_16 drive groups within an estimated 0.3 pF, and drivers beside the
root take the top level: inverters where the levels below are odd in number,
clock buffers where they are even. An inverter takes half a buffer's delay at
the slow corner. Delay cells in front of the earlier branches bring their
latest sinks to between 0.15 and 0.25 ns below the slowest branch's, and
delay cells in front of the early leaf groups then bring the skew within its
limit. The nets above the leaves route at twice the width and spacing on met3
and met4, so that routing adds little to the tree's insertion.

.. list-table::
   :header-rows: 1

   * - Mode
     - Core clock
     - Case analysis
   * - ``fast_retry``
     - clk_ch through the mux
     - ``test_mode`` 0, ``scan_enable`` 0, clk_ref branch disabled
   * - ``background_retry``
     - clk_ref through the mux
     - ``test_mode`` 0, ``scan_enable`` 0, clk_ch branch disabled
   * - ``scan_shift``
     - ``scan_clk`` on every chain
     - ``test_mode`` 1, ``scan_enable`` 1

The core clock keeps the name of the source clock that reaches it, and no
generated clock is defined.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - input and output stream FIFOs
     - Gray pointers through synchronizers, words read through the
       synchronized pointer
   * - configuration registers to the core
     - transfer register in clk_cfg, copied on a synchronized update toggle
       and loaded again only after the core's acknowledge returns; it, the
       handshake and the core's copy are cleared only while the ring and the
       core are both in reset
   * - status to clk_cfg
     - snapshot held in the core under a request and acknowledge toggle, sent
       again after a clk_cfg reset, which the core sees through a synchronizer
   * - ``CLOCK_STATUS``
     - the mux's two enables through synchronizers into clk_cfg
   * - ``rate_select`` and the mux token
     - synchronizers on each source
   * - resets
     - asynchronous assertion in the own domain and release through
       ``reset_synchronizer``, into the other domain's stream logic at its
       clock edges through ``stream_reset_synchronizer``, and into the ring's
       configuration logic at clk_cfg edges through
       ``held_reset_synchronizer``

Floorplan
---------

The macros stand in two rows, flush with the north and south core edges, with
a logic band between them. Each macro faces its port-0 pins to the band or to
a channel that opens into it, and each slot's two macros stand across the band
from each other.

.. list-table::
   :header-rows: 1

   * - Row
     - West to east
     - Width of macros
   * - north
     - ``u_trajectory[0]``, ``u_window[1]``, ``u_window[2]``
     - 683.1 + 455.3 + 455.3 = 1,593.7 um
   * - south
     - ``u_window[0]``, ``u_trajectory[1]``, ``u_trajectory[2]`` turned by
       90 degrees
     - 455.3 + 683.1 + 416.54 = 1,554.9 um

The outline is sized from the standard-cell area A of the synthesized
netlist with its flops and register clock gates replaced by their scan twins,
which is the netlist that the placer receives, and the starting utilization of
45%, taken as A over the core area left beside the macros. The three 512x32
macros take 3 x 683.1 x 416.54 = 853,600 um2 and the three 1024x8 macros
3 x 455.3 x 446.46 = 609,800 um2, 1.46 mm2 in all. The core area is then
A / 0.45 + 1.46 mm2, its width the square root of 1.5 times that area, and its
height the area over the width, so the outline is 1.5:1 whatever A is. The
core is never lower than the tallest macro of each row and a band of 40 um,
which the turned macro sets. The width left in each row beyond its macros goes
to its two channels in equal parts. With A = 286,516 um2 (252,571 um2 before
scan) the core is 1,775.14 x 1,183.20 um (1.500:1), with north channels of
90.62 and 90.82 um and south channels of 110.04 and 110.16 um. The floorplan
check holds every channel to at least 40 um.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Port-0 pins face
   * - ``u_trajectory[0]``
     - MY
     - the band and the first north channel
   * - ``u_window[1]``
     - MY
     - the band and the second north channel
   * - ``u_window[2]``
     - R0
     - the band and the second north channel
   * - ``u_window[0]``
     - R180
     - the band and the first south channel
   * - ``u_trajectory[1]``
     - MX
     - the band and the first south channel
   * - ``u_trajectory[2]``
     - R270
     - the second south channel (data) and the east gap (control)

The plan first stood the three trajectory macros' long sides in the rows
(north ``u_trajectory[0]``, ``u_trajectory[1]``, ``u_window[2]``), so the north
row fixed the core width at about 1,900 um. With the real cell area, 45%
utilization then gave 1.71:1, beyond the 1.6:1 at which the plan called for a
new arrangement. Turning one trajectory macro and moving one window macro to
the north row balances the two rows at about 1,590 um, which frees the width.
The turned macro leaves a gap of 53.6 um under ``u_window[2]`` at the east end
of the band, which carries only routing and is covered by a placement blockage.

The turn puts the port-0 pins of ``u_trajectory[2]`` on its west edge, where
each is a met4 stub 1.06 um deep in a strip of 0.62 um that holds none of the
macro's met3 and met4 obstructions. Met4 is the top signal layer and runs
along that edge, so the router can reach the pins only on met4, and a wire
along the strip cannot keep its spacing to the obstructions. The macro
therefore stands 0.78 um west of the core's east edge, which puts a met4 track
0.10 um inside its west edge, and 0.15 um above the core's bottom, which
centres its pins on met3 tracks. Met4 blockages fill the strip between the
pins. The floorplan check counts this macro as flush within one routing pitch.

The band holds the logic in data-flow order from the west edge: stream FIFOs,
ports and unpacker beside the west pins, the forward loop, the output stage,
then the backward loop and splice buffer toward the east. Each macro's
read-data register sits at its port-0 pins, because read data appears after
the falling edge and leaves half a cycle. The clock mux and root gates sit in
the band above the south channel between ``u_window[0]`` and
``u_trajectory[1]``, where the clock pins enter, so that the core tree is
rooted near the band's centre. The ring node sits below the north channel
between ``u_trajectory[0]`` and ``u_window[1]``, through which the ring and
scan pins enter.

Every route between a channel's logic and the band passes the channel's
mouth. A soft blockage keeps the 30 um of each mouth free of cells, and a
partial blockage lets the placer fill at most half of the sites in the rest
of the channel.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``in_*``, ``out_*``, ``done_irq``, ``clk_bm``, ``bm_reset_n``
   * - north
     - ``ring_*``, ``clk_cfg``, ``cfg_reset_n``, ``scan_clk``, ``test_mode``,
       ``scan_enable``, ``scan_in``, ``scan_out``
   * - south
     - ``clk_ch``, ``clk_ref``, ``rate_select``, ``core_reset_n``

Signals route on met1 to met4. The power grid uses met1 rails, met4 vertical
straps cut over the macros, and met5 horizontal straps across the whole block
that reach the macros' met4 supply rings. The block is fed at both ends of
every met5 strap, on the west and east edges.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Derivation
   * - core stage, slow corner
     - 9.3 ns of logic and wire
     - 12.0 ns less 0.36 ns uncertainty, 0.6 ns skew, 0.83 ns clock-to-output
       and 0.46 ns setup of a derated scan flop, and 5% derate
   * - macro read
     - about 5 ns to the read-data register
     - data about 0.5 ns after the falling edge at typical, derated 10%, from
       6.0 ns of half cycle
   * - insertion at both rates
     - at most 3.5 ns
     - input wire 0.3 ns, mux 0.6 ns, root gate 0.5 ns, tree 2.1 ns with the
       register-level clock gates
   * - skew
     - at most 0.6 ns per domain
     - port budgets and the stage budget assume it
   * - idle power
     - standard cells at most 15% of full load in fast retry
     - every root gate closed, ungated branch and clk_bm and clk_cfg trees
       running
   * - static IR drop
     - at most 2% per rail, 36 mV at 1.80 V
     - 4 mW for each active macro, fed from both ends of every met5 strap

Scan
----

Eight chains are stitched by placement, and none crosses a clock domain, so
no lockup latch is needed: six on the core clock, one on clk_bm and one on
clk_cfg, all shifting on ``scan_clk`` through the test branches. No chain ends
on a synchronizer's first stage, and the clock mux's flip-flops, which run on
the raw sources, are left out. The scan ports stand in the RTL with
``scan_out`` tied low, and scan is inserted after the floorplan: every flop
outside the mux is replaced by its scan twin, and the chains are stitched by
location after global placement. Each chain ends at its ``scan_out`` through
an and gate with ``test_mode``, so the port stays low in operation.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock root
     - Flops each
   * - 0 to 4
     - ``u_clock_mux``
     - 770
   * - 5
     - ``u_clock_mux``
     - 765
   * - 6
     - ``u_bm_clock``
     - 632
   * - 7
     - ``u_cfg_clock``
     - 144

The lengths are those of the final database of commit 6051491.
