Full flow of commit d03106c, run of 12:39
=========================================

``make gds`` from synthesis to the GDS with seal ring and fill. The run was stopped and started
again from the stage that had changed, each time for a cause read in its logs (the commits
between b3e9951 and d03106c): the tree stage three times (clock latency, rebuffer chains) and
global routing twice (incremental route, overflow). Every stage of the result was built from the
files of commit d03106c. 8 threads; detailed routing took 59 minutes, shared with a CI run.

.. code-block:: text

   3_place     utilization 54.95% (scripts/utilization.tcl)
   4_1_cts     [INFO FLW-0946] 5 clock buffers over a fanout of 8 split
               [INFO FLW-0940] 80 branches below the tap, latest mean latency 3.934 ns
               [INFO FLW-0942] 440 delay cells balance the branches below the tap
               [INFO FLW-0943] CLK latency 3.650 to 4.182 ns over 7495 sinks at the slow corner
               [INFO FLW-0947] 323 rebuffer cells taken out after the first setup repair
               [INFO RSZ-0032] Inserted 2191 hold buffers.
               worst slack max -1.100   tns max -47.034   worst slack min -0.041
   5_1_grt     repair_design ahead of the route: 219 slew, 30 fanout, 9 capacitance
               Total  3006910  543737  18.08%  0 / 0 / 0
               antennas 13 -> 7 -> 1 -> 1 -> 0
   5_2_route   violations 30580 -> 14417 -> ... -> 0; antenna repair 8 -> 3 -> 0 nets
   6_report    wns max -9.42   tns max -459.94   hold -1.48
   gds         kit fill of Activ, GatPoly and TopMetal (26 min, 15 GB), own metal fill (4 min)

Routing is clean for the router and for antennas, with no overflow. Timing after extraction is
far better in total than flow_1058 (TNS -460 against -5,079 ns) but not in its worst path:
``u_core.u_lms.host_busy`` to ``model_addr[3]`` runs through ``nor2_1``, ``nand2_2`` and
``nor2_2`` cells that drive 0.29 to 0.43 pF of routed wire with 2.5 to 3.7 ns slews (-9.42 ns).
These nets join cells on both sides of the lane stack, which no signal can cross from north
to south (design review, R10), so the routes detour round it and the estimates of placement,
even scaled to the extracted capacitance, judged them short. Only a repair on global-route or
extracted parasitics sees them: the stage's own repair after global routing did not finish (its
incremental route was still running after 18 minutes), and the repair on the extracted layout
stopped in detailed routing on a copy of flow_1058 (DRT-1010).

The CLK tree is later than the architecture's 2.5 ns budget: 0.95 ns to the tap, about 0.9 ns
of tree to the gates spread over the die, 0.3 to 0.7 ns of gate, and up to 1.9 ns of tree
behind the FxLMS controller's gate, whose 915 registers spread over the lane stack. The flow's
report reads a setup skew of 3.05 ns between a biquad register (4.42 ns) and a section gate's
clock pin (1.42 ns).

.. image:: flow_1239.png
