ECO stage on flow_1039, run of 22:44
====================================

The ECO stage of commit a57673a (``make eco-gds``) in the build of flow_1039, from 22:44, 8
threads, and the whole sign-off of its layout (run signoff_0059). At a57673a ``make`` and
``make signoff`` ran the ECO stage and judged its layout; since sign-off reads 23 clock nets open
on it (below), the commit after it puts ``make signoff`` back on the base layout, and the ECO
stage stays outside it. The build's clone was checked out at a57673a. Synthesis to the final stage hash as in
the build. The commit changed the Makefile outside the GDS recipe, so the GDS stage's hash
changed while its recipe did not; the build's GDS stamp was renamed to the new hash by hand
instead of streaming and filling the same database again (about 80 minutes). Everything after
it ran by ``make``.

What the stage does
-------------------

* ``signoff run signoff/madanga.toml --only parasitics`` extracts the base layout
  (``build/flow/signoff_base``).
* ``flow/eco_base_drc.tcl`` runs the router's own check on the base layout's 6_final.odb.
* ``flow/eco.tcl`` (ECO_REPAIR = capture) reads the capture constraints with that extraction
  and puts an ``sg13g2_dlygate4sd1_1`` in front of each scan enable pin under ECO_HOLD_MARGIN
  (0.06 ns) of ``scan_en`` hold. It then routes again the nets of the repair and every net that
  holds a marker of the router's check, from their guides.
* The ORFS report stage, then the GDS with seal ring and fill as in the base flow.

ECO log
-------

.. code-block:: text

   eco_base_drc: 79 router markers on 6_final.odb      (78 Metal2 and 1 Metal4 spacing)
   [INFO FLW-0960] extracted              setup slow 0.980  fast 4.830  hold slow 0.271  fast 0.028 ns
   [INFO FLW-0973] scan_en hold 0.028 ns at u_core.u_lms.sum_input[32]$_DFF_PN0_/SCE: delay cell eco_scan_en_hold_1
   [INFO FLW-0974] 1 scan_en enable pins under 0.06 ns of hold get a delay cell
   [INFO FLW-0960] after capture hold repair setup slow 0.980  fast 4.830  hold slow 0.271  fast 0.078 ns
   [INFO FLW-0962] 1 new, 0 resized and 0 moved cells, 2 nets to route again
   [INFO FLW-0977] 79 router markers on the base layout, on 24 nets that are routed again
   detailed route: 803, 460, 401, 29, 13, 2, 2, 0 violations in eight passes (20 min)
   antennas: 0 net and 0 pin violations
   [INFO FLW-0965] 0 router markers after the ECO route
   [INFO FLW-0960] extracted after ECO    setup slow 0.980  fast 4.830  hold slow 0.271  fast 0.067 ns

The figures of FLW-0960 are the capture set's, on the flow's Liberty files and OpenRCX (the
flow reads the platform's copies of the cell and pad Liberty files, which read this path 0.03 ns
better than the kit's). The 24 nets are clock nets of the tree's non-default rule (trunk,
branch, tap and balance nets); the markers lie on their 0.4 um Metal2 wires where they jog by
0.24 um.

A first trial with the same files (run eco_2204, from 22:04) wrote the same 6_final.def and
6_final.v, line for line apart from the header.

On that trial's database, with its OpenRCX extraction at the two corners (an estimate, not
sign-off's extraction), ``scripts/capture_timing.tcl`` passed: capture hold +0.026 ns fast (at
an SRAM address pin), ``scan_en`` hold +0.056 ns fast.
