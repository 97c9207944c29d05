First synthesis of the full RTL
===============================

The synthesis step of the 07:33 placement run (``make synth``, Yosys with ``read_slang``, ABC's
area script, slow corner Liberty) gave the first cell count of the whole chip with every unit
written.
An earlier synthesis at 06:52, with the output stage still empty, gave 43,002 logic cells.

.. list-table::
   :header-rows: 1

   * - Count
     - Cells
   * - all cells of the synthesized netlist
     - 97,856
   * - ABC buffers among them
     - 54,037
   * - logic cells without ABC buffers, SRAMs and pads
     - 43,755
   * - planned (specification)
     - about 32,000

The largest units are the FxLMS engine (16,545 cells when synthesized alone, of which each lane
is 4,215), the biquad engine (8,614), the FIR (3,769), the output stage (2,861) and the three
CICs (1,017 each).
The Booth multipliers and the flops of the biquad states and the FIR's partial sums are most of
the excess over the plan.

LANES, the sizing parameter, could not be synthesized at 2 or 4 directly, because the lanes are
instantiated by name (``u_lane_0`` to ``u_lane_2``) so that their SRAMs keep the planned
instance names, and an elaboration check holds LANES at 3.
From the lane's own count we estimate about 39,500 logic cells for 2 lanes and about 48,000 for
4, so 2 lanes would come nearest to 32,000.
We keep 3 lanes, because the SRAM count and the floorplan follow from it and another count is a
change of the plan.
