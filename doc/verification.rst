Verification
============

Madanga-ANC is verified against its specification at three levels.
A bit-exact reference model, written from the specification before the RTL, gives the expected
output of every case and has its own tests of the arithmetic that the chip cannot show at its
pins.
A self-checking top-level testbench drives the chip through its pins only, in ten runs, and
compares its PDM output bit for bit with the model.
Two more runs of it close the acoustic loop and shift in scan mode, and a unit test reaches the
modulator's clamps and the stop of the FB_LATENCY count.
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
       FB_LATENCY must read 37, the total of the specification's feedback path table (section
       "Biquad engine"), and so lie within 1 to 72, and LMS_PASS_CYCLES within 1 to 1,440; both
       are printed as ``FIGURE fb_latency_cycles`` and ``FIGURE lms_pass_cycles``.
   * - ``fixed``
     - 2
     - case ``fixed``: fixed filters only, ANC_RUNNING alone in STATUS, every ``amp_dat`` bit
       matches the model, FB_LATENCY reads 37 as in ``workload``, and LMS_PASS_CYCLES stays 0
   * - ``idle``
     - 3
     - 30 frames of register traffic with ANC off and the microphones on noise, with STATUS 0,
       ``irq`` low and the amplifier stopped
   * - ``modes``
     - 4
     - host writes to stopped weight and history banks read back and set WEIGHTS_KEPT.
       ANC starts at a frame boundary, ``amp_clk`` first rises at the end of slot 0, and the
       output reaches full gain.
       LMS starts and stops mid-pass, keeps the host's weights and ramps down before it stops.
       ANC off ramps the output to zero over about 512 slots before ``amp_clk`` stops, and idle
       is left over SPI.
       After ``rst_n`` a start clears the weights.
       When LMS_EN is cleared in the frame F0 in which both engines start, LMS_RUNNING stays set
       while pass F0 runs on into frame F0 + 1 (reads at ``frame_cnt`` 300 and 600).
       Polling then shows it clear once the pass has ended: no read taken after the end that
       LMS_PASS_CYCLES gives may see it set, and none taken more than eight cycles before that
       end may see it clear.
       It stays clear in frame F0 + 2.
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

Note that these ten runs drive the microphones open-loop.
The error microphone does not hear the chip's own output there, so the workload run checks the
adaptation arithmetic bit for bit but shows no cancelling loop.

Power workloads
~~~~~~~~~~~~~~~

Sign-off's power check runs the ``workload`` run, and the power ratios of
``scripts/power_ratio.py`` take two more sign-off power runs on ``fixed`` and ``idle``.
Each of these three runs prints the window in which its workload runs as
``FIGURE power_window_start_ns`` and ``FIGURE power_window_end_ns``, and
``signoff/madanga.toml`` gives these figures to the power check as ``from_ns`` and ``to_ns``.

.. list-table::
   :header-rows: 1

   * - Run
     - Window start
     - Window end
     - RTL run (ns)
   * - ``workload``
     - frame F0 (180), where both engines start
     - frame F1 (600), where adaptation stops
     - 1,875,215.565 to 6,250,338.765
   * - ``fixed``
     - frame F0 (70), where ANC starts
     - the end of the run
     - 729,349.965 to 1,151,258.547
   * - ``idle``
     - the CLK-domain reset release (cycle 0)
     - the end of the run
     - 162.765 to 321,511.513

A frame is taken from the clock edge that begins its first cycle, and the end of a run is the
edge that begins the cycle in which the test ends, just before ``BENCH PASS``.
The bench computes each time from its cycle count and the clock period rather than reading the
simulation time, so an RTL run and a gate-level run of the same bench give the same window.
Note that the simulator rounds each half period of ``clk`` to the 1 ps precision (3.617 ns for
7.2338 ns), so rising edge k, counted from 1, comes at (2k - 1) x 3.617 ns.
A window computed from k x 7.2338 ns would start about 50 ns early in the workload run.

Runs outside the gate-level simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two more runs of the same bench are listed as an extra bench in ``signoff/madanga.toml``.
Sign-off's mutant check runs them, and by its manual so does its coverage check.
Its bench check does not, and a release does not count them.
They are meant to stay out of the gate-level simulation, which no sign-off run has checked yet.

.. list-table::
   :header-rows: 1
   :widths: 12 6 82

   * - Run
     - Seed
     - Checks
   * - ``scan``
     - 12
     - three bursts of 16 cycles of ``scan_en`` (two in SCAN_MODE, one outside it) while ANC
       runs at full gain, with every ``amp_dat`` bit from the start frame against the
       modulator's idle pattern
   * - ``loop``
     - 11
     - FxLMS with the error microphone in the loop, first on band-limited noise and then on a
       tone, with the attenuation of each printed as a ``FIGURE`` line

