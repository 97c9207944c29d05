Flow from placement with the scripted clock level, run of 01:27
===============================================================

The flow in the working build, from placement to the GDS with seal ring and fill: placement and
the tree stage on the content of commit 2659663, global and detailed routing on 98cb501 (a
comment in the global-route settings), the GDS on 461b4dd (new make targets in the Makefile,
which the GDS stage hashes). Synthesis and the floorplan were those of af95864, whose stage
hashes were unchanged, so the stages ran as ``make`` reran them after each change of content. 8 threads, on a machine
shared with other runs. Stage times: placement 20 min, tree 10 min, global route 13 min, detailed
route 56 min, GDS about 45 min.

What changed against flow_1923:

* Scan chains stitched by clock-gate domain with a lockup latch on each crossing (62 crossings,
  62 latches, against 3,160 unlatched crossings).
* The level between the tap and the engine gates built by script: the nine engine gates at the
  tap, a branch of four ``sg13g2_buf_16`` from each gate to its engine's sink centroid, one
  ungated branch for each unit, tap buffers of at most eight branches, balancing cells at each
  branch's first buffer.
* Balancing and repair after the tree on the scaled wire values, a buffer after the delay cells
  at SRAM clock pins, leaves split where a sink sees over 120 ps.
* Repair of shift, capture and bist on their own constraints after the function repair.
* Metal2 fill bars along the routing tracks.

.. code-block:: text

   3_place     [INFO FLW-0906] scan: 7565 flops in 63 clock domains on 4 chains (1892, 1891, 1891, 1891)
               [INFO FLW-0971] scan: 62 domain crossings (38, 15, 6, 3) and 62 lockup latches
   4_1_cts     [INFO FLW-0922] Trunk of 5 sg13g2_buf_16, 1688 um from the pad to the tap, 24 branches
               [INFO FLW-0950] 91 clock nets split for slew at their far sinks
               [INFO FLW-0942] 120 delay cells balance the branches below the tap
               [INFO FLW-0949] 11 SRAM clock inputs get a buffer after their delay cells
               [INFO FLW-0943] CLK latency 3.198 to 3.975 ns over 7556 sinks at the slow corner
               [INFO FLW-0951] shift before  setup slow -2.764  hold slow -0.565  hold fast -0.316 ns
               [INFO FLW-0951] shift after   setup slow -0.487  hold slow  0.101  hold fast  0.101 ns
               [INFO FLW-0951] capture after setup slow  0.007  hold slow  0.101  hold fast  0.101 ns
               [INFO FLW-0951] func after bist  setup slow -0.967  hold slow 0.101  hold fast 0.101 ns
   5_1_grt     repair_design ahead of the route: 53 slews, 6 capacitances; 2190 diodes at SRAM pins
               Metal2 28.52%  Metal3 25.63%  Metal4 10.99%  Metal5 10.82%
               Total  3069871  568729  18.53%  0 / 0 / 0   wire 5,288,212 um (flow_1923: 5,059,879)
               antennas 244 -> 94 -> 10 -> 5 -> 0
               worst slack -16.83 ns, TNS -3,223.5 ns (flow_1923: -16.12, -2,445.5)
   5_2_route   violations 35234 -> ... -> 0 (56 min 27 s, with antenna rounds)
   6_report    finish__timing__setup__ws -11.79   finish__timing__setup__tns -895.2
               finish__timing__hold__ws  -0.679   finish__timing__hold__tns  -93.6
               (flow_1923: -10.59, -507.75, -1.54)

The tree stage's own estimate of the CLK latency (3.20 to 3.98 ns) is on scaled wire values,
where flow_1923's (3.16 to 3.79 ns) was on the platform's, so the two do not compare. The tree
was judged at global route in a trial on the placed design of af95864 before this run: sink
arrivals 2.95 to 4.66 ns late, branch means 3.55 to 4.26 ns, with three small ungated branches
(register file, output stage, clock and reset) whose far sinks read 0.63 to 0.66 ns of slew on
global-route wires where the placement estimate read under 0.12 ns.

Setup is worse than in flow_1923 at global route and after routing. The worst paths are still
the FxLMS controller's nets that route round the model bank (see runs/paths_1923.txt and
review case K2); the stitched scan wire is 38% longer and global-route wire 4.5% longer, and the
flow still repairs on placement estimates only.

A second global route of the same tree with the stock repair on global-route parasitics
(repair_design and setup repair, hold repair left out by a margin of -10 ns) was run beside this
one in a scratch folder. It stopped after 36 minutes with GRT-0116: the incremental route after
repair_design ended with congestion, as the measurements in flow/route.mk predict.

.. image:: flow_0127_clock.png
