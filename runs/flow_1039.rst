Layout of commit 98f727a, run of 10:39
======================================

``make gds`` in a fresh clone of commit 3645924 with an empty build folder, 8 threads, from
10:39. Synthesis, floorplan, placement and the tree stage ran there. The global-route stage crashed
three times in the router's pin access (below), and the layout goes on from the tree stage in a
scratch build with the global-route hook of commit 98f727a, which no longer swaps or adds buffers
after the repair. The commits between 3645924 and 98f727a change the global-route hook, records,
documents, the bench and the sign-off configuration, so every stage up to the tree hashes as in
the clean build, and ``make`` at 98f727a rebuilds this layout. Sign-off ran on it in the same build at later
commits, which change no stage's inputs (below).

What changed against flow_1827: STATUS LMS_RUNNING through the last FxLMS pass (RTL, commits
34d044c and 3645924), ``scan_en`` timed as a tester input in the capture constraints, which the
tree stage's test-mode repair reads (338fd4e), and the global-route hook (98f727a).

Flow
----

.. code-block:: text

   3_3_place_gp  [INFO FLW-0985] fence: 43545 cells read by one unit, 431 shared, 17898 for the fences
                 [INFO FLW-0971] scan: 62 domain crossings (28, 26, 3, 5) and 62 lockup latches (28, 26, 3, 5)
   4_1_cts       [INFO FLW-0942] 84 delay cells balance the branches below the tap
                 [INFO FLW-0943] CLK latency 3.058 to 3.840 ns over 7554 sinks at the slow corner
                 [INFO FLW-0951] capture before  setup slow -0.162  hold slow 0.106  setup fast 4.071  hold fast 0.100 ns
                 [INFO FLW-0951] capture after   setup slow  0.008  hold slow 0.106  setup fast 4.071  hold fast 0.100 ns
                 [INFO FLW-0951] func after bist setup slow -2.427  hold slow 0.106  setup fast 2.315  hold fast 0.100 ns
   5_1_grt       first route: no overflow (Metal2 27.09%, Metal3 23.81%), 4,670,157 um
                 repair_design 245 buffers in 230 nets, incremental route
                 setup repair -0.232 ns (6 endpoints, TNS -1.2 ns), 55 hold buffers
                 after the hook: setup -0.831 ns, hold 0.098 ns (stage estimate)
   5_2_route     0 violations; antenna repair rounds 42 -> 2 -> 0 nets; 90 min alone, 3,663,505 um
   6_report      finish__timing__setup__ws 0.086   finish__timing__hold__ws 0.052   58,391 cells, 1,023,560 um2

The tree stage's function-mode setup (-2.427 ns on placement estimates) is the enable of the
register file's clock gate, which stands at the CLK tap 860 um from its driver
(``u_core.u_regs.u_clock_gate.u_cell/GATE``); the repair at global route, on global-route
parasitics, took the design to -0.232 ns with other endpoints worst.

The crashes
-----------

The global-route stage of 3645924 swapped four ``sg13g2_buf_1`` (``fanout10042``,
``fanout10083``, ``fanout10062``, ``rebuffer10472``) for ``sg13g2_buf_8`` after the repair and
legalized them inside an incremental route. OpenROAD then stopped at ``global_route
-end_incremental``:

.. code-block:: text

   Signal 11 received
    3# drt::FlexGCWorker::Impl::initDesign(drt::frDesign const*, bool)
    4# drt::FlexGCWorker::Impl::initPA0(drt::frDesign const*)
    ...
    8# drt::FlexPA::genInstRowPattern(std::vector<drt::frInst*, ...>&)

With the swaps ahead of the incremental route (ffe80b9), as in flow_1827, and again with that
route on one thread (523c10c), it stopped at the same command. Each attempt cost the 30 minutes of
the stage's repair before the hook. The router keeps its pin access alive and recomputes the rows
of moved cells; flow_1827's stage passed the same sequence on other cells. A scratch build with
the hook's swaps and splits taken out passed, and became this layout (commit 98f727a); the code
is kept as ``flow/grt_limit_buffers.tcl``, outside the flow. Without it the global-route estimate
lists nets over their limits that the hook used to mend: apart from the output pads, BIST data inputs of the model bank and of lane 0's history bank at up to 0.69 ns against 0.60 ns (``A_BIST_DIN``, stage estimate). Sign-off's extraction passes every one of them (below).

Sign-off checks (pre_gds, pre_gds2)
-----------------------------------

Sign-off's timing, electrical, clock, power and IR checks ran on the layout before the GDS was
written (run pre_gds, ``signoff run --only parasitics,corners,slack,electrical,clocks,power,ir,sdc,
constrained,exceptions`` at commit 98f727a):