The ``scan`` run uses the fact that ``scan_en`` opens every clock gate whatever ``test_mode``
is.
Microphone ff0 and the feedback microphone hear the same bits, and their chains are set to +1
and -1 (feedforward chain 1 is silent), so v is 0 in every sample as long as both CICs take the
same clocks.
The bench then expects the modulator's idle pattern from its reset state, computed slot by slot
from the equations of the specification (section "Delta-sigma modulator").
A gate that the burst fails to open in one CIC only leaves v away from 0 for two samples, which
shows in the bits.
The bursts fall at ``sub_cnt`` 200, where the biquad engine and the output stage are idle.
The RTL has no scan chains, and on a netlist the bursts would shift the chains, so this run
cannot join the ten runs that gate-level simulation repeats.

Closed loop
~~~~~~~~~~~

In the ``loop`` run the bench keeps an acoustic model at the bit-slot rate.
Microphone ff0 hears a source x, and the error microphone hears the primary noise
d = 0.2 x delayed by 384 slots (12 frames) plus the amplifier's bit (+1 or -1) delayed by 24
slots at a gain of 0.6.
Each microphone turns its level back into bits with a first-order modulator, and microphone ff1
hears silence.
Every biquad chain is silent, so only the adaptive path reaches the amplifier.
Before the start the run clears every SRAM with MBIST over the TAP, whose last March element
leaves zeros, so that only the model taps that are not zero need to be written.

The secondary-path model is a triangle 1.5 frames wide on each side of 7.44 frames, with the
path's gain 0.6 x 8/19 (the amplifier's full density is 19/8 of full scale).
The centre is where y[m] reaches err in the chip, counted in bit slots:

.. list-table::
   :header-rows: 1

   * - Step
     - Slot
   * - y[m] enters output samples 4m + 8 to 4m + 11, and the interpolator reaches v[k] at slot
       8k + 17
     - 32m + 93
   * - modulator, low-frequency delay of D(1)/D(z)
     - about + 10
   * - speaker path and the error microphone's modulator
     - + 24.5
   * - err[n] is centred at slot 32n - 110.5 (FIR centre at CIC sample 4n - 12.5, CIC centre
       10.5 slots before the last bit of its sample)
     - n = m + 238 / 32 = m + 7.44

The blocker's tail, 1/4096 of the gain per tap, matters only near its 3.7 Hz corner and is
left out.
In development runs (MU 4,096) a sweep of the centre on a 12 kHz tone, where one frame of
error costs 45 degrees, gave the fastest convergence at 7.44 among 6, 7, 7.44, 8 and 9 frames.

.. list-table:: Run test=loop,seed=11 (RTL frozen at e7fdb60)
   :header-rows: 1

   * - Source
     - MU
     - Adaptation
     - Attenuation
     - Required
   * - noise, 1 to 4 kHz (two-pole high-pass and low-pass), 0.15 rms at ff0
     - 14,000
     - 390 frames from the start, measured over the next 64
     - 6.2 dB
     - 3 dB
   * - 3 kHz tone, 0.3 peak at ff0
     - 8,192
     - 180 frames from a new start after ``rst_n``, measured over the next 32
     - 31.2 dB
     - 20 dB

The attenuation is the power of d against the power of the error microphone's level, both
through three 32-slot boxcars (nulls at every multiple of 96 kHz).
Development runs on seeds 11 to 14 gave 6.2 to 11.2 dB on the noise and 30.3 to 32.5 dB on
the tone.
With the model's sign inverted the run fails, at -18.1 dB on the noise and -16.0 dB on the
tone.
Both figures include the ramp of gl over the first 64 frames of each start.
The noise converges slowly because its power spreads over about a dozen of the filter's
frequency bins, while one tone puts all of it into one.
MU is set for each source: the loop delay of about 8.5 frames makes the tone ring above 8,192,
and in development runs the noise diverged with MU at 24,000 and above.
The run takes about 7 s in Verilator.

Output stage unit test
~~~~~~~~~~~~~~~~~~~~~~

