Clean-checkout sign-off of commit 334998a, run of 13:31
=======================================================

``make signoff`` in a fresh clone of commit 334998a with an empty build folder, 8 threads, on a
machine shared with trial runs of the tree and global-route stages. The flow part is flow_1331,
the sign-off part signoff_1331 (``signoff run --record`` and ``make own-checks``). Synthesis,
floorplan and placement hash as in flow_0737 (commit 284b58c); the commit changes the tree stage
and the global-route stage:

* each SRAM's BIST clock pin moves to the net of its functional clock pin before the balancing;
* an SRAM's clock pins are balanced to the mean latency of the registers that capture its read
  data where that is earlier than the latest branch mean, and the buffer beside its pins counts
  in the balancing;
* during the repair on global-route parasitics, captures at SRAM clock pins get 0.25 ns of hold
  uncertainty instead of the constraints' 0.05 ns, taken off before the stage writes its
  constraints.

Flow
----

.. code-block:: text

   3_3_place_gp  [INFO FLW-0985] fence: 43434 cells read by one unit, 420 shared, 17901 for the fences
                 [INFO FLW-0971] scan: 62 domain crossings (28, 26, 2, 6) and 62 lockup latches (28, 26, 2, 6)
   4_1_cts       [INFO FLW-0952] 38 clock buffers added for sinks beyond an SRAM from their driver
                 [INFO FLW-0953] 5 SRAM BIST clock pins moved to the net of their functional clock pin
                 [INFO FLW-0942] 80 delay cells balance the branches below the tap
                 [INFO FLW-0949] 11 SRAM clock inputs get a buffer beside their pins
                 [INFO FLW-0943] CLK latency 3.051 to 3.643 ns over 7554 sinks at the slow corner
   5_1_grt       [INFO FLW-0955] 22 SRAM clock pins get 0.25 ns of hold uncertainty for the repair
                 first route: no overflow
                 repair_design 234 buffers in 226 nets (84 s), incremental route 10 s, no overflow
                 setup repair -0.323 ns (17 endpoints, TNS -1.5 ns), 86 hold buffers (372 s)
                 incremental route 27 s, no overflow
   5_2_route     0 violations, antennas 4 -> 1 -> 0, 63 min; wire 3,645,467 um
   6_report      finish__timing__setup__ws 0.071   finish__timing__setup__tns 0
                 finish__timing__hold__ws 0.082    finish__timing__hold__tns 0

The lane 0 weight bank, whose read missed setup in signoff_0737, is clocked at 3.120 ns at the
tree stage (target 3.163 ns, the mean of its 32 read registers) instead of 3.384 ns. The flow's own
final report, on its own extraction, reads setup 0.071 ns and hold 0.082 ns, where flow_0737's
read 0.016 ns and -0.155 ns.

The first global route's congestion report (the repair's incremental routes also ended without
overflow):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          579944        155401           26.80%             0 /  0 /  0
   Metal3          896042        211690           23.63%             0 /  0 /  0
   Metal4          702089         59561            8.48%             0 /  0 /  0
   Metal5          891796         66892            7.50%             0 /  0 /  0
   Total          3069871        493544           16.08%             0 /  0 /  0

No region was read apart: with no edge over capacity there was no congestion map to read.

Stage times: placement 20 min, tree 8 min, global route 15 min, detailed route 63 min.
Standard-cell area 1,021,330 um2 (flow_0737: 1,020,020 um2).

.. image:: flow_1331_units.png

.. image:: flow_1331_clock.png

.. image:: flow_1331_route.png

Sign-off (signoff_1331)
-----------------------

.. code-block:: text

   SIGNOFF FAIL madanga (not signed off): 27 passed; failed: electrical; not applicable: lock,
   frozen, rebuilt, levels, faults, record
   FAIL  electrical   16 of 28 items passed
           fail slew/func/slow_1p08V_125C: 3 pins over; worst _63074_/A 2.783 ns (at most 2.507),
                _86806_/A 2.782 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer10385/X 435.6 fF (at most 300)
           fail capacitance/func/typ_1p20V_25C: 1 pins over; worst rebuffer10385/X 389.8 fF (at most 300)
           fail capacitance/func/fast_1p32V_m40C: 1 pins over; worst rebuffer10385/X 344.1 fF (at most 300)
           (the same four items in shift and bist)
   PASS  slack        63 of 63 items passed
   PASS  clocks       30 of 30 items passed
   PASS  drc (3 of 3), lvs (27 of 27), routing, antenna, power (41.041 mW), ir (0.32%),
         gatesim (20 of 20), equiv, rtl, crossings, mutants (86.7%), coverage (lines 98.8%,
         branches 95.9%), sdc, constrained, exceptions, corners, parasitics, grid, macros,
         placement, structure, size, design, bench, goals

