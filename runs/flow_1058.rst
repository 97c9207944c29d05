First routed layout, run of 10:58
=================================

``make gds`` took commit 64bda8b from global routing on, with the rows filled only after routing
(run flow_1003 had stopped in the router's antenna repair).
It is the first routed layout of the chip.
The GDS step (stream, seal ring, metal fill) was still running when this record was written, and
no sign-off check has read the layout yet.

.. code-block:: text

   5_1_grt   Total  2766206  512166  18.52%  0 / 0 / 0
   5_2_route [INFO DRT-0199]   Number of violations = 0.
             [INFO GRT-0012] Found 35 antenna violations.   (then 3, then 2)
             [INFO ANT-0002] Found 0 net violations.
   6_report  wns max -11.07   tns max -5078.85
             hold7662/X   2.51   3.69   -1.18 (VIOLATED)

Routing is clean by the router's own check and by check_antennas.
Timing is not.
The worst path runs from ``u_core.u_regs.host_req[1]`` to ``u_core.u_lms.model_addr[5]``
across the die through ``sg13g2_buf_1`` and ``inv_1`` cells that drive 0.3 to 0.45 pF of routed
wire, with slews of 2 to 6 ns.
Placement repair had sized these nets on estimated wires, and the flow skips repair after global
routing (SKIP_INCREMENTAL_REPAIR = 1, to save run time), so nothing resized them once the real
wire lengths were known.
The next run must repair after global routing (repair_design and repair_timing on global-route
parasitics), and the host bus between the register file and the FxLMS engine wants a register
stage near the engine.

.. list-table:: Before and after the route
   :header-rows: 1

   * - Figure
     - after the tree (flow_1003)
     - after routing (flow_1058)
   * - setup WNS / TNS (ns)
     - -0.122 / -2.8
     - -11.07 / -5,079
   * - hold WNS (ns)
     - +0.055
     - -1.18
   * - router markers
     - not run
     - 0
   * - antenna violations
     - 0 after global route
     - 0

Not checked: DRC and LVS with the kit's decks, the whole sign-off run, parasitic extraction,
power and IR drop, and the project's own scripts on this layout.
