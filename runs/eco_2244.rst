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

Whole sign-off of the ECO layout (signoff_0059)
-----------------------------------------------

``signoff run signoff/madanga.toml -D results=build/flow/results/ihp-sg13g2/madanga/eco --record
--out build/signoff/madanga`` in the same build at a57673a, from 00:59, as ``make signoff`` ran
it at that commit.

.. code-block:: text

   FAIL  parasitics   0 of 3: 23 of 55918 loaded nets have no or partial parasitics
                      (clock_balance_net_559035, clock_branch_net_24_1, clock_branch_net_23_1,
                      clock_branch_net_23_0, clock_branch_net_22_1 and 18 more)
   FAIL  routing      4 of 9: opens: 23 of 56044 signal nets open, e.g. clock_branch_net_24_1
                      (clock_branch_24_2/A on Metal1 at 1279.970 859.745 um does not reach
                      clock_branch_24_1/X); Min_Area Metal2 12, Metal3 17, Metal4 2, Metal5 2,
                      all on clock branch nets
   FAIL  lvs          26 of 27: 23 opens, the same nets, each in 2 pieces
   FAIL  drc          3 of 7, 4664 s: M2.d 12, M3.d 17, M4.d 2, M5.d 2 (minimum area)
   PASS  design, size, placement, structure, antenna, bench, equiv, crossings, grid, electrical,
         slack, corners, coverage, clocks, constrained, sdc, exceptions, macros, gatesim, mutants,
         rtl, power, ir, goals
   figures: setup_slack_ns=0.039836 hold_slack_ns=0.027679 power_mw=57.418
   SIGNOFF FAIL madanga (not signed off): 24 passed; failed: routing, drc, lvs, parasitics;
   not applicable: lock, frozen, rebuilt, levels, faults, record

The five open nets that the report names are none of the 24 nets that the ECO routed again:
they are clock nets of the same rule next to them, whose wires the router reworked in its passes.
In ``clock_branch_net_24_1`` the ECO database lacks the Metal2 run at x = 1277.76 um from
y = 882.00 to 918.96 um, which the base layout has; the router's own markers did not show the
gap. Slack passed with setup +0.040 ns and hold +0.028 ns, but on parasitics that miss 23 nets.
The record it wrote to runs/signoff.csv in the build was not taken into the repository, which
keeps signoff_1737's.

The own checks that ``make signoff`` runs after sign-off ran in the same build (a57673a's
``make own-checks`` on this layout); their figures are not taken as results, since the layout
failed sign-off.

All 143 nets of the rule routed again (eco_0117)
------------------------------------------------

A scratch copy of ``flow/eco.tcl`` that routes again every net of the tree's non-default rule as
well (143 nets with the 24 marked ones) ran on the same base layout as the flow variant
``ecob`` (6 threads, from 01:17), with the extraction of ``build/flow/signoff_base``. The
selection is now the stage's own in ``flow/eco.tcl``, in the same code apart from the switch
that the scratch copy read from the environment.

.. code-block:: text

   [INFO FLW-0973] scan_en hold 0.028 ns at u_core.u_lms.sum_input[32]$_DFF_PN0_/SCE: delay cell eco_scan_en_hold_1
   [INFO FLW-0977] 79 router markers on the base layout, on 143 nets that are routed again
   detailed route: 1002, 251, 204, 114, 28, 24, 22, 22, 0 violations; after the antenna repair
                   43, 7, 12, 9, 9, 0
   [INFO FLW-0965] 0 router markers after the ECO route
   [INFO FLW-0960] extracted after ECO    setup slow 0.980  fast 4.829  hold slow 0.271  fast 0.066 ns

``signoff run signoff/madanga.toml -D results=build/flow/results/ihp-sg13g2/madanga/ecob --only
routing`` on its 6_1_fill.odb (copied as 6_final.odb; run ecob_routing):

.. code-block:: text

   PASS  routing      6 of 6 items passed, 485 s
   SIGNOFF PARTIAL madanga (not signed off): 1 passed

Sign-off's timing checks on the same database (``--only
parasitics,slack,clocks,electrical,antenna,placement``, run ecob_timing) and two of the own
checks on that run's extraction:

.. code-block:: text

   PASS  placement 3, antenna 1, parasitics 3, electrical 28, slack 63, clocks 30
   figures: setup_slack_ns=0.03981 hold_slack_ns=0.021729   (hold: shift, fast, scan_in[0] to
            u_core.u_pdm_fb.sample[15]/SCD; function-mode hold +0.066 ns fast)
   capture_timing.tcl   capture setup 0.916 ns slow, hold 0.248 ns slow, hold 0.024 ns fast
                        (u_core.u_bq.u_coef_ram.u_macro/A_ADDR[0]); scan_en hold 0.392 ns slow,
                        0.047 ns fast (u_core.u_spi.held_wdata[1]/SCE): every line PASS
   clock_tree.tcl       clock_latency_ns 3.246 limit 3.5 PASS, clock_skew_ns 0.935 limit 0.6 FAIL

On that extraction the capture miss is repaired and the clock figures are within 0.02 ns of the
base layout's (3.233 and 0.927 ns). That database has had no report stage, no GDS, no DRC, no LVS
and no whole sign-off: the session ended before they could run (about 80 minutes for the GDS and
85 for sign-off), so none of these figures stands for the layout.
