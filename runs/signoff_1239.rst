Whole sign-off of the layout of run flow_1239
=============================================

``signoff run signoff/madanga.toml --record -j 12 --out build/signoff/madanga`` on the results
of run flow_1239 (commit d03106c), started 16:50, with no file that it reads changed while it
ran. Every check ran, in func, shift and bist at the slow, typical and fast corners.

Verdict: ``SIGNOFF FAIL`` (23 passed; failed: crossings, drc, slack, clocks, electrical; open: mutants; not applicable: frozen, rebuilt, levels, faults, record).

.. list-table:: Results
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, equiv, rtl, bench, coverage, gatesim
     - pass (gatesim: the ten runs on the synthesis and the final netlist, SRAMs started at ones
       and three random fills, 20 of 20)
   * - placement, macros, grid, antenna, parasitics, corners, routing
     - pass (routing: no router marker, no signal or port above Metal5)
   * - lvs
     - pass, 27 of 27
   * - drc
     - fail, 7 rules (73,963 markers): M2Fil.h (one 800 um window at 23.66% against 25%),
       M4.k and M5.k (63.06% and 63.99% over the die against 60%), and the filler of Metal1,
       Metal3, Metal4 and Metal5 off the 5 nm grid (the project's fill placed its lattices at
       free origins). Activ 43.78%, GatPoly 18.48% over the die: the kit's fill met AFil.g and
       GFil.g. Nothing else
   * - power, ir
     - pass; full load 40.80 mW at the typical corner (cells 37.67 mW, of it 17.99 mW of clock; SRAMs 2.17 mW, an estimate from their Liberty views; pads 0.96 mW); static drop VDD 0.31%, VSS 0.26% (limit 1.6%)
   * - sdc, constrained, exceptions
     - pass
   * - slack
     - fail: setup -11.266 ns (func, slow; 434 endpoints, -688 ns in all), -3.264 ns (typical);
       hold -0.845 ns (func; 673 endpoints at the fast corner); removal -0.356 ns (MBIST
       release); in shift recovery -1.383 ns (``rst_n``) and removal -1.454 ns (``spi_cs_n``)
   * - electrical
     - fail: 167 slews (worst 5.5 ns against 2.5 ns), 78 capacitances (worst 944 fF against
       600 fF), 5 clock roots at a fanout of 9
   * - clocks
     - fail: clock-pin slew 169 ps against 150 ps at the typical corner at one register
   * - crossings
     - fail: the entry for ``scan_in`` matches no crossing (the layout's ``scan_in`` reaches only
       the first flop of its chain, timed against CLK); the entry was removed after this run
   * - mutants
     - open: 25 of 30 (26 needed), on the pending list
   * - record
     - not applicable: 16 figures written to runs/signoff.csv for the first time, nothing to compare

Worst setup path (func, slow), from ``timing/func/slow_1p08V_125C/setup.rpt``:
``u_core.u_lms.host_busy`` to ``u_core.u_lms.model_addr[3]``, through a ``nor2_1``, a
``nand2_2`` and a ``nor2_2`` that drive 0.29 to 0.43 pF of routed wire round the lane stack.
Worst hold path: ``u_core.u_lms.bus_mode[4]`` to ``u_core.u_lms.u_lane_1.mode_s1[0]``, whose
capture clock comes 2 ns later through the lane gate that the tree builder left on a long wire.

The project's own checks on the same layout (own scripts, the parasitics of this run):

.. code-block:: text

   check_scan.tcl      chain lengths 1892, 1891, 1891, 1891; 7565 CLK and SCLK registers, 0 off
                       the chains; 62 TAP registers, 0 on a chain; 61 clock gates on scan_en
   scan_shift.sh       PASS scan shift at 25 MHz, bits right/checked 0:1892/1892 1:1891/1891
                       2:1891/1891 3:1891/1891 (final netlist)
   clock_tree.tcl      func slow: insertion 3.321 to 5.309 ns, skew 2.367 ns, slew 1.066 ns at
                       u_core.u_lms.u_lane_1.u_gate.u_cell/CLK; typical 2.112 to 3.670 ns,
                       skew 1.808 ns; fast 1.428 to 2.671 ns, skew 1.420 ns    FAIL
   capture_timing.tcl  setup -1.460 ns slow (rst_n to u_core.u_bq.y_fb[20] RESET_B), hold
                       -0.903 ns slow, -0.892 ns fast (bus_mode to u_lane_1.mode_s1)   FAIL
   tm2_spacing.py      0 violations (236 TopMetal2 shapes, 150 wider than 5 um)   PASS
   utilization.tcl     54.95% of the core after placement (52% at the start)
   four_state.sh       FOUR-STATE PASS (RTL)
   power_ratio.py      standard cells: full load 37.673 mW, fixed 10.468 mW, idle 5.978 mW;
                       idle 15.87% against 15% FAIL; fixed 26.30% against 60% PASS (estimate)