``bash tb/out_stage_test.sh`` runs ``tb/out_stage_tb.sv`` on ``rtl/out_stage.sv`` in Icarus
Verilog with the kit's cell models and passes on ``OUT-STAGE PASS``.
``RTL=folder`` runs it on another copy of the RTL and ``OUT=folder`` moves its build.
The test drives the stage from its own time base with a DC of half full scale on ``y_fb`` and
waits 20 frames, so that q equals v in every slot.
It then writes a state into the integrator ring between two slot sequences and follows the
loop of the specification slot by slot: the launched bit, all four integrators after each step,
and ``overload`` against the count.

.. list-table::
   :header-rows: 1

   * - Case
     - State written (x1, x2, x3, x4)
     - Result
   * - single excursion
     - 340275435, 29532777, 465857236, 490788372
     - 12 clamped slots, no reset, ``overload`` clears
   * - limit cycle
     - -2^29, 2^29 - 1, -2^29, 2^29 - 1
     - 36 clamped slots, one overload reset, ``overload`` clears

The first state came from a search over random states of the same loop, which showed that
nearly every state far outside the stable range ends in the limit cycle.
The test fails with the clamp removed (x4 reaches 643,659,853 against 536,870,911 in the first
slot) and with the overload reset removed (x1 stays 15,728,640 where the loop clears it, in the
53rd slot of the limit cycle).

