Clean-checkout sign-off of commit ecd7a5b, run of 18:27
=======================================================

``make signoff`` in a fresh clone of commit ecd7a5b with an empty build folder, 8 threads, beside a
second clean run of the same kind (flow_1835, below), so that the two shared the machine's 15
cores. The flow part is flow_1827, the sign-off part signoff_1827 (``signoff run --record`` and
``make own-checks``). Synthesis, floorplan, placement and the tree stage hash as in flow_1331
(commit 334998a) and gave the same results; the commits since then change the global-route stage
only: after the timing repair on global-route parasitics, a ``sg13g2_buf_1``, ``_2`` or ``_4`` that
drives a net over its slew or capacitance limit becomes a ``sg13g2_buf_8`` (commits d55f1bd and
a67f555), for the electrical miss of signoff_1331.

Flow
----

.. code-block:: text

   3_3_place_gp  [INFO FLW-0985] fence: 43434 cells read by one unit, 420 shared, 17901 for the fences
                 [INFO FLW-0971] scan: 62 domain crossings (28, 26, 2, 6) and 62 lockup latches (28, 26, 2, 6)
   4_1_cts       [INFO FLW-0942] 80 delay cells balance the branches below the tap
                 [INFO FLW-0943] CLK latency 3.051 to 3.643 ns over 7554 sinks at the slow corner
   5_1_grt       first route: no overflow (the same congestion table as flow_1331)
                 repair_design 234 buffers in 226 nets, incremental route, no overflow
                 setup repair -0.323 ns (17 endpoints, TNS -1.5 ns), 86 hold buffers
                 [INFO FLW-0958] rebuffer10385: sg13g2_buf_1 drives a net over its slew or capacitance limit, now sg13g2_buf_8
                 [INFO FLW-0958] fanout10041: sg13g2_buf_1 drives a net over its slew or capacitance limit, now sg13g2_buf_8
                 after the hook: setup -0.684 ns, hold 0.100 ns (stage estimate); over a limit apart
                 from output pads: u_core.u_lms.u_smodel_ram.u_macro/A_BIST_ADDR[7] 0.91 ns and
                 A_BIST_ADDR[1] 0.46 ns against 0.38 ns (fast corner)
   5_2_route     0 violations; antenna repair rounds 3 -> 1 -> 0 nets; 113 min beside flow_1835
   6_report      finish__timing__setup__ws 0.078   finish__timing__hold__ws 0.083

Up to the global-route hook every figure equals flow_1331's. The flow's own final report, on its
own extraction, reads setup 0.078 ns and hold 0.083 ns (flow_1331: 0.071 and 0.082 ns).

.. image:: flow_1827_units.png

.. image:: flow_1827_clock.png

.. image:: flow_1827_route.png

Sign-off (signoff_1827)
-----------------------

.. code-block:: text

   SIGNOFF FAIL madanga (not signed off): 27 passed; failed: electrical; not applicable: lock,
   frozen, rebuilt, levels, faults, record
   FAIL  electrical   19 of 28 items passed
           fail slew/func/slow_1p08V_125C: 1 pins over; worst
                u_core.u_lms.u_smodel_ram.u_macro/A_BIST_ADDR[7] 0.79 ns (at most 0.5952)
           fail slew/func/typ_1p20V_25C: 1 pins over; worst ... A_BIST_ADDR[7] 0.6355 ns (at most 0.476)
           fail slew/func/fast_1p32V_m40C: 1 pins over; worst ... A_BIST_ADDR[7] 0.5224 ns (at most 0.38)
           (the same three items in shift and bist)
   PASS  slack        63 of 63 items passed
   PASS  clocks       30 of 30 items passed
   PASS  drc (3 of 3), lvs (27 of 27), routing, antenna, power (41.040 mW), ir, gatesim (20 of 20),
         equiv, rtl, crossings, mutants (86.7%), coverage (lines 98.8%, branches 95.9%), sdc,
         constrained, exceptions, corners, parasitics, grid, macros, placement, structure, size,
         design, bench, goals

The electrical miss of signoff_1331 is gone: ``rebuffer10385`` is now a ``sg13g2_buf_8`` and its
net is within its limits. The one miss left is an SRAM input: the BIST address bit 7 of the model
bank (``u_core.u_lms.u_smodel_ram.u_macro/A_BIST_ADDR[7]``) reads 0.79 ns of slew at the slow
corner against the SRAM pin's 0.595 ns. Its net (``net5646``) runs about 270 um from
``wire5647``, a ``sg13g2_buf_8`` that repair_design placed at (1281, 1281) um, to the pin and its
diode at about (1008, 1228) um. The global-route stage had listed this pin at 0.91 ns against
0.38 ns on its estimate, and flow_1331's record had set that aside because signoff_1331 passed it
on its extraction; the hook swaps only weaker buffers, and a stronger driver does not shorten the
wire that makes this slew. The commit after the run (3c918c9) puts a ``sg13g2_buf_8`` beside the
loads of such a net instead: on this run's global-route database it split ``net5646`` and
``net5718`` (bits 7 and 1) and left no pin over its limit apart from output pads, with setup
(-0.684 ns) and hold (0.100 ns) unchanged on the estimate. That trial sourced the hook at top
level; inside the stage, where ORFS sources it in a procedure, it stopped at the new buffers
(run grt_2327), and commit 81e8adb fixes that. It has not been through a full run.

