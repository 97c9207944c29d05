Verification
============

Madanga-ANC is verified against its specification at three levels.
A bit-exact reference model, written from the specification before the RTL, gives the expected
output of every case and has its own tests of the arithmetic that the chip cannot show at its
pins.
A self-checking top-level testbench drives the chip through its pins only, in ten runs, and
compares its PDM output bit for bit with the model.
The sign-off command ``signoff`` then judges the testbench, the netlists, the constraints and
the layout, and a few scripts of our own cover what it does not measure.

Reference model
---------------

``model/madanga_model.py`` steps once per 384 kHz sample for the CIC, the biquads, the FIR, the
DC blockers and the FxLMS passes, and once per bit slot for the interpolator, the ramp gain and
the modulator.
It maps every register that the specification times to the sample or slot in which its new
value is first used, so it gives the same ``amp_dat`` bits as the RTL without simulating
cycles.
The alignment rules that the testbench must share with it are listed in the model's notes
(Reference model, section "Alignment").

The model's own tests run with ``python3 model/test_model.py`` (about 20 s, Python 3 and NumPy).
Each test also runs on its own wrong input with ``--bad``, and all five must then fail.

.. list-table::
   :header-rows: 1

   * - Test
     - What it shows
   * - ``test_update_sign``
     - a closed loop with the exact secondary path cancels a 200 Hz tone with w = w - mu e x',
       and the opposite sign diverges
   * - ``test_biquad_noise_floor``
     - a rounded y in the state update of a 100 Hz section at 384 kHz raises the error floor by
       70 to 95 dB, which is why the state update uses y at full precision
   * - ``test_modulator``
     - full-scale DC, sines and noise never clamp the integer loop, and inputs of 2 to 3 times
       full scale drive it into overload, from which the overload reset brings it back
   * - ``test_cic_run_of_ones``
     - a run of ones gives +32,767 and does not wrap
   * - ``test_dc_offset``
     - with 1% DC on both microphones of a closed loop the weights stay bounded for 20 s, which
       needs both DC blockers

The closed loops run at the model level at 96 kHz with small sizes.
They use the model's pass and blocker arithmetic, but not the CIC, the FIR or the output stage.
The pass criteria are given in the model's notes (Reference model, section "Tests").

Generated cases
---------------

``python3 model/generate_cases.py`` writes four cases into ``tests/cases/``: ``workload``,
``fixed``, ``overload`` and ``bank``.
Each case holds its parameters, the microphone bits of every bit slot, the coefficient and
model SRAM images, and the ``amp_dat`` bit that the model launches in every slot from the first
slot of the start frame F0 on.
The workload case also holds the 768 weights after the last adapting pass.
Bits 31:24 of every used coefficient and model word carry the low byte of the word's address,
so a chip that reads them would fail the comparison.
The files are read by ``$readmemh`` and must not be edited by hand.

Top-level testbench
-------------------

``tb/madanga_tb.sv`` instantiates the chip top ``madanga`` with its pads and drives it through
its pins with these models:

.. list-table::
   :header-rows: 1

   * - Model
     - Behaviour
   * - ``pdm_microphone`` (three)
     - launches on the rising edge of its clock, holds the bit valid from a random time 100 to
       130 ns after the rise until 10 ns after the fall, and drives random data at every other
       time
   * - ``spi_master``
     - mode 0 host at up to 20 MHz, with frames starting at a random point of the CLK cycle
   * - ``spi_second_slave``
     - a second device on the shared ``spi_miso`` line with its own chip select
   * - ``jtag_driver``
     - TAP host on ``tck``, ``tms``, ``tdi`` and ``trst_n``, reading ``tdo``
   * - ``amp_monitor``
     - records every ``amp_dat`` bit by slot and checks the phase of ``amp_clk`` and ``amp_dat``

A failed check prints ``BENCH FAIL:`` with the cause and the cycle and stops the run, and a run
that completes prints ``BENCH PASS``.
A watchdog stops every run after a fixed number of frames.
Timing is counted from the CLK-domain reset release, which the bench finds from the first rise
of ``mic_clk_ff``.

Some checks hold in every run:

* both microphone clocks rise on slot boundaries, stay high for 22 cycles and never stop;
* ``amp_clk`` rises only on slot boundaries, ``amp_dat`` changes only at its launch edge, and
  both stay low while the amplifier must be stopped;
* ``spi_miso`` floats while ``spi_cs_n`` is high and while ``rst_n`` is low;
* the CLK-domain reset is released 2 or 3 edges after ``rst_n`` rises.

