First whole sign-off, on the layout of run flow_1058
===================================================

``signoff run signoff/madanga.toml -D results=FOLDER -j 6`` read a saved copy of the results of
run flow_1058 (commit 64bda8b: synthesis netlist, final database, and the GDS with seal ring and
the kit's metal and TopMetal fill, no Activ or GatPoly fill). The configuration was that of
commit e7fdb60, and the SDC file changed under the running checks (commits ce82695 and
b3e9951), so the line numbers in the exceptions check point into a later file than the one
the timing runs had read. Every check ran; it took 54 minutes.

Verdict: ``SIGNOFF FAIL`` (14 passed; failed: gatesim, equiv, rtl, structure, crossings,
routing, power, ir, drc, parasitics, slack, clocks, electrical, exceptions, record; open:
mutants).

.. list-table:: Results and what each led to
   :header-rows: 1

   * - Check
     - Result
     - Cause and change
   * - lvs
     - pass, 27 of 27
     - none
   * - drc
     - 6 rules fail: AFil.g (Activ 32.77% against 35%), GFil.g (GatPoly 12.05% against 15%),
       M2Fil.h to M5Fil.h (7, 4, 5 and 2 windows of 800 um under 25%; worst Metal2 window
       16.2%). Nothing else.
     - Activ and GatPoly fill added to the GDS step; own denser metal fill
       (scripts/metal_fill.drc)
   * - rtl, structure, crossings, equiv, gatesim (final)
     - error: Yosys refused the layout netlist, whose trunk cells ``clock_trunk_N`` carried the
       names of their nets
     - nets renamed ``clock_trunk_net_N`` (commit e7fdb60)
   * - parasitics
     - the same five trunk nets without parasitics
     - same
   * - routing
     - 28 port pins on TopMetal2 (the bond pads), above Metal5
     - port pins moved to the pad cells' pad pins on Metal5 (commit 907b54a)
   * - power, ir
     - error: the workload must name a bench run with its seed
     - ``test=workload,seed=1`` (commit ce82695)
   * - slack
     - setup -13.00 ns (func, slow), hold -2.72 ns (shift, slow: ``mic_dat_fb`` to
       ``mic_bit``), recovery -6.08 ns (shift, slow)
     - repair on global-route parasitics; estimates scaled to the extracted capacitance;
       microphone inputs held against CLK in the flow
   * - electrical
     - 1,242 slews (worst 18.2 ns at the SRAMs' BIST enables), 263 capacitances (worst 966 fF
       against 300), 5 fanouts of 16
     - BIST enables left free in the flow; 40% slew margin and 20% capacitance margin; tree
       roots split to a fanout of 8
   * - clocks
     - clock-pin slew 310 ps (typical) at 2 pins; port skew 1.26 ns in shift (SPI registers)
     - SPI registers balanced on CLK in scan shift
   * - exceptions
     - 4 without a reason and 24 matching no path, read from a changed file
     - to be judged on a clean run
   * - mutants
     - 25 of 30 (26 needed), listed in signoff/pending
     - none
   * - record
     - runs/signoff.csv had no row for madanga
     - the whole run of ``make signoff`` records with ``--record``

Figures of this run: lines 98.8%, branches 95.9%; 43,401 logic cells, 7,627 registers;
utilisation 58.0%; 3.72 m of signal wire, 0 router markers; mean CLK arrival 3.23 ns (slow),
2.03 ns (typical), 1.36 ns (fast).
