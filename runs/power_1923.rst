Power reports and integration views of flow_1923, run of 00:30
==============================================================

``make power`` and ``make views`` (flow/power.mk and flow/views.mk) on copies of the final
results of flow_1923 (commit af95864) and of the sign-off folders of signoff_1923, run from a
checkout at commit ebfc4c9 with other files modified in the working tree:

.. code-block:: text

   make -f Makefile -f flow/power.mk -j4 power WORK=... RESULTS=... SIGNED=...
   make -f Makefile -f flow/views.mk -j4 views WORK=... RESULTS=... SIGNED=...

From an empty work folder ``make power`` took 1 min 6 s (six OpenROAD sessions of about 35 s,
four at a time) and ends with an error, because the idle ratio is missed; ``make views`` took
21 s. A second ``make views`` has nothing to do.

Activity
--------

No bench was run for these reports.
Sign-off's power check runs the top-level testbench on the final netlist in Verilator, without
cell delays, and counts every pin's transitions and time at one over the whole bench run, from
reset to the end; it leaves them in ``activity/activity.tcl`` of its run folder.
signoff_1923 ran ``test=workload`` in ``build/signoff/madanga`` and ``make own-checks`` ran
``test=fixed`` and ``test=idle`` in ``build/signoff/power_fixed`` and ``power_idle``.
``scripts/activity_saif.py`` turns each file into SAIF and a toggle summary.
It refuses a folder whose ``report.json`` names another bench run or was run on another
``6_final.odb`` (SHA-256 compared), and a file with an unparsed line or without its closing
block.
OpenSTA's ``read_saif`` annotates 190,892 of 190,920 pins in every workload (99.99%); the 28
left are the bond pad pins.

.. code-block:: text

   duration          6.4615 ms                 (test=workload)
   never toggling    21199 (11.1%)
   clk               138.236 MHz (1786414 transitions)

Cause and fix
-------------

The first reports read the function SDC with its clocks.
OpenSTA then gives every pin of a defined clock the SDC's period and not the simulated counts,
so the TAP ran at 10 MHz in all three workloads, although the bench holds TCK still.
A second try classified the cells with ideal clocks and then removed the clocks, which left
ideal slews on the clock pins.
``scripts/power_report.tcl`` now propagates the clocks through the built tree, marks every cell
that passes a clock on as clock network, and removes the clocks before it reads the SAIF.

.. list-table:: test=idle at the typical corner (mW)
   :header-rows: 1

   * - Version
     - clock network
     - registers
     - total
     - idle ratio
   * - SDC clocks kept
     - 4.203
     - 1.721
     - 6.590
     - 15.93%
   * - ideal clocks, then removed
     - 4.197
     - 1.713
     - 6.572
     - 15.83%
   * - propagated clocks, then removed
     - 4.164
     - 1.695
     - 6.521
     - 15.79%

Results
-------

The reports are committed as ``runs/power_1923_*.txt``.

.. code-block:: text

   workload   corner            cells mW  SRAMs mW  total mW  annotated
   workload   typ_1p20V_25C       37.659     2.136    40.751     99.99%
   fixed      typ_1p20V_25C       10.428     0.009    11.079     99.99%
   idle       typ_1p20V_25C        5.946     0.001     6.521     99.99%

   idle_cell_power_pct  typ_1p20V_25C     15.79 limit 15 FAIL
   fixed_power_pct      typ_1p20V_25C     26.23 limit 60 PASS (estimate: SRAMs)
   idle_cell_power_pct  slow_1p08V_125C   15.82 limit 15 FAIL
   ir_drop_pct VDD   0.391 (4.70 mV) limit 2 PASS; at full load 0.313% (3.76 mV)
   ir_drop_pct VSS   0.322 (3.86 mV) limit 2 PASS; at full load 0.258% (3.09 mV)

The IR drop was not solved again.
The static solve is linear in the load currents, so sign-off's drop at full-load power is
multiplied by 1.25.

The bench log of ``test=workload`` starts the engines at 1.875 ms of 6.461 ms, so they run for
71.0% of the run and the averages above include the loading of the coefficients and the
model.
The power while the engines run is therefore at most 40.751 / 0.710 = 57.4 mW at the typical
corner, and the drop at 1.25 times that bound would be 0.55% (VDD) and 0.45% (VSS).
This is a bound by hand, not a measurement.

Views
-----

``make views`` wrote 15 files and ``manifest.txt``.
The three Liberty models come from separate sessions, and their SCLK-to-MISO delays at 5 pF
are 6.92 ns (slow), 4.20 ns (typical) and 2.82 ns (fast).
OpenSTA and Yosys read all three back.
OpenSTA drops six timing groups in each (STA-1212, "timing group from output port"): the
outputs ``mic_clk_ff``, ``mic_clk_fb`` and ``amp_clk`` carry generated clocks of the function
SDC, and the model times them against themselves, so their delay from ``clk`` is not in it.

Checks seen to fail
-------------------

Each check of these scripts was run once on a bad input:

* ``activity_saif.py`` on ``power_idle`` given as ``test=fixed``, with ``5_route.odb`` as the
  database, and on an activity file cut after 100,000 lines: ``activity_saif FAIL`` and exit 1
  each time ("is the run test=idle, not test=fixed", "was run on another 6_final.odb", "ends
  without its annotation block").
* ``power_report.tcl`` on the idle SAIF with every second instance left out: ``power_report
  FAIL: test=idle annotates 95270 of 190920 pins (49.90%, at least 95.0%)``, exit 1, no JSON.
* ``power_summary.py`` with one report missing: ``cannot read ...fixed_slow_1p08V_125C.json``,
  exit 1. On the full set it fails on the idle ratio, which is a real miss.
* ``manifest.py`` with a function SDC that differs from the one sign-off timed, with the LEF
  removed, and with ``6_final.def`` given as the database: exit 1 each time.

Not covered
-----------

* Power at the fast corner, glitch power (the activity has no cell delays) and the power while
  the engines run, which the bench does not report apart.
* SRAM power comes from the kit's Liberty views and is an estimate.
* The Liberty models cover function mode only, and no timing run of a board or package has
  used them yet.
