First synthesis and the choice of TAPS
======================================

The full design was synthesized with the flow's settings (hierarchical
synthesis, ABC area script, no full-adder map, mapping at ss/1.60 V/100 C) at
each accepted interpolator length. The RTL was that of commit 489f9b7 with the
coefficient table as a package and the packer fix of commit 63a877d.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells with the six macros
     - Standard-cell area (um2)
     - Distance from 35,000 cells
   * - 6
     - 31,291
     - 269,426
     - 3,709
   * - 8
     - 33,612
     - 282,079
     - 1,388
   * - 10
     - 35,815
     - 293,023
     - 815

TAPS is set to 10, the count nearest the planned 35,000. The cells are smaller
than the plan's 12 um2 estimate (8.2 um2 on average at TAPS = 10), so the
synthesized area is 0.29 mm2 against the 0.43 mm2 that a 1.5:1 outline with the
planned macro rows needed. That finding led to the redesigned macro
arrangement (run record Floorplan: planned macro rows against the real cell
area).

An earlier flat synthesis with the coefficient table as a separate module gave
39,501 cells at TAPS = 8, because the constant coefficients could not be
propagated across the module boundary. The package form removes about 5,800
cells over the three interpolators and is the one kept.

The locked size limit (70,000 cells, at most 1.5 times that in the netlist) is
far from these counts. Each count comes from the synthesis statistics of
``make synth`` with ``VERILOG_TOP_PARAMS`` set to the length.
