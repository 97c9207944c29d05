ECO trials on flow_1039: scan_en hold in scan capture
=====================================================

The only timing miss of flow_1039 is ``scan_en`` hold in the scan capture set at the fast
corner, -0.001 ns at ``u_core.u_lms.sum_input[32]``/SCE (``scripts/capture_timing.tcl`` on
sign-off's extraction of run pre_gds). A query of the same session listed every ``scan_en`` hold
path under 0.1 ns: 42 endpoints at the fast corner, none at the slow one, and only this one
under 0.044 ns. Every one ends on an SCE pin.

The ECO stage (``flow/eco.tcl``, ``make eco``) has a capture repair: it reads the capture
constraints with sign-off's parasitics of the base layout and puts an ``sg13g2_dlygate4sd1_1``
in front of each enable pin whose ``scan_en`` hold slack is under ECO_HOLD_MARGIN. ``scan_en``
is held by case analysis in func, shift and bist, so the cell changes no other mode's timing.
The trials ran in the build of flow_1039 (commit 9a53e33 with the ECO files of the working
tree, 8 threads) on sign-off's extraction of that layout.

.. code-block:: text

   run       margin  cells  route                                         result
   eco_1750  0.06    1      three passes at 556, 554 and 555 markers      stopped by hand in the
                            (Metal1 172, Metal2 322, Metal3 47, Metal4 9,   fourth pass
                            Metal5 1 spacing; 2 to 3 shorts)
   eco_1817  0.06    1      three passes only (-droute_end_iter 3):       database written for
                            report of 93 markers, 8 of them shorts          the report
   eco_1834  0.06    1      tree's non-default rule taken off 143 nets    stopped by hand in the
                            (scratch change): 84, 82, 82 markers            fourth pass
                            (Metal2 78 spacing and 3 shorts, Metal4 1)

In every trial the repair itself did what it should:

.. code-block:: text

   [INFO FLW-0960] extracted              setup slow 0.980  fast 4.830  hold slow 0.271  fast 0.028 ns
   [INFO FLW-0973] scan_en hold 0.028 ns at u_core.u_lms.sum_input[32]$_DFF_PN0_/SCE: delay cell eco_scan_en_hold_1
   [INFO FLW-0974] 1 scan_en enable pins under 0.06 ns of hold get a delay cell
   [INFO FLW-0960] after capture hold repair setup slow 0.980  fast 4.830  hold slow 0.271  fast 0.078 ns
   [INFO FLW-0962] 1 new, 0 resized and 0 moved cells, 2 nets to route again

The session reads the worst path at 0.028 ns where ``capture_timing.tcl`` reads -0.001 ns: the
flow loads the platform's copies of the cell and pad Liberty files, which differ from the kit's
files that the own check and sign-off read. The margin of 0.06 ns is twice that offset; at 0.03
ns the first, stopped trial chose the same single cell.

The route did not stay with the two nets. In eco_1817 the shorts lay between clock branch nets
and signal or supply nets (``clock_branch_net_21_0`` with ``net8400`` on Metal2,
``clock_branch_net_17_0`` with VSS on Metal4, ``clock_branch_net_24_0`` with
``u_core.u_out.gain_shift[2]``), none of them on the nets of the ECO. The router's own checker
(``drt::check_drc`` on flow_1039's 6_final.odb, with no ECO) already reads 79 Metal2 spacing
markers on that layout, each on a single clock net (``clock_branch_net_2_2``,
``clknet_leaf_split_448968`` and others), although the routing stage ended with none. The same check
reads the same 79 markers on ``5_2_route.odb``, the database that the routing step wrote, whose
log ends with 0 violations, and on ``5_3_fillcell.odb`` (run drc_1927): the markers appear when
the router reads its own routed wires back from the database. An ECO route works on every
region that holds a marker, and there it made shorts. Sign-off's DRC, on
the kit's deck, is the judge of the base layout's geometry (run signoff_1737).

Nothing of these trials is in the signed layout. ``flow/eco.tcl`` keeps the capture repair
(ECO_REPAIR = capture, the default of ``flow/eco.mk``) and ``make eco`` stays outside
``make signoff``; the taking off of the non-default rule was not kept.

Since commit a57673a the ECO stage routes again, from their guides, the nets on which the
router's check of the base layout reads markers. Its route on flow_1039 then ended with 0
router markers, but sign-off's routing check read 23 clock nets open on the result (runs eco_2244
and signoff_0059, runs/eco_2244.rst), and the stage stays outside ``make signoff``.
