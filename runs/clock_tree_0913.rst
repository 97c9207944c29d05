Clock tree and global routing runs of 08:34 to 09:33
====================================================

These runs took the design from synthesis through the clock tree and global routing in a scratch
work folder at 8 threads, to try the trunk, the tree balancing and the routing reserves before
they went into the committed scripts.
They used the RTL of commit 4667890, in which synthesis had merged the per-unit reset registers
into one (fixed in 4b438b1), and an SDC with one line that the committed SDC took in afterwards
(``set_input_delay -clock clk 0.0 [get_ports scan_en]``, without which the floorplan check
stopped on 61 clock-gate enable pins).
The last global route used a copy of the flow's global-route script with congestion allowed, and
it was stopped during antenna repair, so no run reached detailed routing.

.. image:: cts_0913.png
   :width: 480
   :alt: Layout after the clock tree, not routed

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS / clk group / TNS (ns)
     - Hold WNS (ns)
     - CLK latency (skew)
     - Overflow
   * - placement
     - -0.511 / -0.51 / -33.1
     - not run
     - ideal
     - not run
   * - tree, no balancing
     - -0.530 / -0.52 / -11.8
     - +0.082
     - 1.0 to 4.7 ns (3.7)
     - not run
   * - trunk and balancing
     - -0.530 / -0.09 / -7.2
     - +0.057
     - 3.42 to 3.93 ns (0.52)
     - not run
   * - global route on the unbalanced tree, reserves 0.65 / 0.5
     -
     -
     -
     - 2,247 (Metal3 1,326), GRT-0116
   * - global route on the balanced tree, reserves 0.45 / 0.3
     -
     -
     -
     - 61, GRT-0116

The tree builder balances each gated branch on its own, so the engine gates and the SRAM clock
pins came out up to 1.7 ns apart.
``flow/post_cts.tcl`` now measures the mean latency below every root buffer and SRAM clock pin
and adds delay cells until each lies within 0.15 ns of the latest, which brought the spread from
3.7 ns to 0.52 ns and removed the hold cells that the skew had put on setup paths.
The insertion delay, 3.93 ns from the ``clk`` port to the latest sink, is over the 3.5 ns limit,
because the engine gate (about 0.6 ns) and the deep gated trees come on top of the 1.7 mm trunk.

The worst setup path was ``spi_cs_n`` to ``spi_miso`` at -0.53 ns (input pad 0.89 ns, one gate
0.39 ns, the three-state pad 3.8 ns into 5 pF).
Only the falling CS_N can turn the pad on through that gate, and it cannot, because the enable
register is held in reset while CS_N is high, so commit e832dd5 cuts only that arc with an
assertion behind it; these runs still had the arc.
After balancing the worst clk paths were -0.05 to -0.09 ns (``u_bq.accumulator_init``,
``u_lms.u_lane_1.product_sum``), and reset recovery was met at +0.36 ns.
The 61 overflowed global-route cells sit at the east ends of the lane SRAMs, which are flush with
the core edge and have tie cells and diodes at their end pins, and at the corridor mouth between
lanes 0 and 1.
Not checked: detailed routing, DRC, antennas after routing, and sign-off timing.
