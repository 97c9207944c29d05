Release notes
=============

Release 1.0
-----------

Release 1.0 is the first hand-off of Madanga-ANC to chip integration. It is not signed off:
``make signoff`` from a clean checkout ends in ``SIGNOFF FAIL``, with the timing at 138.24 MHz
missed by 0.037 ns of setup and 0.113 ns of hold on a handful of SRAM pins, and three of the
project's own targets are not met. Each miss is listed below with its figure and what limits
it.

The release contains the RTL (frozen at e7fdb60), the testbench and reference model, the
constraints of the four modes, the flow (OpenROAD-flow-scripts with our own floorplan, fences,
power grid, clock tree, scan stitching and repair hooks), the sign-off configuration with the
locked limits, and the records of every full run.
The views for integration (GDS with seal ring and fill, LEF, Liberty at three corners, netlist,
SPEF, SDC of each mode, pad table) are built by ``make views`` from the layout, and the
integration notes describe them.

The layout is run flow_0737: ``make signoff`` in a fresh clone of commit 284b58c with an empty
build folder, 8 threads. The release commit changes only records, documents and
``signoff/pending`` against 284b58c, so every flow stage hashes as it did there.

Runs behind the release
-----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - What it is
     - Record
   * - flow_0737
     - flow part of ``make signoff`` on 284b58c, from synthesis to the GDS
     - runs/flow_0737.rst
   * - signoff_0737
     - sign-off and own checks of flow_0737, in the same ``make signoff``
     - runs/flow_0737.rst, runs/signoff.csv
   * - power_0737
     - ``make power`` on flow_0737 with the activity of signoff_0737
     - runs/power_0737_summary.txt
   * - gatesim_0737
     - scan capture and memory BIST on the final netlist, with and without the layout's delays
     - runs/gatesim_0737.rst
   * - release_1106
     - ``signoff run signoff/madanga.toml --release`` in the working checkout beside the lock, on
       the layout of flow_0737
     - this page, section "Known limitations"

Results
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.0
     - Met
   * - setup, every mode and corner
     - no negative slack
     - -0.037 ns on 2 endpoints (slow)
     - no
   * - hold, every mode and corner
     - no negative slack
     - -0.113 ns (slow, 4 endpoints), -0.081 ns (fast, 8)
     - no
   * - clock-pin slew, slew, capacitance, fanout
     - Liberty and SDC limits, 150 ps at clock pins
     - met
     - yes
   * - DRC and LVS
     - clean
     - clean, 27 of 27 LVS items
     - yes
   * - CLK late insertion
     - at most 3.5 ns
     - 3.104 ns
     - yes
   * - CLK skew
     - at most 0.6 ns
     - 1.218 ns
     - no
   * - idle power
     - at most 15% of full load
     - 20.81% (typical)
     - no
   * - fixed-filter power
     - at most 60% of full load
     - 31.60% (estimate)
     - yes
   * - static IR drop at 1.25 times full load
     - at most 2% per rail
     - VDD 0.40%, VSS 0.33%
     - yes
   * - scan capture timing (own)
     - no negative slack
     - hold -0.167 ns (slow) at one SRAM BIST address input
     - no
   * - mutants at a release
     - 26 of 30 by the design's own bench
     - 25 of 30
     - no

What limits each miss
---------------------

* Setup: the lane 0 weight bank's read into its output register. The tree stage balances every
  SRAM clock pin to the latest branch mean, which puts the bank's clock 0.8 ns after the
  register's and takes that time from the 5.62 ns access. The balancing should stop an SRAM's
  clock at its read registers' latency; the repair cannot reach a clock arrival.
* Hold: the MBIST address inputs of the lane 1 weight bank. The repair at global route left them
  0.1 ns short once extracted, and the routed ECO's hold buffers came back 0.14 ns short after
  their own route (run eco_1015).
* Skew: the BIST clock pins of the coefficient and model banks stay on an earlier net than their
  functional clock pins, at 1.8 ns against 2.5 to 3.1 ns. Without them the spread is still about
  0.8 ns.
* Idle power: the ungated branches and local trees of ``sg13g2_buf_16`` and 264 engine control
  registers on the free clock run in idle. Smaller tree buffers brought an estimate from 21.7% to
  19.0%; the registers need gates in the RTL.
* Mutants: survivors 12, 18 and 20 change no pin within the specification's stimulus (an SPI
  reset released one CLK edge early, a register address held one cycle differently, a held read
  bit that no reader samples), and survivor 24 is equivalent by our proof, which sign-off's own
  proof does not settle in its time. The 26th catch comes from the scan run of the bench, which
  cannot join the gate-level runs.

Known limitations
-----------------

* Power figures include the SRAMs through the kit's Liberty views of the macros and are
  estimates.
* Only two scan patterns were simulated with the layout's delays at each corner.
* The release run ``signoff run signoff/madanga.toml --release`` in the working checkout beside
  the lock: run release_1106 (11:06 to 11:46, 8 threads, on the
  layout of flow_0737 and the content of the release commit) ends in ``SIGNOFF FAIL madanga (not
  signed off): 28 passed; failed: mutants, slack``. Slack fails on the open setup and hold misses
  above, and mutants on 25 of 30 by the design's own bench. Lock, clocks, electrical, DRC, LVS,
  gatesim, power, IR and the record check (figures within 2% of runs/signoff.csv) pass.