Slack is met in every mode at every corner again. The figures that sign-off wrote
(runs/signoff.csv, from ``--record``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast (ns)
     - Hold slow / typical / fast (ns)
   * - func, bist
     - 0.040 / 1.849 / 2.410
     - 0.262 / 0.146 / 0.084
   * - shift
     - 0.707 / 3.296 / 4.761
     - 0.262 / 0.146 / 0.014

The worst setup is the same SRAM read as in signoff_1331, lane 1's history bank into
``u_core.u_lms.u_lane_1.u_hist_ram.rdata[29]`` (+0.040 ns against +0.031 ns). The worst hold is
again the scan-shift removal of ``spi_cs_n`` at the SPI shift register (fast corner), +0.014 ns at
``u_core.u_spi.shift[16]`` (signoff_1331: +0.005 ns at ``shift[6]``); in function mode it is
``u_core.u_lms.frame_index[4]`` into the lockup latch ``scan_lockup_1_1`` (+0.084 ns, fast).
Wire 3,647,379 um, standard-cell area 1,021,446 um2, power 41.04 mW (estimate: SRAMs from their
Liberty views).

.. list-table:: Own checks (make own-checks, signoff_1827)
   :header-rows: 1

   * - Check
     - Result
   * - four_state.sh, check_scan.tcl, scan_shift.sh
     - pass (shift of 1,892 + 3 x 1,891 bits through all four chains, 62 lockup latches, zero
       delay)
   * - clock_tree.tcl
     - late insertion 2.472 to 3.080 ns (passes 3.5 ns); skew 0.806 ns (fails 0.6 ns; late 3.080 ns
       at ``u_core.u_out.gain_halve``, early 2.178 ns at ``u_core.u_lms.u_lane_1.product_carry[27]``,
       0.096 ns of common-path pessimism removed, nominal 2.354 to 2.933 ns); clock-pin slew
       0.139 ns at the slow corner, within 150 ps (signoff_1331: skew 0.786 ns on the same tree)
   * - capture_timing.tcl
     - setup 0.659 ns (slow), 4.733 ns (fast); hold 0.215 ns (slow), 0.056 ns (fast); passes
   * - tm2_spacing.py
     - 0 violations
   * - utilization.tcl
     - 54.97% (52% at the start)
   * - power_ratio.py
     - idle 20.79% of full load (7.933 of 38.162 mW of standard cells, typical corner), fails
       15%; fixed filters 31.59% (estimate), passes

The tree stage is the same as flow_1331's; the skew moved from 0.786 to 0.806 ns with the
routing alone.

Beside the run: flow_1835
-------------------------

A second clean run of the same kind, of commit 741a5f0 on the branch ``grt-test-modes`` (a child
of ecd7a5b), started eight minutes later, at 8 threads as well. In the global-route hook it
repairs hold once more in each test mode (shift, capture, bist) on global-route parasitics, with
the tree stage's mode procedures moved to ``flow/mode_constraints.tcl``. The cause it answers:
signoff_1331 read +0.005 ns of scan-shift removal at ``spi_cs_n`` into the SPI shift register,
which the tree stage repairs on placement estimates only, and flow_1331's global-route estimate
read -0.060 ns there.

.. code-block:: text

   5_1_grt  [INFO FLW-0951] shift before   setup slow -0.854  hold slow 0.191  setup fast 3.713  hold fast -0.060 ns
            [INFO RSZ-0032] Inserted 6 hold buffers.
            [INFO FLW-0951] shift after    setup slow -0.854  hold slow 0.298  setup fast 3.713  hold fast  0.101 ns
            [INFO FLW-0951] func after bist  setup slow -0.684  hold slow 0.298  setup fast 2.145  hold fast 0.101 ns
   6_report finish__timing__setup__ws -0.057  finish__timing__hold__ws 0.074

.. code-block:: text

   SIGNOFF FAIL madanga (not signed off): 25 passed; failed: antenna, slack, electrical
   FAIL  antenna      1 nets break an antenna rule: u_core.u_lms.bus_coef[35] on Metal3 at
                      u_core.u_lms.u_lane_1.coef_q[11]$_DFF_PN0_/D (ratio 357.36, at most 200.00)
   FAIL  slack        output_setup/func/slow_1p08V_125C: -0.085965 ns, spi_cs_n to spi_miso
                      (the same in bist)
   FAIL  electrical   A_BIST_ADDR[7] of the model bank, 0.7528 ns (at most 0.5952) at slow
   removal/shift/fast_1p32V_m40C: 0.21439 ns, spi_cs_n to u_core.u_spi.shift[6]$_DFF_PN0_/RESET_B
   hold/shift/fast_1p32V_m40C:    0.078742 ns, u_core.u_lms.frame_index[4]$_DFFE_PN0P_/Q to scan_lockup_1_1/D
   setup/func/slow_1p08V_125C:    0.037353 ns, the lane 1 history bank read

The scan-shift removal of ``spi_cs_n`` at the fast corner rose from 0.014 ns (signoff_1827) to
0.214 ns, and the mode's worst hold is now 0.079 ns on a register path. But the six
hold buffers sit on the stem of ``spi_cs_n`` that also reaches ``spi_miso`` through the SPI output
enable, so the function-mode output setup from ``spi_cs_n`` to ``spi_miso`` fell to -0.086 ns at the
slow corner: the repair in shift mode cannot see function-mode constraints. One antenna net is
left after the router's repair rounds, on a net that the commit does not touch
(``u_core.u_lms.bus_coef[35]``); the routing around it differs from flow_1827's. The branch is not
merged; hold buffers for that removal belong at the SPI registers' reset pins, past the fork to
``spi_miso``.