The runs are listed in ``design.json`` (bench entry) and are selected with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 12 6 82

   * - Run
     - Seed
     - Checks
   * - ``workload``
     - 1
     - case ``workload``: full adaptation on broadband noise.
       Posted reads and writes reach every SRAM during adaptation (idle coefficient bank, active
       bank, model, and the weight and history banks of every lane) and none is refused.
       After ADAPT_EN is cleared, 18 weights (six per lane) match the model.
       Every ``amp_dat`` bit from frame F0 on matches the model.
       FB_LATENCY must lie within 1 to 72 and LMS_PASS_CYCLES within 1 to 1,440, and both are
       printed as ``FIGURE fb_latency_cycles`` and ``FIGURE lms_pass_cycles``.
   * - ``fixed``
     - 2
     - case ``fixed``: fixed filters only, ANC_RUNNING alone in STATUS, every ``amp_dat`` bit
       matches the model, and LMS_PASS_CYCLES stays 0
   * - ``idle``
     - 3
     - 30 frames of register traffic with ANC off and the microphones on noise, with STATUS 0,
       ``irq`` low and the amplifier stopped
   * - ``modes``
     - 4
     - host writes to stopped weight and history banks read back and set WEIGHTS_KEPT.
       ANC starts at a frame boundary with ``amp_clk`` from slot 0 and reaches full gain.
       LMS starts and stops mid-pass, keeps the host's weights and ramps down before it stops.
       ANC off ramps the output to zero over about 512 slots before ``amp_clk`` stops, and idle
       is left over SPI.
       After ``rst_n`` a start clears the weights.
   * - ``spi``
     - 5
     - reset values of all 128 addresses, access types, unmapped addresses, interrupt status,
       enable and clear, back-to-back frames at 20 MHz, extra bits and frames cut short, the
       second device on MISO, and every refusal of a posted access
   * - ``resets``
     - 6
     - all three resets together at their minimum lengths from a random start, each reset
       alone, ``rst_n`` during adaptation, an access in each of the first cycles after the
       release, ``rst_n`` at every bit of a write and of a read frame, and a sweep of ``rst_n``
       over the CLK cycles of the write and read crossings
   * - ``tap``
     - 7
     - IDCODE, IR capture 0101, BYPASS on every other code, reset by five TMS ones, ``rst_n``
       in Shift-DR with TCK stopped and running, ``trst_n`` at its minimum, and SCAN_MODE
       selecting BYPASS
   * - ``mbist``
     - 8
     - MBIST start over the TAP, the engines stop and host accesses are refused, DONE without
       FAIL on any memory, MBIST_RESULT and the MBIST_DONE interrupt, WEIGHTS_KEPT cleared, and
       a normal restart that clears the weights
   * - ``bank``
     - 9
     - case ``bank``: BANK_PENDING until sample K_SW, BANK_ACTIVE and BANK_SWITCHED after it,
       every ``amp_dat`` bit across the switch matches the model, and a coefficient write or a
       BANK_SELECT while a switch is pending is refused
   * - ``overload``
     - 10
     - case ``overload``: a run of ones, a full-scale 12 kHz sine and noise on the feedback
       chain at unity gain.
       Every ``amp_dat`` bit matches the model, every 64-bit window holds 6 to 58 ones, no value
       lasts 24 slots, and OVERLOAD is never set.
       TAP traffic and ``trst_n`` pulses during the case leave the audio path alone.

In the workload run the bench reads a feedback latency of 37 cycles and a pass of 790 cycles.
Sign-off takes these two figures as the goals ``bench_max_fb_latency_cycles`` (at most 72)
and ``bench_max_lms_pass_cycles`` (at most 1,440).

Note that the bench drives the microphones open-loop from the case files.
The error microphone does not hear the chip's own output, so the workload run checks the
adaptation arithmetic bit for bit but shows no cancelling loop.
Closed-loop convergence is shown only by the model's ``test_update_sign`` and
``test_dc_offset``.

Four-state simulation
---------------------

``scripts/four_state.sh`` runs ``tb/four_state_tb.sv`` in Icarus Verilog on the RTL, or on a
netlist given as ``NETLIST=file``, with the kit's cell and SRAM models.
The JTAG pins float (``trst_n`` at z, ``tck``, ``tms`` and ``tdi`` undriven), ``rst_n`` is low
for 16 cycles, and the bench then watches two frames.
Every control output (``mic_clk_ff``, ``mic_clk_fb``, ``amp_clk``, ``amp_dat``, ``irq``) must be
known, ``spi_miso`` may be z but never x, and ``test_mode``, BIST_EN, ``anc_run`` and ``lms_run``
must be known, with ``test_mode`` and BIST_EN low.
In the second frame ``trst_n`` is pulled low, as the board's pull-down does, and ``tdo`` must
then be released.
The script passes on ``FOUR-STATE PASS``, and ``+skip_reset`` never asserts ``rst_n``, which
must make it fail.

