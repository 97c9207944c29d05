Idle power of flow_1923 along the CLK tree, run of 01:15
========================================================

The idle ratio of signoff_1923 is 15.78% (5.946 of 37.688 mW of standard cells, typical
corner) against 15%.
``scripts/idle_breakdown.tcl`` splits that idle power along the CLK tree, reading the final
layout of flow_1923 (``6_final.odb``), the typical SPEF of signoff_1923 and the activity of
sign-off's ``test=idle`` run (``power_idle``, 0.3215 ms), turned into SAIF by
``scripts/activity_saif.py``.
It loads the design as ``scripts/power_report.tcl`` does, walks the tree from the ``clk`` pad
through buffers, inverters, delay cells and clock gates, and gives every instance to one group.
Its total is OpenSTA's to within 0.1%, and it agrees with ``make power`` (6.521 mW in all,
5.946 mW of standard cells).

.. code-block:: text

   POWER_CORNER=typ_1p20V_25C POWER_WORKLOAD=test=idle POWER_ODB=.../6_final.odb \
   POWER_SPEF=.../typ_1p20V_25C.spef POWER_SAIF=idle.saif POWER_SDC=sdc/madanga_func.sdc \
   POWER_TEXT=idle_typ_breakdown.txt openroad -no_init -no_splash -exit scripts/idle_breakdown.tcl

   idle_breakdown test=idle typ_1p20V_25C: 5.946 mW of standard cells, 6.521 mW in all

Breakdown
---------

.. list-table:: test=idle, typical corner, flow_1923 and signoff_1923 (mW)
   :header-rows: 1

   * - Group
     - Cells
     - Internal
     - Switching
     - Total
     - Share of cells
   * - trunk (``clock_trunk_*``)
     - 5
     - 0.101
     - 0.069
     - 0.170
     - 2.9%
   * - tree above the gates (``clkbuf_*``, ``clkload*``)
     - 120
     - 1.939
     - 1.751
     - 3.690
     - 62.1%
   * - clock gates
     - 61
     - 0.129
     - 0.000
     - 0.129
     - 2.2%
   * - balancing cells above the gates
     - 9
     - 0.031
     - 0.011
     - 0.041
     - 0.7%
   * - tree and balancing cells below the gates
     - 1,926
     - 0.032
     - 0.016
     - 0.050
     - 0.8%
   * - registers straight on CLK
     - 264
     - 1.522
     - 0.010
     - 1.532
     - 25.8%
   * - registers behind gates
     - 7,218
     - 0.083
     - 0.005
     - 0.093
     - 1.6%
   * - SCLK and TCK trees and registers
     - 202
     - 0.123
     - 0.030
     - 0.152
     - 2.6%
   * - combinational and other clock sinks
     - 148,508
     - 0.033
     - 0.049
     - 0.087
     - 1.5%
   * - standard cells
     -
     -
     -
     - 5.946
     - 100%

Leakage is 0.014 mW over all standard cells and is included in the totals.
A register straight on CLK whose Q holds costs 5.98 uW (median over 153 ``sg13g2_sdfrbpq_1``),
which is its clock pin at 138.24 MHz.
The engine gates and the section-state gates stay closed for the whole run, the CIC phase gates
run at 2.22% and 0.28% of CLK and the register file's gate at 0.31%.

The tree above the gates is the largest item.
Its 60 leaf buffers are all ``sg13g2_buf_16``, and the 49 of them that drive registers carry
2 to 8 registers each, for 1.602 mW (a query of the same session, not in the script).
That part belongs to the tree and is left to the rebuild of the branches below the tap.

.. list-table:: Registers straight on CLK, by unit
   :header-rows: 1

   * - Unit
     - Registers
     - Q toggles in idle
     - mW
     - Needed in idle
   * - ``u_out``
     - 64
     - 10
     - 0.381
     - no, only the frame counters ``latency_count`` and ``sample_index`` run
   * - ``u_spi``
     - 51
     - 43
     - 0.262
     - yes
   * - ``u_regs``
     - 34
     - 3
     - 0.203
     - only on a host access or at a frame end
   * - ``u_fir``
     - 27
     - 0
     - 0.161
     - no
   * - ``u_bq``
     - 23
     - 0
     - 0.137
     - no
   * - ``u_clkrst``
     - 21
     - 20
     - 0.134
     - yes, time base and microphone clocks
   * - ``u_mbist``
     - 14
     - 0
     - 0.084
     - only the enable synchronizer
   * - ``u_lms``
     - 11
     - 5
     - 0.058
     - no (``frame_index`` counts with the engine stopped)
   * - ``u_pdm_*``
     - 11
     - 11
     - 0.063
     - yes
   * - ``u_rst_*``
     - 8
     - 8
     - 0.049
     - yes

Cause and fix
-------------

