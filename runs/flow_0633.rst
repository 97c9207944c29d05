Fenced placement without repair at global route, run of 06:33
=============================================================

The flow in the working build on commit 23cc093, from the floorplan to the GDS, 8 threads.
It is the first layout with the placement fences of ``flow/unit_fences.tcl`` and the clock
leaves split at the SRAMs (``split_macro_leaves`` in ``flow/post_cts.tcl``), and it still skips
the repair on global-route parasitics. Synthesis is that of af95864. Its timing was read by
``signoff run --only parasitics,slack,clocks,electrical`` on the routed database (run
timing_0838, working checkout, 4 threads). No DRC, LVS or power run was made on it, because
the clean-checkout run flow_0737 of the next commit was already under way.

Cause and fix
-------------

In flow_0127 the placer had put the FxLMS controller on both sides of the model bank and each
lane over two SRAM channels, so their nets routed round the banks at 5 to 7 times their spanning
tree (runs/paths_1923.txt). The fences hold each lane in its own channel and the controller
under the model bank during global placement, and are released before repair and legalization.
A cell belongs to the unit whose registers and SRAMs read it. The placer counts every placement
blockage into each fence region as fixed area, so the blockages are lifted while the fences
hold.

.. code-block:: text

   3_3_place_gp  [INFO FLW-0985] fence: 43434 cells read by one unit, 420 shared, 17901 for the fences
                 [INFO FLW-0980] fence lane_0   4378 cells,    64415 um2 in (1305.1 1400.2) to (2008.3 1583.8), 49.9% full
                 [INFO FLW-0980] fence lms      4679 cells,    90301 um2 in (728.5 963.6) to (1245.1 1281.4), 55.0% full
   4_1_cts       [INFO FLW-0952] 38 clock buffers added for sinks beyond an SRAM from their driver
                 [INFO FLW-0943] CLK latency 3.051 to 3.643 ns over 7556 sinks at the slow corner
   5_1_grt       Total  3069871  495160  16.13%  0 / 0 / 0      wire 4,683,780 um, 7 min
   5_2_route     0 violations, 66 min with three antenna rounds; wire 3,620,970 um

.. list-table::
   :header-rows: 1

   * - Figure
     - flow_0127 and signoff_0406
     - flow_0633 and timing_0838
   * - setup at global route (flow estimate)
     - -16.83 ns, TNS -3,223.5 ns
     - -2.27 ns, TNS -418.6 ns
   * - routed wire
     - 4,085,167 um
     - 3,620,970 um
   * - setup after routing (flow's final report)
     - -11.79 ns, TNS -895.2 ns
     - -0.54 ns, TNS -1.50 ns
   * - setup, sign-off, slow corner
     - -13.95 ns (580 endpoints)
     - -0.80 ns (38 endpoints, -7.9 ns in all)
   * - hold, sign-off, fast corner
     - -0.37 ns (201)
     - -0.07 ns (14), at the biquad coefficient bank's data inputs
   * - clocks (sign-off), clock-pin slew at typical
     - 631 ps, 22 pins over 150 ps
     - all 30 items pass
   * - electrical (sign-off)
     - 183 slews, 82 capacitances
     - 18 of 28 items fail, on 7 pins at most per mode and corner

The worst setup path left is a scan link: ``scan_lockup_3_5`` in lane 0's channel drives
``u_core.u_lms.u_lane_1.update_q[9]`` (SCD) in lane 1's, through the corridor, with 437 fF on the
latch's output. Only a repair that sees the routed detour buffers such a net, which is what the
repair at global route of the next commit adds.