Sign-off
--------

``signoff run signoff/madanga.toml`` runs every check of the sign-off command, and only the
verdict ``SIGNOFF PASS`` means that the chip is signed off.
Its limits come from ``signoff/madanga.limits.toml``, which holds the specification's targets
and is locked.

.. list-table::
   :header-rows: 1

   * - Group
     - Checks
   * - project
     - lock, rebuilt, levels, goals, faults, record
   * - function
     - design, bench, coverage, mutants, gatesim
   * - logic
     - size, equiv, rtl, structure, crossings, frozen
   * - layout
     - placement, macros, grid, routing, antenna, power, ir
   * - decks
     - drc, lvs
   * - timing
     - corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions

CI (``bash .ci/run``, which runs ``make ci``) runs these parts:

* ``signoff run signoff/madanga.toml --only lock,design,bench``, which runs the ten bench runs
  on the RTL;
* the model's own tests and the four-state simulation of the RTL;
* the flow through placement, then the floorplan check and the scan chain check on the placed
  database;
* ``signoff run signoff/madanga.toml --early`` on the placed database, which judges the
  constraints before routing.

``make signoff`` rebuilds the design from a clean build to GDS and runs the whole sign-off and
our own checks.

Checks of our own
-----------------

Sign-off does not measure every target of the specification, so scripts of our own cover the
rest.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Input
   * - floorplan and routing layers
     - ``scripts/check_floorplan.tcl``
     - the placed database, in CI
   * - no unknown control output after reset
     - ``scripts/four_state.sh``
     - the RTL or a netlist
   * - scan chains on the placed database, with a lockup latch on every link between two clock
       gates' trees
     - ``scripts/check_scan.tcl``
     - the placed database, in CI
   * - scan shift through every chain
     - ``scripts/scan_shift.sh``
     - the stitched netlist or database
   * - scan capture setup and hold
     - ``scripts/capture_timing.tcl``
     - a placed or routed database, with extracted parasitics for sign-off
   * - CLK insertion, skew and clock-tree slew
     - ``scripts/clock_tree.tcl``
     - a database with the clock tree built
   * - TopMetal2 spacing (TM2.bR)
     - ``scripts/tm2_spacing.py``
     - the GDS
   * - idle and fixed-filter power ratios
     - ``scripts/power_ratio.py``
     - the reports of three sign-off power runs
   * - utilization of the placed core
     - ``scripts/utilization.tcl``
     - the placed database

``make own-checks`` runs them all on a built layout once a whole sign-off run has left its
extracted parasitics, and ``make signoff`` runs it after the sign-off. Measured figures are in
the run records; run signoff_1923 lists those of the layout of flow_1923.

Known weaknesses
----------------

* The bench is open-loop, as described above.
* The modulator's clamps and overload recovery cannot be reached from the pins.
  Full scale lies 3 dB below the loop's maximum stable amplitude, and the ``sat_24`` of the sum
  keeps every input at or below full scale, so the ``overload`` run can only show that no
  clamp acts.
  In the RTL the clamps and the overload reset are exercised only by a unit-level test outside
  this repository, and in the model by ``test_modulator``.
* SRAM power comes from the kit's Liberty views of the macros, so every power figure that
  includes the SRAMs is an estimate.
* The ten runs are judged on the RTL. Coverage of lines and branches passes (sign-off run of
  commit 3237262). The mutant check catches 25 of 30 mutants in its general draw, one short of
  its bar, and 19 of 20 in control logic. The five survivors change nothing seen at the pins in
  function mode: a one-cycle earlier release of the SPI reset, a clock gate's scan enable, a
  redundant load condition, the hold value of a weight read register that nothing reads after
  its load cycle, and a redundant term of the mute condition. In runs signoff_1239 and
  signoff_1923 the ten runs also passed on the synthesis netlist and on the final netlists of
  flow_1239 and flow_1923, with the SRAMs started at ones and at three random fills (gatesim,
  20 of 20 items).
* The scan capture timing takes the tester's changes of the other primary inputs one shift
  period after the capture edge (Integration notes, section "Scan test"). No testbench holds the
  test program to that; a program that changes them at the capture edge is not covered.
* The scan shift simulation and the capture timing judge the chains and the paths, not the
  test's coverage of faults: no fault simulation has been run.
