Full flow of commit af95864 from a clean checkout, run of 19:23
===============================================================

The flow part of ``make signoff`` (run signoff_1923) on a fresh clone of commit af95864, with an
empty build folder: synthesis to the GDS with seal ring and fill in one run of make, nothing
reused. 8 threads. A first start at 18:48 on commit 57246db stopped in global routing (two
Metal3 edges one track over capacity, GRT-0116); commit af95864 lowered the Metal3 reserve and
the run was started again from scratch.

.. code-block:: text

   3_place     scan: 7565 flops on 4 chains (1892, 1891, 1891, 1891), 62 TAP flops tied off
               Design area 1492828 um^2 55% utilization
   4_1_cts     [INFO FLW-0922] Trunk of 5 sg13g2_buf_16, 1688 um from the pad to the tap at (1275.1, 1178.3)
               [INFO FLW-0948] 5 clock gates get a buffer for their long output wire
               [INFO FLW-0946] 10 buffers added to split clock nets over a fanout of 8
               [INFO FLW-0942] 278 delay cells balance the branches below the tap
               [INFO FLW-0943] CLK latency 3.157 to 3.789 ns over 7495 sinks at the slow corner
               [INFO FLW-0947] 310 rebuffer cells taken out after the first setup repair
               [INFO RSZ-0032] Inserted 1592 hold buffers.
               worst slack max -0.960   tns max -45.087   worst slack min 0.034
   5_1_grt     repair_design ahead of the route: 44 slew, 6 capacitance; 2190 diodes at SRAM pins
               Metal2 27.32%  Metal3 25.07%  Metal4 9.86%  Metal5 9.66%
               Total  3069871  538473  17.54%  0 / 0 / 0
               antennas 14 -> 6 -> 2 -> 1 -> 0
   5_2_route   violations 32681 -> 15897 -> ... -> 0; antenna repair 37 -> 3 -> 0 nets
               [INFO ANT-0002] Found 0 net violations.   (41 min 22 s)
   6_report    finish__timing__setup__ws -10.5886   finish__timing__setup__tns -507.75
               finish__timing__hold__ws -1.54144    (flow SDC: microphone and scan inputs held
                                                      against CLK, which sign-off does not do)
   gds         kit fill of Activ, GatPoly and TopMetal, own metal fill

Against flow_1239 (commit d03106c), the buffered clock gates took the tree from 3.650-4.182 ns
to 3.157-3.789 ns (flow estimate), with 278 balancing cells instead of 440 and 1,592 hold
buffers instead of 2,191, and detailed routing took 41 minutes instead of 59. The worst setup
path is the same as in flow_1239 (``u_core.u_lms.host_busy`` to ``model_addr``, nets that detour
round the lane stack): the flow still repairs on placement estimates only.

.. image:: flow_1923.png
