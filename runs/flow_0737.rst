Clean-checkout sign-off of commit 284b58c, run of 07:37
=======================================================

``make signoff`` in a fresh clone of commit 284b58c with an empty build folder, 8 threads, on a
machine shared with one other flow run and a few trials. The flow part is flow_0737, the
sign-off part signoff_0737 (``signoff run --record`` and ``make own-checks``). Synthesis is
unchanged since af95864. Against flow_0127 the commit adds the placement fences of
``flow/unit_fences.tcl``, the clock leaves split at the SRAMs, and the repair on global-route
parasitics.

Flow
----

.. code-block:: text

   3_3_place_gp  [INFO FLW-0985] fence: 43434 cells read by one unit, 420 shared, 17901 for the fences
                 [INFO FLW-0971] scan: 62 domain crossings (28, 26, 2, 6) and 62 lockup latches (28, 26, 2, 6)
   4_1_cts       [INFO FLW-0952] 38 clock buffers added for sinks beyond an SRAM from their driver
                 [INFO FLW-0942] 93 delay cells balance the branches below the tap
                 [INFO FLW-0943] CLK latency 3.051 to 3.643 ns over 7556 sinks at the slow corner
   5_1_grt       first route: no overflow, 4,683,780 um, setup -2.27 ns (861 endpoints)
                 repair_design 243 buffers in 222 nets (100 s), incremental route 12 s, no overflow
                 setup repair -0.407 ns (31 endpoints, TNS -1.5 ns), 28 hold buffers (298 s)
                 incremental route 21 s, no overflow; stage report: setup -0.60 ns, 110 endpoints
   5_2_route     0 violations, antennas 3 -> 1 -> 0, 61 min; wire 3,643,701 um
   6_report      finish__timing__setup__ws 0.016   finish__timing__setup__tns 0
                 finish__timing__hold__ws -0.155   finish__timing__hold__tns -0.60

The first global route's congestion report (the repair's incremental routes also ended without
overflow):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          579944        156234           26.94%             0 /  0 /  0
   Metal3          896042        212586           23.73%             0 /  0 /  0
   Metal4          702089         59705            8.50%             0 /  0 /  0
   Metal5          891796         66635            7.47%             0 /  0 /  0
   Total          3069871        495160           16.13%             0 /  0 /  0

No region was read apart: with no edge over capacity there was no congestion map to read.

Stage times: placement 19 min, tree 6 min, global route 14 min, detailed route 61 min, GDS
about 50 min. Standard-cell area 1,020,020 um2.

.. image:: flow_0737_units.png

.. image:: flow_0737_clock.png

.. image:: flow_0737_route.png

Sign-off (signoff_0737)
-----------------------