.. code-block:: text

   PASS  parasitics   3 of 3      PASS  corners      15 of 15
   PASS  slack        63 of 63    PASS  clocks       30 of 30
   FAIL  electrical   28 of 29
           fail pending/slew/*: nothing fails under the pending row madanga:electrical:slew/*: remove the row
   PASS  power        4 of 4
           note: activity is counted from 1.87522e+06 to 6.25034e+06 ns of the run's 6.46147e+06
   PASS  sdc 34 of 34, constrained 26 of 26, exceptions 3 of 3
   figures: power_mw=57.522 setup_slack_ns=0.039822 hold_slack_ns=0.030689 ir_drop_pct 0.449

Every electrical item passes: the slew miss at the model bank's ``A_BIST_ADDR[7]`` of
signoff_1827 is gone without the hook's buffers, since this placement puts that net's driver
elsewhere. The pending row came out in commit 104cc09.

.. list-table::
   :header-rows: 1

   * - Figure
     - flow_1827 (signoff_1827)
     - flow_1039 (pre_gds)
   * - setup slack, worst (slow, func and bist)
     - +0.040 ns
     - +0.040 ns
   * - hold slack, worst
     - +0.014 ns (shift, fast, ``spi_cs_n`` removal)
     - +0.031 ns (shift, fast)
   * - hold slack, function mode (fast)
     - +0.084 ns
     - +0.078 ns
   * - electrical
     - one SRAM pin over (0.79 ns against 0.595 ns)
     - met
   * - full-load power, typical
     - 41.04 mW (whole run)
     - 57.52 mW (frames 180 to 600)
   * - static IR drop, worse rail
     - 0.32%
     - 0.45%

Own checks on the same layout and on pre_gds's parasitics (the commands of ``make own-checks``,
run one by one beside the GDS stage):

.. code-block:: text

   four_state.sh        FOUR-STATE PASS
   check_scan.tcl       check_scan: all passed (62 lockup latches, 61 clock gates)
   scan_shift.sh        passed (Verilator, the final netlist)
   utilization.tcl      utilization_pct 54.94 start target 52 (+2.94 points)
   clock_tree.tcl       slow: late insertion 2.505 to 3.233 ns, skew 0.927 ns (late 3.233, early 2.211,
                        common-path pessimism 0.095), sink slew 0.121 ns
   capture_timing.tcl   capture_setup_slack_slow_ns 0.916 PASS, capture_hold_slack_slow_ns 0.248 PASS
                        capture_hold_slack_fast_ns -0.001 FAIL (u_core.u_lms.sum_input[32]/SCE)
                        capture_scan_en_setup_slack_slow_ns 23.885 PASS
                        capture_scan_en_hold_slack_fast_ns -0.001 FAIL (u_core.u_lms.sum_input[32]/SCE)
   power_ratio.py       standard cells: full load 50.821 mW, fixed 21.333 mW, idle 8.338 mW
                        idle_cell_power_pct 16.41 limit 15 FAIL
                        fixed_power_pct 37.83 limit 60 PASS (estimate)

The power ratios divide pre_gds's full load by sign-off power runs on ``test=fixed,seed=2``
(22.258 mW, from 729,350 to 1,151,260 ns) and ``test=idle,seed=3`` (8.912 mW, from 163 to
321,512 ns), each over its window. Timed as a tester input, ``scan_en`` misses hold in capture by
1 ps at the fast corner on one scan flop; the tree stage repaired capture on placement estimates
only, and the global-route repair reads function constraints alone. It stays in signoff/pending
with its figure. The skew rose from 0.806 to 0.927 ns on the same tree code.

The other checks that need no GDS ran as a second run (pre_gds2, ``signoff run --only gatesim,
size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,goals``):

.. code-block:: text

   PASS  size 2 of 2, placement 3 of 3, structure 7 of 7, crossings 16 of 16, equiv 6 of 6,
         grid 11 of 11, antenna 1 of 1, macros 15 of 15, rtl 6 of 6
   PASS  gatesim      20 of 20 items passed, 607 s
   PASS  routing      6 of 6 items passed, 632 s
   ERROR goals        1 of 3 items passed
           error bench_max_lms_pass_cycles: this run measured no figure bench_max_lms_pass_cycles
   figures: synth_cells=61306 cell_area_um2=1.0236e+06 wire_length_um=3.6635e+06

The goals need the bench's figures, which an ``--only`` run without the bench does not have; the
bench gives 790 and 37 cycles (``make bench`` at commit 87af668, where lock, design, bench,
coverage and mutants pass on the same RTL and bench). The GDS stage's metal fill (``scripts/metal_fill.drc``, one thread) ran for about 45 minutes, and the
stage ended at 16:17. The own TopMetal2 check then passed on the GDS (``tm2_spacing_violations 0
limit 0 PASS``), and sign-off's DRC and LVS on it ran as run gds_checks (``--only drc,lvs``):

.. code-block:: text

   PASS  lvs          27 of 27 items passed, 1659 s

Its DRC stopped with the session; the whole sign-off below ran it in full.

Whole sign-off (signoff_1737)
-----------------------------

``signoff run signoff/madanga.toml --record --out build/signoff/madanga`` in the build of this
layout at commit 9a53e33, from 17:37. At that commit every stage of ``make gds`` hashes as in the
build (synthesis to GDS stamps unchanged), so this is the sign-off step of ``make signoff`` after
``make gds``; the clone has no lock beside it, which is why lock does not apply.

.. code-block:: text

   PASS  design 14, size 2, structure 7, equiv 6, placement 3, bench 15, antenna 1, grid 11,
         crossings 16, parasitics 3, electrical 28, corners 15, coverage 3, slack 63, macros 15,
         clocks 30, constrained 26, exceptions 3, sdc 34, gatesim 20, routing 6, mutants 2,
         rtl 6, power 4, ir 2, lvs 27, goals 3
   PASS  drc          3 of 3 items passed, 4946 s   (863 KLayout rules, density; 0 markers)
   N/A   lock, frozen, rebuilt, levels, faults, record
   figures: synth_cells=61306 cell_area_um2=1.0236e+06 wire_length_um=3.6635e+06
            power_mw=57.522 setup_slack_ns=0.039822 hold_slack_ns=0.030689
   SIGNOFF PASS madanga: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The figures equal pre_gds's and pre_gds2's, as they must on the same layout. runs/signoff.csv is
this run's record. The lock check passes in ``make bench`` in the working checkout (run
bench_1908).

Own checks after it (``make own-checks`` in the same build, run own_1900, on signoff_1737's
parasitics):

.. code-block:: text

   four_state.sh        FOUR-STATE PASS
   check_scan.tcl       check_scan: all passed
   scan_shift.sh        PASS scan shift at 25 MHz, chain:bits right/checked 0:1892/1892 (28 latches)
                        1:1891/1891 (26 latches) 2:1891/1891 (3 latches) 3:1891/1891 (5 latches)
   clock_tree.tcl       clock_latency_ns 3.233 limit 3.5 PASS
                        clock_skew_ns 0.927 limit 0.6 FAIL
   capture_timing.tcl   capture_setup_slack_slow_ns 0.916 PASS, capture_hold_slack_slow_ns 0.248 PASS
                        capture_setup_slack_fast_ns 4.801 PASS
                        capture_hold_slack_fast_ns -0.001 FAIL (u_core.u_lms.sum_input[32]/SCE)
                        capture_scan_en_setup_slack_slow_ns 23.885 PASS, _fast_ns 27.569 PASS
                        capture_scan_en_hold_slack_slow_ns 0.352 PASS
                        capture_scan_en_hold_slack_fast_ns -0.001 FAIL (u_core.u_lms.sum_input[32]/SCE)
   tm2_spacing.py       tm2_spacing_violations 0 limit 0 PASS (236 TopMetal2 shapes)
   utilization.tcl      utilization_pct 54.94 start target 52 (+2.94 points)
   power_ratio.py       standard cells: full load 50.821 mW, fixed 21.333 mW, idle 8.338 mW
                        (power_fixed 22.258 mW and power_idle 8.912 mW over their windows)
                        idle_cell_power_pct 16.41 limit 15 FAIL
                        fixed_power_pct 37.83 limit 60 PASS (estimate)

``make own-checks`` ends with exit 2, as it must with three checks failing (clock_tree.tcl,
capture_timing.tcl, power_ratio.py).

Views (views_1900)
------------------

``make views`` in the same build after signoff_1737 wrote all 15 files and the manifest (commit
f2d3393 in the manifest; the one changed tracked file is runs/signoff.csv, which the sign-off run
had rewritten). ``scripts/liberty_arcs.py`` reads the three Liberty views for the arc table of the
integration notes, for example SCLK to MISO at 5 pF: 6.39 to 6.64 ns (slow), 3.75 to 4.06 ns
(typical), 2.48 to 2.77 ns (fast). The pad table is the same as flow_0737's.

ECO trials
----------

The capture miss was tried by ECO on this layout (runs eco_1750, eco_1817 and eco_1834). The
repair placed its one delay cell, but the ECO route did not end clean; see runs/eco_1834.rst.