The output stage and the FIR keep their control state on the free clock, so 91 registers are
clocked on every edge while ANC is off, with nothing to load.
Each unit now has a second clock gate, ``u_control_gate``, which is enabled while run or
``run_delayed`` is high, and in the output stage also while ``sum_strobe`` or ``reset_sweep``
is not empty.
Once run has been low for two cycles every register behind it already holds the value it would
load, so the registers keep their values cycle for cycle.
The output stage's frame counters and ``amp_dat`` stay on the free clock, and so do the FIR's
``run_delayed``, ``output_load`` and ``valid``, so that the FIR's enable needs only run and
``run_delayed``.

.. list-table:: Registers straight on CLK
   :header-rows: 1

   * - Unit
     - Before
     - After
   * - ``u_out``
     - 64
     - 11
   * - ``u_fir``
     - 27
     - 3
   * - all units
     - 264
     - 187

The counts come from the synthesized netlists of HEAD and of the patched sources, both made
with the project's flow settings.
``output_load`` has one more register after the change (7,628 in all), because it no longer
merges with ``write_high[1]``, which sits behind the gate.

Synthesis of the patched sources gives 97,592 cells against 61,197 at HEAD.
Almost all of the difference is ABC buffers, which the floorplan removes (47,454 against
11,616).
After the floorplan the patched design has 44,271 core cells and 1,307,612 um2 against 43,851
and 1,299,767 um2 at HEAD, which is 1.0% more cells and 0.6% more area.
The output stage's change alone gave 61,221 cells.
The FIR's change alone gave 61,573 cells in one trial form (``output_load`` and ``valid`` in the
enable) and 97,445 in another (all 27 registers behind the gate).
The jump therefore follows ABC's mapping of the whole design rather than one register, and its
cause was not found.

The saving is an estimate from the figures above and has not been measured on a layout.
Of the 78 registers moved, the clock pins give 0.466 mW in idle.
Taking away the extra free-running register and the two new gates (2.1 uW each, as a closed
engine gate in the breakdown) leaves 0.456 mW.
In ``test=workload`` ANC runs for 71.0% of the bench, so full load drops by 0.134 mW.
Nine leaf buffers of flow_1923 drive moved registers only (0.246 mW).
If the rebuilt tree puts them after the new gates, they stop as well.

.. list-table:: Expected idle ratio, typical corner (estimate)
   :header-rows: 1

   * - Case
     - Idle mW
     - Full load mW
     - Idle ratio
   * - signoff_1923
     - 5.946
     - 37.688
     - 15.78%
   * - register clock pins only
     - 5.490
     - 37.554
     - 14.62%
   * - with the nine leaf buffers
     - 5.244
     - 37.483
     - 13.99%

A cut that also lowers full load has to be at least 0.345 mW in idle to reach 15%.
The fixed-filter ratio becomes about 25.6% (estimate, against 26.23% in ``make power``), well
within the 60% limit.

Checks
------

* Bench. ``signoff run signoff/madanga.toml --only design,bench`` on a copy of the repository
  with the change: bench 15 of 15 items passed, every run ends in ``BENCH PASS``, and the
  FIGURE lines are the same as on HEAD (``fb_latency_cycles 37``, ``lms_pass_cycles 790``).
* Co-simulation. A Verilator bench outside the repository runs both units at HEAD and with the
  change side by side for 400,000 cycles per seed and compares every output and 15 of the
  moved registers and buses on every edge.
  Half of the time it follows the chip's time base, and the other half it moves run on any cycle,
  which the chip never does.
  Ten seeds showed 0 mismatches.
  It was seen to fail: with ``reset_sweep``, ``sum_strobe`` or ``run_delayed`` taken out of an
  enable it reported 5,894 to 194,206 mismatches and ``COSIM FAIL``.
* ``scripts/idle_breakdown.tcl`` was seen to fail. Given a SAIF that holds only the top-level
  ports, it stops with ``idle_breakdown FAIL: test=idle annotates 28 of 190920 pins`` and
  exit 1, and writes no report.

Not run:

* Formal equivalence. The co-simulation is random and proves nothing.
* Coverage and mutants on the change. Sign-off's mutant check started about ten benches at once
  and was stopped after a minute.
  The gate enables are new mutant sites. The ``sum_strobe`` and ``reset_sweep`` terms matter
  only if run falls within four cycles of a start or an input strobe, which the register file
  never does, so a mutant there may survive unless its proof succeeds.
* Scan. Each new gate opens on ``scan_en`` through its test enable like the engine gates, but
  the flow, ``check_scan.tcl`` and ``scan_shift.sh`` have not run on it.
  ``flow/clock_trunk.tcl`` takes a gate that is not an engine gate as a small gate on its
  unit's ungated branch.
* Placement, the tree, timing and power of the changed design. Only synthesis and the
  floorplan were run on it.
  The 0.456 mW rests on flow_1923's tree and activity.
* Other units. ``u_bq`` (23 registers, 0.137 mW), ``u_mbist`` (12 of 14), ``u_lms``
  (11, with ``frame_index``) and the register file's 34 control registers could follow the same
  way. None of them was changed or tested.
