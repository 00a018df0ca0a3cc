Clock gates, channels and the outline from the scan netlist
===========================================================

The first detailed route (commit 42e44f3) was slow because the band's rows
were 87% full. The channels were covered by soft blockages, and synthesis had
mapped every load enable to an enable flop, so 3,494 sedfxtp flops took
127,000 um2 after scan replacement.

Clock gates in synthesis
------------------------

The synthesis script now runs Yosys's ``clockgate`` with
sky130_fd_sc_hd__dlclkp_4 on every enable shared by at least eight registers,
ahead of flop mapping. Scan replacement turns each gate into an sdlclkp whose
test enable is ``scan_enable``. From ``synth_stat.txt`` of commit 23de20e:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Standard-cell area (um2)
     - Enable flops
     - Clock gates
   * - commit 42e44f3
     - 294,377
     - 3,494
     - 0
   * - commit 23de20e
     - 252,571
     - 0
     - 156

The idle-power script on the tree database of commit 23de20e (placement
parasitics) then read 21.8% of full load, against 40.9% before the gates.

Open channels
-------------

With the smaller netlist the outline shrank to a core of 1,731.44 x 1,169.60 um,
and the channels were opened to the placer except for a 30 um soft blockage at
each mouth. Global route on that placement (commit 23de20e) ended with

::

    met1             95688         61759           64.54%             2 /  1 / 1419
    met2            103254         79052           76.56%             0 /  3 / 3900
    Total           369214        234538           63.52%             6 /  8 / 6822

with the stage's layer adjustments of 0.45, 0.35, 0.15 and 0.1, and a total
of 1,759 with 0.25, 0.2, 0.1 and 0.1. Of the 6,463 overflows in the congestion
report, 5,484 lay in cells of zero capacity over the south macros, where about
fifty nets had been sent. The channel between ``u_window[0]`` and
``u_trajectory[1]`` held 1,622 cells at 70% of its area, 1,082 of them from the
output stage, and every route from them had to pass its 88 um mouth.

Holding the channels to 40% of their sites (commit 16d75b9) emptied them but
filled the band's west end, with the stream FIFOs, to 82%, and global route
overflowed there (32,368 and 15,729 with the two sets of adjustments).

Outline from the scan netlist
-----------------------------

The outline had been sized from the netlist before scan replacement, which
adds 13% to the cell area. Sized from the scan netlist at the same 45%, the
core is 1,775.14 x 1,183.20 um (1.500:1), 39.66% by the netlist before scan,
with channels of 90.62 and 90.82 um (north) and 110.04 and 110.16 um (south).
The channels are held to 50% of their sites, and the global-route adjustments
are 0.3, 0.25, 0.15 and 0.1. From the floorplan and global-route logs:

::

    floorplan: die 1795.38 x 1221.28 um, core 1775.14 x 1183.20 um, aspect 1.500
    floorplan: cells 286516 um2 with scan, 252571 um2 without, macros 1463435 um2
    met1            142373         62996           44.25%             0 /  0 /  0
    met2            134543         76540           56.89%             0 /  1 /  3
    met3            111456         46881           42.06%             3 /  0 / 42
    met4             77326         25092           32.45%             0 /  2 / 13
    Total           465698        211509           45.42%             3 /  3 / 58

The congestion report lists three cells, all at the top edge of the turned
``u_trajectory[2]``, which lies 4.4 um above a multiple of the 6.9 um routing
cell. A trial with the channels at 60% also ended at 58, with more of met1 and
met2 in use (49.9% and 61.1%), so 50% was kept.

The antenna repair's reroute then stopped on that overflow (GRT-0232), and it
now runs with ``-allow_congestion``, as the stage's other reroutes do.
