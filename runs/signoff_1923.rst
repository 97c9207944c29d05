``make signoff`` from a clean checkout, run of 19:23
====================================================

``make signoff`` on a fresh clone of commit af95864 with no build folder, started 19:23 and
ended 22:14 (2 h 51 min): the flow to the GDS with seal ring and fill (run flow_1923), then
``signoff run signoff/madanga.toml --record --out build/signoff/madanga`` (21:17 to 22:00,
every check, in func, shift and bist at the slow, typical and fast corners), then
``make own-checks``. make ends with status 1, as the sign-off verdict and four own checks fail.
The clone's runs/signoff.csv, written by ``--record``, is the one committed.

Verdict: ``SIGNOFF FAIL madanga (not signed off): 23 passed; failed: drc; open: mutants, slack,
clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record``. The lock
check is not applicable in a clone that has no locked targets beside it; in the working
checkout of signoff_1239 it passed.

.. list-table:: Results
   :header-rows: 1

   * - Check
     - Result
   * - design, size, structure, equiv, rtl, bench, coverage, gatesim
     - pass (coverage: lines 98.8%, branches 95.9%; gatesim: the ten runs on the synthesis and
       the final netlist, SRAMs started at ones and three random fills, 20 of 20)
   * - placement, macros, grid, antenna, parasitics, corners, routing, crossings
     - pass (routing: no router marker, 3,890,680 um of wire; crossings 16 of 16, with the
       ``scan_in`` entry gone)
   * - lvs
     - pass, 27 of 27
   * - drc
     - fail on one rule, M2Fil.h: the 800 um window (400, 800) to (1200, 1600) holds
       143,292 um2 of Metal2 and its fill, 22.39% against 25%. Metal4 50.52% and Metal5 50.08%
       over the die (M4.k and M5.k met) and no filler off the grid: the three pending rows for
       them are stale and count as failures until removed (removed after this run). Over the
       die: Activ 43.76%, GatPoly 18.51%, Metal1 51.63%, Metal2 48.15%, Metal3 54.94%
   * - power, ir
     - pass; full load 40.81 mW at the typical corner (of it 18.00 mW of clock, SRAMs 2.17 mW
       from their Liberty views, an estimate, pads 0.96 mW); static drop VDD 0.31%, VSS 0.26%
       (limit 1.6%)
   * - sdc, constrained, exceptions
     - pass
   * - slack
     - open: setup -12.577 ns (func, slow; 509 of 16,151 endpoints, -763 ns in all), -3.968 ns
       (typical; 34 endpoints), fast met; hold -0.853 ns (func, fast; 569 endpoints),
       -0.804 ns at the slow corner (``u_core.u_regs.host_wdata[11]`` to the coefficient SRAM's
       ``A_DIN[11]``); removal -0.426 ns (MBIST release, fast); in shift recovery -1.306 ns
       (``rst_n``, 1,324 endpoints) and removal -0.816 ns (``spi_cs_n``)
   * - electrical
     - open: 207 slews at the slow corner (worst 5.67 ns against 2.51 ns), 72 capacitances
       (worst 607 fF against 300 fF, ``u_core.u_lms.u_lane_1.partial[24]``); no fanout miss
   * - clocks
     - open: clock-pin slew 157 ps against 150 ps at the typical corner at one register
       (``u_core.u_lms.linger[0]``)
   * - mutants
     - open: 25 of 30 (26 needed), the same five survivors
   * - record
     - not applicable: 16 figures written to runs/signoff.csv

Worst paths per mode, from sign-off's slack items (slow corner for setup, fast for hold, in ns):

.. code-block:: text

   func   setup -12.577  u_core.u_lms.host_busy to u_core.u_lms.model_addr[3]/D (509 endpoints)
          hold   -0.853  u_core.u_lms.sum_input[50] to u_core.u_lms.u_lane_1.product_carry[10]/SCD (569)
   shift  setup  +1.679  rst_n to ANTENNA_91/A (met); recovery -1.306 from rst_n
          hold   -0.853  u_core.u_lms.sum_input[50] to u_core.u_lms.u_lane_1.product_carry[10]/SCD (577)
   bist   setup -12.577  u_core.u_lms.host_busy to u_core.u_lms.model_addr[3]/D (507 endpoints)
          hold   -0.853  u_core.u_lms.sum_input[50] to u_core.u_lms.u_lane_1.product_carry[10]/SCD (536)

Worst setup path (func, slow): ``u_core.u_lms.host_busy`` to ``u_core.u_lms.model_addr[3]``,
as in signoff_1239, through cells that drive routed wire round the lane stack. Worst hold path
(func, fast): ``u_core.u_lms.sum_input[50]`` to the scan data pin (SCD) of
``u_core.u_lms.u_lane_1.product_carry[10]``, a chain link from the FxLMS controller's tree to
lane 1's, which arrives 2 ns later (see clock_tree.tcl below).

The project's own checks (``make own-checks``, on the same layout and this run's parasitics):

.. code-block:: text

   four_state.sh       FOUR-STATE PASS (RTL)
   check_scan.tcl      check_scan: all passed (chains 1892, 1891, 1891, 1891; 7565 CLK and SCLK
                       registers, 0 off the chains; 62 TAP registers, 0 on a chain)
   scan_shift.sh       PASS scan shift at 25 MHz, chain:bits right/checked 0:1892/1892
                       1:1891/1891 2:1891/1891 3:1891/1891 (final netlist)
   clock_tree.tcl      func slow: insertion 2.825 to 4.908 ns, skew 2.409 ns, slew 1.083 ns at
                       u_core.u_lms.u_lane_1.u_gate.u_cell/CLK; typical 1.793 to 3.446 ns,
                       skew 1.863 ns; fast 1.216 to 2.540 ns, skew 1.472 ns
                       clock_latency_ns 4.908 limit 3.5 FAIL; clock_skew_ns 2.409 limit 0.6 FAIL
   capture_timing.tcl  setup -1.377 ns slow (rst_n to u_core.u_bq.hold_ff1[20] RESET_B), hold
                       -0.866 ns slow, -0.894 ns fast   FAIL
   tm2_spacing.py      tm2_spacing_violations 0 limit 0 PASS (236 TopMetal2 shapes, 150 wider
                       than 5 um)
   utilization.tcl     utilization_pct 54.95 start target 52 (+2.95 points)
   power_ratio.py      standard cells: full load 37.688 mW, fixed 10.429 mW, idle 5.946 mW;
                       idle_cell_power_pct 15.78 limit 15 FAIL;
                       fixed_power_pct 26.19 limit 60 PASS (estimate: SRAM power from the kit's
                       Liberty)

Against signoff_1239: the fanout and off-grid misses are gone, Metal4 and Metal5 are within
their maximum, crossings pass, the clock-pin slew fell from 169 to 157 ps and the flow's tree
estimate from 3.65-4.18 to 3.16-3.79 ns; but the extracted CLK tree still spans 2.8 to 4.9 ns,
because the lane gates' clock inputs sit at the end of long wires from the tap tree (1.08 ns of
slew at lane 1's gate), and setup is 1.3 ns worse on the same detoured path.
