Committed flow of 10:03
======================

``make gds`` took commit 3237262 from synthesis through the clock tree at 8 threads in
``build/flow``, with the per-unit reset registers kept apart (4b438b1), ``scan_en`` timed in the
flow's SDC, the four scan chains stitched after global placement, the clock trunk and the tree
balancing of ``flow/post_cts.tcl``.
A fresh clone ran ``bash .ci/run`` on the same commit at the same time and passed every step in
about 18 minutes: the bench with coverage and mutants (mutants open at 25 of 30), the model tests,
the four-state simulation, the floorplan and scan checks on the placed database, and the early
sign-off run (sdc 34 of 34, constrained 26 of 26, exceptions 3 of 3).

.. code-block:: text

   3_4_place_resized   Design area 1460719 um^2 54% utilization.  worst slack max -0.125
   scan: chain 0: 1892 flops, chain 1: 1891, chain 2: 1891, chain 3: 1891
   4_1_cts   [INFO RSZ-0032] Inserted 1165 hold buffers.
             [INFO FLW-0942] 162 delay cells balance the branches below the tap
             [INFO FLW-0943] CLK latency 3.447 to 3.982 ns over 7503 sinks at the slow corner
             worst slack max -0.122   tns max -2.819   worst slack min 0.055

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - place_0733
     - flow_1003
   * - setup WNS after placement (ns)
     - -0.548
     - -0.125
   * - setup TNS after placement (ns)
     - -35.7
     - -2.8 (after the tree)
   * - worst path
     - ``spi_cs_n`` to ``spi_miso``, CIC comb slew, reset recovery
     - biquad operand holds (``u_bq.hold_ff0``), -0.07 to -0.12
   * - reset net
     - one register to about 7,500 flops
     - one release register per unit

The gain came from three changes: the per-unit reset registers, kept apart so that synthesis no
longer merges them, the cut of the falling ``spi_cs_n`` to ``spi_miso`` arc that cannot turn the
pad on, and a buffered ``scan_en`` net once the flow times it.
The tree report of the flow (``4_cts_final.rpt``, -0.80 ns) is taken before the repair in
``flow/post_cts.tcl`` and does not count; the figures above are the ones after it.
The insertion delay, 3.98 ns at the latest sink, is over the 3.5 ns limit, while the spread of
0.54 ns is within 0.6 ns.

Global routing then finished with no overflow on any layer (Metal2 28.8%, Metal3 27.0%,
Metal4 11.9%, Metal5 11.6% of the resources), where the trial of 09:20 on the RTL without the
kept reset registers had left 61 overflowed cells.
Antenna repair after global routing went from 240 violations to 0 in five rounds.

.. code-block:: text

   Metal2          459977        132564           28.82%             0 /  0 /  0
   Metal3          712344        192545           27.03%             0 /  0 /  0
   Total          2766206        512166           18.52%             0 /  0 /  0
   [INFO GRT-0012] Found 240 antenna violations.
   [INFO GRT-0012] Found 0 antenna violations.

Detailed routing started at 10:28 and reached no DRC marker after 21 minutes: 21,828 markers
after the first pass, then 7,203 and 6,940 (nearly all Metal2 shorts and spacing), 208 and 0.
The stage then failed in its antenna repair, which found 37 violations on the routed wires and
could not place its diodes, because the rows had been filled before routing:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 37 antenna violations.
   [ERROR DPL-0036] Detailed placement failed.

So no routed database was written.
The next run (flow_1058) leaves the rows free until the fill step that follows routing and its
antenna repair, which restarts the flow from global routing.
