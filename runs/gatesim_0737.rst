Scan capture and memory BIST on the final netlist of flow_0737
==============================================================

The same scripts and benches as in runs/gatesim_1923.rst, run on the routed netlist of flow_0737
(commit 284b58c, ``6_final.v``), with the delays written from ``6_final.odb`` and the extracted
parasitics of signoff_0737, one corner per session. Zero-delay runs use Verilator with two
threads, runs with delays use Icarus Verilog with one.

With the layout's delays the scan chains now shift and capture correctly at both corners. In
flow_1923 they lost bits at the links that missed hold in shift mode, and signoff_0737 reports
no hold miss on a chain link.

Scan
----

The chain trace finds the lengths of the flow's stitch report, with the lockup latches on the
crossings between clock-gate domains and no inverter.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Lockup latches
     - Buffers on the links
     - Head
     - Tail
   * - 0
     - 1,892
     - 28
     - 83
     - ``u_core.u_pdm_fb.comb_high_delay[16]``
     - ``u_core.u_bq.section_state[13].state1_value[21]``
   * - 1
     - 1,891
     - 26
     - 125
     - ``u_core.u_lms.u_lane_2.gate_enable``
     - ``u_core.u_bq.section_state[2].state1_value[36]``
   * - 2
     - 1,891
     - 2
     - 71
     - ``u_core.u_fir.ring[765]``
     - ``u_core.u_lms.bus_hist_wdata[35]``
   * - 3
     - 1,891
     - 6
     - 151
     - ``u_core.u_fir.ring[757]``
     - ``u_core.u_lms.u_lane_2.hist_wdata_q[45]``

.. list-table::
   :header-rows: 1

   * - Run
     - Patterns
     - Bits compared
     - Mismatches
     - Time
   * - zero delay (Verilator)
     - 32
     - 242,080
     - 0
     - simulation 13 s
   * - slow corner (Icarus, SDF)
     - 2 (patterns 0 and 1)
     - 15,130
     - 0
     - 1,546 s with the annotation
   * - fast corner (Icarus, SDF)
     - 2 (patterns 0 and 1)
     - 15,130
     - 0
     - 1,417 s with the annotation

The SDF writer leaves out 4,559 interconnect arcs and 8 cells that Icarus cannot take, and about
120,000 interconnect delays under 10 ps. Only two patterns ran with delays, for the time that
Icarus takes; the other 30 were not simulated with delays.

Memory BIST
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - FAIL bits read
     - Expected
   * - zero delay
     - 00000000
     - 00000000
   * - zero delay, one stuck cell in memory 3 (lane 0's history bank)
     - 00001000
     - 00001000
   * - slow corner (Icarus, SDF)
     - 00000000
     - 00000000 (650 s with the annotation)
   * - fast corner (Icarus, SDF)
     - 00000000
     - 00000000 (607 s with the annotation)

The stuck-cell run was not repeated with delays.

.. code-block:: text

   R=build/flow/results/ihp-sg13g2/madanga/base P=build/signoff/madanga/parasitics
   scripts/scan_capture.sh $R/6_final.v
   scripts/scan_capture.sh -c slow -d $R/6_final.odb -p $P/slow_1p08V_125C.spef -n 2 $R/6_final.v
   scripts/scan_capture.sh -c fast -d $R/6_final.odb -p $P/fast_1p32V_m40C.spef -n 2 $R/6_final.v
   scripts/mbist_gate.sh $R/6_final.v
   scripts/mbist_gate.sh -s 3 $R/6_final.v
   scripts/mbist_gate.sh -c slow -d $R/6_final.odb -p $P/slow_1p08V_125C.spef $R/6_final.v
   scripts/mbist_gate.sh -c fast -d $R/6_final.odb -p $P/fast_1p32V_m40C.spef $R/6_final.v