Slack is met in every mode at every corner for the first time. The figures that sign-off wrote
(runs/signoff.csv, from ``--record``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast (ns)
     - Hold slow / typical / fast (ns)
   * - func, bist
     - 0.031 / 1.837 / 2.403
     - 0.264 / 0.149 / 0.087
   * - shift
     - 0.827 / 3.343 / 4.769
     - 0.264 / 0.139 / 0.005

The worst setup path is an SRAM read again, now met: lane 1's history bank into
``u_core.u_lms.u_lane_1.u_hist_ram.rdata[29]`` (+0.031 ns); in signoff_0737 lane 0's weight bank
missed by 0.037 ns. The worst hold is ``spi_cs_n`` into the SPI shift register in scan shift at the
fast corner (+0.005 ns, ``u_core.u_spi.shift[6]``); the worst in function mode is
``u_core.u_lms.frame_index[4]`` into the lockup latch ``scan_lockup_1_1`` (+0.087 ns, fast). Every SRAM
input, the BIST address inputs that missed in signoff_0737 too, meets hold.

The one electrical miss is a net of the timing repair at global route: ``rebuffer10385``, a
``sg13g2_buf_1`` at (1478, 1425) um, drives ``net10384`` to two NAND gates at (1238, 1168) and
(1170, 1009) um. The stage's repair_design runs before that repair and never sees the net. The
commit after the run swaps such buffers for ``sg13g2_buf_8`` once the timing repair is done (a
trial on this run's global-route database cleared the net with setup unchanged); a second
repair_design there buffered 78 nets and cost 0.17 to 0.33 ns of setup, so it was not taken.

.. list-table:: Own checks (make own-checks, signoff_1331)
   :header-rows: 1

   * - Check
     - Result
   * - four_state.sh, check_scan.tcl, scan_shift.sh
     - pass (shift of 1,892 + 3 x 1,891 bits through all four chains, 62 lockup latches, zero
       delay)
   * - clock_tree.tcl
     - late insertion 2.496 to 3.083 ns (passes 3.5 ns); skew 0.786 ns (fails 0.6 ns; late 3.083 ns
       at ``u_core.u_out.gain_halve``, early 2.199 ns at ``u_core.u_lms.u_lane_1.product_carry[27]``,
       0.098 ns of common-path pessimism removed, nominal 2.377 to 2.937 ns); clock-pin slew
       0.145 ns at the slow corner, within 150 ps (signoff_0737: skew 1.218 ns)
   * - capture_timing.tcl
     - setup 0.771 ns (slow), 4.740 ns (fast); hold 0.218 ns (slow), 0.060 ns (fast); passes
       (signoff_0737: hold -0.167 ns)
   * - tm2_spacing.py
     - 0 violations
   * - utilization.tcl
     - 54.97% (52% at the start)
   * - power_ratio.py
     - idle 20.79% of full load (7.935 of 38.163 mW of standard cells, typical corner), fails
       15%; fixed filters 31.59% (estimate), passes

Trials beside the run
---------------------

Trials of the tree stage, each from the placed design of this run, judged after global route with
the own clock check on placement estimates (runs.csv rows grt_a to grt_d):

.. list-table::
   :header-rows: 1

   * - Run
     - Tree stage
     - Setup at global route
     - Own clock check (estimates)
   * - grt_a
     - commit 334998a, as in this run
     - -0.323 ns (17 endpoints)
     - skew 0.723 ns, nominal 2.427 to 2.924 ns
   * - grt_b
     - branch tolerance 0.08 ns instead of 0.15 ns
     - stopped at the tree stage
     - CLK 3.128 to 3.875 ns at the tree stage against 3.051 to 3.643 ns
   * - grt_c
     - gates inside the units balanced as groups, early leaves lifted by ``sg13g2_buf_2`` or a
       delay cell
     - -0.192 ns (19)
     - skew 0.600 ns, but 0.343 ns of clock-pin slew behind a lifted leaf
   * - grt_d
     - as grt_c, leaves lifted by ``sg13g2_buf_4``
     - -0.266 ns (11)
     - skew 0.601 ns (func), 0.610 ns (shift), nominal 2.522 to 2.890 ns, clock-pin slew
       0.186 ns at slow (0.149 ns typical)

On estimates, grt_a read 0.723 ns where the extracted layout of this run reads 0.786 ns. The
grt_d tree is kept as commit 974b543 and reverted in the commit after it, so that the flow stays
as signed here; it has not been routed.

After the run, the global-route stage of commit a67f555 ran in the working build from the tree
stage (run grt_1714, 7 threads). Inside the stage the hook swapped ``rebuffer10385`` and
``fanout10041`` for ``sg13g2_buf_8``; its report after the incremental route lists no net over its
limits apart from output pads and two BIST inputs of the model bank on the estimate, which
sign-off passed on this run's extraction, and setup read -0.684 ns before and after the swap on
the stage's own estimate. It has not been routed.