The test then checks FB_LATENCY against the input register itself.
In the cycle of a CIC ``valid`` it puts a new DC level on ``y_fb``, counts the cycles until the
input register first holds the new value, and FB_LATENCY must equal that count (37 with the
test's ``in_valid`` 34 cycles after the CIC ``valid``, as in the chip), for a step up, a step
down and again after the next case.
It then leaves out one CIC ``valid``, so that the next sample comes 394 cycles after the last
one, and FB_LATENCY must read 255, where the count stops.

The count cannot reach 255 from the pins: the biquad engine starts a sample only at a CIC
``valid`` and gives the output stage's ``in_valid`` a fixed 34 cycles later, or none when the
engines stop (read in the RTL, not proved).
The bench at the pins therefore checks the first part only, as FB_LATENCY = 37 in the workload
and fixed runs.

Two faults of the FB_LATENCY update in ``rtl/out_stage.sv`` were run on copies of the RTL:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - Result
   * - condition of the stop inverted, ``latency_count != 8'hff``
     - the unit test fails at the step up (FB_LATENCY 36, the register loaded 37 cycles after
       the CIC ``valid``); the bench fails in the ``workload`` and ``fixed`` runs (FB_LATENCY
       reads 36)
   * - stop removed, ``latency_count + 8'd1`` always
     - the unit test fails at the missing ``valid`` (FB_LATENCY 0, 255 expected); the bench at
       the pins cannot show it, as above

Mutants
-------

Sign-off's mutant check draws 30 mutants over all modules (bar 26) and 20 more in control logic
(bar 14) and runs every bench run on each.

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - All modules
     - Control logic
   * - signoff_1923
     - ten runs
     - 25 of 30
     - 19 of 20
   * - this bench (RTL of e7fdb60)
     - ten runs and the extra bench
     - 26 of 30 (25 of 30 by the ten runs alone)
     - 19 of 20

The survivors of signoff_1923 and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - Mutant
     - Change
     - Fate
   * - 16
     - scan enable of ``u_pdm_fb.u_comb_high_gate`` stuck at 0
     - caught by the ``scan`` run
   * - 24
     - ``~enable_frame`` stuck at 1 in ``mute`` (``rtl/out_stage.sv``)
     - equivalent. ``ga_next`` is 0 only when ``enable_frame`` is clear, because ga never
       exceeds 64. ``tests/mute_term.sby`` (task ``proof``) proves by k-induction that the
       condition without the term equals ``mute`` in every reachable state of the stage, with
       ``ga <= 64`` as the strengthening invariant. Its task ``inverted`` puts ``enable_frame``
       in place of the term and fails at step 22. The proof opens the datapath's clock gate in
       every cycle, which the mute logic does not read.
   * - 12
     - release of the SPI unit's CLK-side reset on the time base's edge, one edge early
     - survives. The write and read toggles are cleared by ``rst_n`` and change only at SCLK
       edges 7 and 39 of a frame, which cannot start before ``rst_n`` rises, so every register
       of the unit still sees its reset value at the early edge. Only an SCLK about 13 times
       faster than CLK could show it. In SCAN_MODE the mutant releases one edge late instead,
       still 8 edges ahead of the first request. Not proved.
   * - 18
     - load condition of ``reg_addr`` inverted (``rtl/spi_slave.sv``)
     - survives. ``reg_addr`` then loads in every cycle without a request and holds in the
       request cycle, which gives the same address unless ``held_addr`` changes in the cycle
       before a request. It changes at SCLK edge 7 only, two or more CLK edges ahead of the
       read request that it goes with and at least 450 ns after the write request before it.
       Not proved.
   * - 20
     - hold value of one bit of lane 1's weight read register stuck at 0
     - survives. The readers traced in the RTL (the filter and update phases, the host read and
       the MBIST check) take the register in the first cycle after its load. Not proved.

``cd tests && sby -f mute_term.sby --prefix ../build/mute_term proof`` runs the proof in
about one second.
A probe bench outside the repository wrote lane 1 weights with bit 22 set through the host's
memory access and read them back with the engines stopped and running, and began SPI accesses 0
to 5 CLK cycles after each of six ``rst_n`` releases; none of mutants 12, 18 and 20 changed a
pin. Release 1.0 therefore stays at 25 of 30 by the design's own bench, one short of the
release bar.
The control-logic survivor, 99 (``run`` stuck at 0 in the biquad engine's ``stop``), was read
in the RTL but not tested further. ``stop`` is one term of the enable of the engine's clock gate;
with the mutation it equals ``run_q``, so the engine clock also runs between samples while the
engines run, and the pipeline registers without an enable of their own then load their idle
inputs. What that changes is power (clock and register activity in full load); whether it can
change a pin, through a pipeline register that the next sample reads before writing, was neither
proved nor simulated beyond the bench, which sees no difference at the pins.

Gate-level scan and memory BIST
-------------------------------

``scripts/scan_capture.sh`` and ``scripts/mbist_gate.sh`` run the test access of the final
netlist through its pins (benches ``tb/scan_capture_tb.sv`` and ``tb/mbist_gate_tb.sv``).
Scan loads, captures and unloads 32 random patterns through all four chains and compares every
bit with a zero-delay reference that writes each pattern straight into the flops, so a cut
link or a flipped capture bit fails it. MBIST runs the instruction through the TAP and compares
DONE and the eight FAIL bits; with ``-s N`` the bench gives memory N a stuck cell, and exactly
that FAIL bit must then be set.
Without delays both run in Verilator, and with the layout's delays (SDF written from the final
database and the extracted SPEF, one corner per run) in Icarus Verilog, which takes about 25
minutes for two scan patterns.

On the netlist of release 1.0 (run gatesim_0737, runs/gatesim_0737.rst) all 32 patterns
(242,080 bits) pass without delays, two patterns pass with the slow and with the fast delays,
and MBIST passes without delays and at both corners with delays, the stuck cell naming only its
memory. Only two of the 32 patterns were simulated with delays.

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

``signoff run signoff/madanga.toml`` runs every check of the sign-off command. Signed off means
``SIGNOFF PASS`` from the sign-off command and every check of ``make own-checks`` passing, in one
run of ``make signoff``.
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
our own checks. The ECO stage (``make eco-gds``) is not part of it (runs/eco_2244.rst).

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

* The ten runs are open-loop. The closed loop of the ``loop`` run uses a model of the acoustics
  in the bench, a pure delay and gain each way, and runs only on the RTL.
* The modulator's clamps and overload recovery cannot be reached from the pins.
  Full scale lies 3 dB below the loop's maximum stable amplitude, and the ``sat_24`` of the sum
  keeps every input at or below full scale, so the ``overload`` run can only show that no
  clamp acts.
  The output stage unit test reaches them by writing the integrator states, and the model by
  ``test_modulator``.
* The stop of the FB_LATENCY count at 255 cannot be reached from the pins, since every sample
  reaches the output stage 34 cycles after its CIC ``valid`` (read in the RTL, not proved).
  Only the output stage unit test reaches it, by leaving out a CIC ``valid``.
* SRAM power comes from the kit's Liberty views of the macros, so every power figure that
  includes the SRAMs is an estimate.
* The ten runs are judged on the RTL. Coverage of lines and branches passes (sign-off run of
  commit 3237262). The mutant check's bar is met only with the ``scan`` run of the extra
  bench, which a release does not count (section "Mutants"). In runs signoff_1239 and
  signoff_1923 the ten runs also passed on the synthesis netlist and on the final netlists of
  flow_1239 and flow_1923, with the SRAMs started at ones and at three random fills (gatesim,
  20 of 20 items).
* The scan capture timing takes the tester's changes of the other primary inputs one shift
  period after the capture edge (Integration notes, section "Scan test"). No testbench holds the
  test program to that; a program that changes them at the capture edge is not covered.
* The scan shift simulation and the capture timing judge the chains and the paths, not the
  test's coverage of faults: no fault simulation has been run.