.. code-block:: text

   SIGNOFF FAIL madanga (not signed off): 25 passed; failed: clocks, electrical; open: slack;
   not applicable: lock, frozen, rebuilt, levels, faults, record
   FAIL  clocks       30 of 31 items passed
           fail pending/*: nothing fails under the pending row madanga:clocks:*: remove the row
   FAIL  electrical   28 of 29 items passed
           fail pending/*: nothing fails under the pending row madanga:electrical:*: remove the row
   OPEN  slack        52 of 63 items passed
           fail setup/func/slow_1p08V_125C: -0.036811 ns, u_core.u_lms.u_lane_0.u_weight_ram.u_macro/A_DOUT[27]
                to u_core.u_lms.u_lane_0.u_weight_ram.a_rdata[27]; 2 of 16213 endpoints miss, by 0.06709 ns in all
           fail hold/func/slow_1p08V_125C: -0.11254 ns, u_core.u_mbist.bist_addr[4]
                to u_core.u_lms.u_lane_1.u_weight_ram.u_macro/B_BIST_ADDR[4]; 4 of 16202 endpoints miss
           fail hold/func/fast_1p32V_m40C: -0.080721 ns, same path; 8 of 16202 endpoints miss
           shift: setup met, hold the same path and figures; bist: the same setup path and
           figure, hold at the same input (3 endpoints); recovery and removal met in every mode
   PASS  drc, lvs (27 of 27), routing, antenna, power (41.069 mW), ir, gatesim (20 of 20), equiv,
         rtl, crossings, mutants, coverage, sdc, constrained, exceptions, corners, parasitics, ...

Clocks and electrical fail only on their pending rows: the commit fixed what the rows named, and
the rows came out in the commit after it. The lock check does not apply in a clean checkout,
which has no locked copy beside it.

The setup miss is an SRAM read. The tree stage balances the lane 0 weight bank's clock pin to
the latest branch mean with three delay cells, so the bank is clocked at 3.30 ns (slow, late)
and its output register at about 2.5 ns (early), and the 5.62 ns access time of the bank then
leaves 0.037 ns too little. The hold misses are the MBIST address inputs of the lane 1 weight
bank, which the repair at global route left 0.1 ns short once extracted.

.. list-table:: Own checks (make own-checks, signoff_0737)
   :header-rows: 1

   * - Check
     - Result
   * - four_state.sh, check_scan.tcl, scan_shift.sh
     - pass (shift of 1,892 + 3 x 1,891 bits through all four chains, zero delay)
   * - clock_tree.tcl
     - late insertion 2.032 to 3.104 ns (passes 3.5 ns); skew 1.218 ns (fails 0.6 ns), earliest
       sink ``u_core.u_bq.u_coef_ram.u_macro/A_BIST_CLK`` at 1.789 ns; clock-pin slew within
       150 ps
   * - capture_timing.tcl
     - setup 0.655 ns (slow); hold -0.167 ns (slow) and -0.111 ns (fast) at the same BIST
       address input; fails
   * - tm2_spacing.py
     - 0 violations
   * - utilization.tcl
     - 54.97% (52% at the start)
   * - power_ratio.py
     - idle 20.81% of full load (7.949 of 38.190 mW of standard cells, typical corner), fails
       15%; fixed filters 31.60% (estimate), passes

ECO trial (eco_1015)
--------------------

``make eco`` on flow_0737 with the parasitics of signoff_0737, 8 threads, 33 minutes:

.. code-block:: text

   [INFO FLW-0960] extracted              setup slow   -0.037  fast    2.268  hold slow  -0.113  fast  -0.081 ns
   [INFO FLW-0960] after setup repair     setup slow   -0.037  fast    2.268  hold slow  -0.113  fast  -0.081 ns
   [INFO FLW-0960] after hold repair      setup slow   -0.037  fast    2.268  hold slow   0.034  fast   0.000 ns
   [INFO FLW-0962] 9 new, 1 resized and 0 moved cells, 20 nets to route again
   [INFO FLW-0965] 0 router markers after the ECO route
   [INFO FLW-0960] extracted after ECO    setup slow   -0.037  fast    2.321  hold slow  -0.141  fast  -0.096 ns

The repair estimated hold as met, but the new buffers' routed wires were slower than the
estimate and the miss came back larger, so its GDS stage was stopped and no sign-off run was made
on it. The repair cannot reach the setup miss, whose cause is the bank's clock.

Trials beside the run
---------------------

A tree of ``sg13g2_buf_8`` below the branches and ``sg13g2_buf_4`` on the ungated branches (on
the placed design of flow_0633, placement parasitics, activity of signoff_0406 mapped by name):

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree of flow_0633
     - Smaller buffers
   * - idle standard-cell power
     - 8.709 mW
     - 6.389 mW
   * - full-load standard-cell power
     - 40.073 mW
     - 33.669 mW
   * - idle share
     - 21.7%
     - 19.0%
   * - CLK latency at the tree stage (slow)
     - 3.05 to 3.64 ns
     - 3.37 to 4.33 ns
   * - clock pins over 150 ps (typical, estimate)
     - 1
     - 3

The ungated local trees alone hold 88 buffers for about 325 sinks, and their branches 64 more.
The smaller tree was not taken, since it misses the 15% bar anyway and would make the insertion
delay fail again.

After the run, the tree stage of the next commit was tried on flow_0737's placed design with
each SRAM's BIST clock pin moved to its functional clock pin's net before the balancing
(5 pins moved, 94 delay cells instead of 93). The own clock check on the global-route database,
with estimated wires at the slow corner, read a skew of 0.743 ns against 1.119 ns for the tree
of flow_0737 (late insertion 3.089 against 3.074 ns).

