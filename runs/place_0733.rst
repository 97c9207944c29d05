Placement run of 07:33
======================

This was the first placement of the full design with the project's own floorplan, power grid
and placement hooks.
``make place`` took the sources of commit bfd2ec5 through synthesis, floorplan, global
placement, repair and detailed placement at 6 threads.
The synthesis inputs hash to the same stamp as that commit, and the floorplan and placement
scripts were the uncommitted edits that the commit then took in.
``flow/report_place.tcl`` timed the result at the slow corner with ideal clocks and wires
estimated from placement, and ``scripts/check_floorplan.tcl`` checked the placed database.

.. image:: place_0733.png
   :width: 480
   :alt: Placed layout, lane stack on the east side, corridor west of it

Results
-------

.. code-block:: text

   [INFO FLW-0912] Lane stack 1361.69 um high, 286.39 um free above it
   Design area 1413844 um^2 52% utilization.
   [INFO GPL-0042] Number of overflowed tiles: 9617 (8.94%)
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   Design area 1454154 um^2 54% utilization.
   worst slack max -0.548
   tns max -35.741

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - logic cells in synthesis (without buffers, pads and SRAMs)
     - 43,755
   * - utilization at the start of placement, after placement
     - 52.05%, 53.53%
   * - standard-cell area after placement
     - 853,830 um\ :sup:`2`
   * - setup WNS, TNS (function mode, slow corner, ideal clocks)
     - -0.548 ns, -35.741 ns
   * - placer tiles overflowed in RUDY (last routability iteration)
     - 8.94%
   * - floorplan check
     - every item passed

.. list-table:: Worst path of each group
   :header-rows: 1

   * - Group
     - Endpoint (start)
     - Slack (ns)
   * - ``sclk``
     - ``spi_miso`` (from ``spi_cs_n``)
     - -0.548
   * - ``clk``
     - ``u_pdm_ff1.sample[4]`` (from ``u_pdm_ff1.comb_partial[0]``)
     - -0.519
   * - ``clk``, in a lane
     - ``u_lms.u_lane_0.product_sum[41]``
     - -0.51
   * - asynchronous (recovery)
     - ``u_lms.sum_input[64]`` RESET_B (from ``u_clkrst.u_reset_sync.q``)
     - -0.377
   * - path delay (``set_max_delay``)
     - ``u_spi.shift[8]`` RESET_B (from ``rst_n``)
     - +2.458
   * - ``tck``
     - ``tdo``
     - +4.533
   * - ``amp_clk``
     - ``amp_dat``
     - +111.625

.. list-table:: RUDY routing demand by region
   :header-rows: 1

   * - Region
     - Tiles
     - Mean (%)
     - Max (%)
   * - lane 0 channel
     - 2,548
     - 63.1
     - 108.4
   * - lane 1 channel
     - 2,548
     - 69.7
     - 129.4
   * - lane 2 channel
     - 2,548
     - 56.6
     - 121.3
   * - corridor
     - 1,512
     - 52.3
     - 85.1
   * - whole core
     - 52,441
     - 65.6
     - 131.4

On average the lane channels are about as crowded as the core as a whole (57 to 70% against
66%), so the channels do not stand out at this stage (Design review, case R7).
Their peaks above 100% still need global routing to confirm them.

Causes and fixes
----------------

**Exceptions lost after scan_replace.**
``scan_replace`` swaps every register for its scan twin in the floorplan stage, before the
power grid exists, because it crashes afterwards.
The swap drops the SDC exceptions and disabled arcs that name the swapped cells.
In trial placements of the same netlist earlier that morning (scratch runs, not in the run
table), the lost exceptions gave -14.70 ns on the path delay from ``spi_cs_n`` to
``u_spi.u_reset_seen_sync.stage1`` RESET_B, whose recovery check the SDC disables.
The floorplan stage now reads the SDC that synthesis took again after the swap and fails on any
constraint that matches nothing.
In this run the worst path-delay slack is +2.458 ns.

**Reset recovery through sg13g2_buf_1 chains.**
The CLK-domain reset leaves ``u_clkrst.u_reset_sync.q`` and reaches every register of the die
through a tree that repair built from ``sg13g2_buf_1`` cells:

.. code-block:: text

     4    0.190    1.184    0.962    1.353 ^ fanout3924/X (sg13g2_buf_1)
     4    0.175    1.104    1.129    2.482 ^ fanout3923/X (sg13g2_buf_1)
     4    0.223    1.409    1.346    3.828 ^ fanout3699/X (sg13g2_buf_1)
   ...
                   0.350    0.003    7.054 ^ u_core.u_lms.sum_input[64]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
                                    -0.377   slack (VIOLATED)

A net that spans the die cannot be made fast enough this way.
Commit 4667890 gives each unit its own reset release register (``reset_stage``), so every
reset net now starts inside its unit and the path from the synchronizer is one register hop.
That RTL has not been placed yet.

**CIC comb output slew.**
``u_pdm_ff1.comb_partial[0]`` is a 1x scan flop that drives 0.155 pF, so its output has a slew
of 0.98 ns and a delay of 0.94 ns before the comb's carry chain even starts.
The path ends 0.52 ns late at the saturated sample register.
No fix has been made yet.

**Setup repair ahead of legalization.**
The stock place stage repairs only slew, capacitance and fanout, so ``flow/post_resize.tcl``
adds a setup repair before detailed placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the stock repair
     - After the setup repair
     - After detailed placement
   * - setup WNS (ns)
     - -3.721
     - -0.543
     - -0.548
   * - endpoints with negative slack
     - 2,612
     - 290
     - not reported
   * - design area (um\ :sup:`2`)
     - 1,452,333
     - +0.1%
     - 1,454,154

Open and not checked
--------------------

* ``spi_cs_n`` to ``spi_miso`` misses by 0.55 ns.
  The MISO release is combinational from ``spi_cs_n``, and the 20 ns input and 25 ns output
  budgets leave 4.8 ns of the 50 ns SCLK period, of which the two pads take 4.7 ns
  (0.885 ns in, 3.808 ns out into 5 pF).
  This needs a decision on the constraint or on the design, not more repair.
* The lane multiply paths (``product_sum``) miss by up to 0.51 ns.
* Hold was not timed, because the clocks are ideal, and no clock tree was built.
* The scan chains were not stitched in this run, so 15,124 scan pins float.
* The design was not routed, so there is no global-route overflow, DRC, LVS, antenna or IR
  figure.
* ``signoff run --early`` and the testbench were not run on this database.
