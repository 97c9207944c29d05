Sign-off of flow_0127, run of 04:06
===================================

``signoff run signoff/madanga.toml --record --out build/signoff/madanga`` in the working
checkout beside the locked targets, on the layout of run flow_0127 and the files of commit
c3872b1, 04:06 to 05:00 (every check, in func, shift and bist at the slow, typical and fast
corners), then ``make own-checks``. The runs/signoff.csv rows of this run were written by
``--record``.

Verdict: ``SIGNOFF OPEN madanga (not signed off): 26 passed; open: slack, clocks, electrical;
not applicable: frozen, rebuilt, levels, faults, record``. Against signoff_1923 (23 passed),
drc, mutants and lock now pass, and the goals check passes the new die-area goal.

.. list-table:: Results
   :header-rows: 1

   * - Check
     - Result
   * - design, size, structure, equiv, rtl, bench, coverage, gatesim, mutants
     - pass (structure lists the 62 scan lockup latches; coverage lines 98.8%, branches 95.9%;
       gatesim 20 of 20; mutants 26 of 30 with the extra bench, 25 by the design's own bench)
   * - placement, macros, grid, antenna, parasitics, corners, routing, crossings, lvs
     - pass (routing: 0 violations, 4,085,167 um of wire, 437,379 vias; lvs 27 of 27)
   * - drc
     - pass, 0 violations (831 markers inside the pad black boxes, not counted, as before)
   * - power, ir
     - pass; full load 45.42 mW at the typical corner, 22.49 mW of it clock (flow_1923: 40.81
       and 18.00), SRAMs 2.17 mW from their Liberty views (an estimate), pads 1.01 mW; static
       drop VDD 0.40%, VSS 0.30% (limit 1.6%)
   * - lock, goals, sdc, constrained, exceptions
     - pass
   * - slack
     - open. Setup -13.946 ns slow (580 endpoints, -1,223 ns in all), -4.848 ns typical, on
       ``u_core.u_lms.host_busy`` to ``model_addr[2]`` (the nets round the model bank, review
       case K2). Hold -0.366 ns fast (201 endpoints, ``u_core.u_fir.blocked[22]`` to
       ``blocked_1[22]``), -0.395 ns slow (26, ``u_core.u_regs.host_wdata[1]`` to the biquad
       coefficient bank's ``A_DIN[1]``). Shift recovery -0.348 ns from ``rst_n`` (24 endpoints)
   * - clocks
     - open: clock-pin slew 631 ps at the typical corner at ``u_core.u_regs.host_req[2]``, 22 of
       7,689 pins over 150 ps
   * - electrical
     - open: 183 slews over their limit at the slow corner (worst 6.52 ns at
       ``u_core.u_lms.select_coef_model``), 82 capacitances (worst 650 fF at
       ``u_core.u_lms.u_lane_1.partial[27]``)

.. list-table:: Against signoff_1923
   :header-rows: 1

   * - Figure
     - signoff_1923
     - signoff_0406
   * - setup, slow
     - -12.58 ns, 509 endpoints
     - -13.95 ns, 580 endpoints
   * - hold, fast
     - -0.853 ns, 569 endpoints
     - -0.366 ns, 201 endpoints
   * - hold at SRAM inputs, slow
     - -0.80 ns, 46 pins
     - -0.40 ns, 26 endpoints
   * - shift recovery from ``rst_n``
     - -1.31 ns, 1,324 endpoints
     - -0.35 ns, 24 endpoints
   * - clock-pin slew, typical
     - 157 ps, 1 pin
     - 631 ps, 22 pins
   * - slews / capacitances over their limits, slow
     - 207 / 72
     - 183 / 82
   * - DRC
     - M2Fil.h 22.39%
     - clean
   * - full-load power
     - 40.81 mW
     - 45.42 mW

Hold and the test-mode resets improved where the tree stage now repairs them (lockup latches on
the scan links, repair on the shift, capture and bist constraints). Setup is worse and remains
a placement problem. The clock-pin slew misses are far sinks of the small ungated branches
(register file, output stage, clock and reset), whose routed wires are far longer than the tree
stage's estimates, and the branches of ``sg13g2_buf_16`` raise clock power by 4.5 mW.

.. list-table:: Own checks (make own-checks, 05:01 on)
   :header-rows: 1

   * - Check
     - Result
   * - four_state, check_scan
     - pass (check_scan: four chains, 62 lockup latches, each on its launching clock)
   * - scan_shift (final netlist, no delays)
     - pass, every bit of 1,892 + 3 x 1,891 (38, 15, 6 and 3 latches)
   * - clock_tree
     - fail: late insertion 2.136 to 3.970 ns at the slow corner (nominal 2.034 to 3.781 ns),
       skew 1.992 ns (0.094 ns of common-path pessimism removed), clock-pin slew 0.746 ns slow and
       0.633 ns typical at ``u_core.u_regs.host_req[2]``; tree slew 1.205 ns at
       ``clkbuf_leaf_split_699118/A``. flow_1923: 2.825 to 4.908 ns, skew 2.311 ns
   * - capture_timing
     - fail: setup -0.399 ns slow (``rst_n`` to ``u_core.u_fir.blocker[77]``), hold -0.460 ns
       slow (biquad coefficient bank ``A_DIN[1]``) and -0.380 ns fast; flow_1923: -1.377,
       -0.866, -0.894 ns
   * - tm2_spacing, utilization
     - 0 violations; 55.03% (52% at the start)
   * - power_ratio
     - fail: idle 20.33% of full load (standard cells 8.589 of 42.239 mW, typical corner; flow_1923:
       15.78%); fixed filters 29.68% (estimate), pass. The branches of ``sg13g2_buf_16`` on the
       ungated part of the tree run in idle

.. image:: flow_0127_clock.png
