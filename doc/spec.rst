Madanga-ANC specification
=========================

Madanga-ANC is a standalone hybrid noise-cancellation processor for earbuds in IHP SG13G2.
Three PDM microphones enter on the west edge of the die: two outer microphones give the
feedforward references and one inner microphone gives the feedback error.
Fixed biquad chains run on every microphone at 384 kHz, an FxLMS adaptive filter runs on the
two references at 96 kHz, and the sum of all paths leaves the east edge as a 3.072 MHz PDM
stream for the amplifier.
A host sets the chip up over SPI, and a JTAG TAP controls scan and memory BIST.
The chip is one flat sign-off level, ``madanga``, which holds the pad ring and the core
``madanga_core`` (instance ``u_core``).

This document is the plan of the chip.
What is seen at the ports and registers is specified in the interface specification, and the
faults found in the plan, with their fixes, are kept in the design review table.

Clocks and time base
--------------------

Every datapath register runs from one clock, CLK at 138.24 MHz (7.2338 ns), which is 45 times
the PDM rate.

.. list-table::
   :header-rows: 1

   * - Clock (SDC name)
     - Source
     - Frequency
     - Used by
   * - ``clk``
     - pad ``clk``, southwest corner
     - 138.24 MHz
     - all signal processing, registers, MBIST
   * - ``mic_clk_ff``, ``mic_clk_fb``
     - CLK / 45, generated on the output ports of the same names
     - 3.072 MHz
     - outer and inner microphones
   * - ``amp_clk``
     - CLK / 45, generated on the output port ``amp_clk``
     - 3.072 MHz
     - amplifier
   * - ``sclk``
     - pad ``spi_sclk``
     - 20 MHz, asynchronous
     - SPI shift logic
   * - ``tck``
     - pad ``tck``
     - 10 MHz, asynchronous
     - TAP

In scan shift the ``clk`` pad carries a 25 MHz shift clock, and the SPI shift logic is clocked
from it as well.

All timing is counted in CLK cycles from the release of the CLK-domain reset.
The frame counter ``frame_cnt`` is 0 in the first cycle after the release and counts 0 to 1,439,
one 96 kHz sample.
From it we derive:

* ``sub_cnt`` = ``frame_cnt`` mod 360, the position in the 384 kHz sample, and
  ``sub_index`` = ``frame_cnt`` div 360 (0 to 3);
* ``bit_phase`` = ``frame_cnt`` mod 45, the position in the 3.072 MHz bit slot, and
  ``bit_slot`` = ``sub_cnt`` div 45 (0 to 7).

The 384 kHz sample counter k and the 96 kHz frame counter m start at 0 with the counters above,
so sample k = 4m + ``sub_index`` lies in frame m.

A register written as ``r <= f(frame_cnt)`` loads at the clock edge that ends the cycle in which
``frame_cnt`` has the value named.
With this convention the events of a frame are these:

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle in which the register loads
   * - ``mic_clk_ff``, ``mic_clk_fb`` and ``amp_clk`` rise / fall
     - ``bit_phase`` = 44 / 21 (high for 22 cycles, low for 23)
   * - PDM capture of each microphone bit
     - ``bit_phase`` = 19, the edge 20 periods after the microphone clock rose
   * - ``amp_dat`` launch
     - ``bit_phase`` = 7, the edge 8 periods after ``amp_clk`` rose
   * - CIC output register, ``valid`` pulse high in the next cycle
     - ``sub_cnt`` = 339 (the last capture of the sample is at ``sub_cnt`` = 334)
   * - Commands from CTRL take effect
     - ``frame_cnt`` = 1,439 (engines start and stop at frame boundaries)
   * - LMS adaptive output register
     - ``frame_cnt`` = 339, the value of the pass that ran in the previous frame
   * - Interpolator takes a new output-stage sample
     - ``sub_cnt`` = 89 (start of bit slot 2)

Microphone bit n of a microphone is the value captured in bit slot n after the reset release,
counted from 0.
Because every microphone launches its data on the rising edge of its clock and holds it until
about the falling edge, the capture at 20 periods lies about 9 ns after the latest arrival
(130 ns) and 14 ns before the release.

Datapath
--------

Numbers are two's complement.
A value named Qa.b has a sign, a - 1 integer bits and b fraction bits.
``sat_N(v)`` clips v to the N-bit signed range, ``v >>> s`` is an arithmetic right shift
(rounding toward minus infinity), and every rounding below is "add half, then shift".

PDM capture and CIC decimation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A PDM bit of 1 counts as +1 and a bit of 0 as -1.
Each microphone has a fifth-order CIC decimator (differential delay 1) that decimates by 8.
Its integrators are 17 bits wide and wrap, which is exact for a CIC, and start at zero at reset.
CIC sample k is formed from bits 8k to 8k + 7, and the output is
``x_cic[k] = sat_16(comb output)``, so a run of ones gives +32,767 rather than wrapping to
-32,768.

.. list-table::
   :header-rows: 1

   * - Microphone
     - Instance
     - Sample name
   * - outer, feedforward 0 (``mic_dat_ff0``)
     - ``u_pdm_ff0``
     - ``x_ff0``
   * - outer, feedforward 1 (``mic_dat_ff1``)
     - ``u_pdm_ff1``
     - ``x_ff1``
   * - inner, feedback (``mic_dat_fb``)
     - ``u_pdm_fb``
     - ``x_fb``

The CICs run whenever the chip is out of reset, ANC or not.

Biquad engine
~~~~~~~~~~~~~

The biquad engine runs 20 second-order sections per 384 kHz sample on one pipelined
multiply-accumulator: sections 0 to 5 filter ``x_ff0``, sections 6 to 11 filter ``x_ff1`` and
sections 12 to 19 filter ``x_fb``.
Data are Q1.23 (24 bits) and coefficients Q2.22 (24 bits).
The first section of a chain takes ``x = x_cic << 8``, and every later section takes the
previous section's ``y24``.
Section i of sample k, with states ``s1`` and ``s2`` (48 bits, at the product scale
2\ :sup:`-45`), computes in transposed direct form II:

.. code-block:: text

   y_full = sat_48(b0*x + s1)
   y24    = sat_24((y_full + 2^21) >>> 22)
   s1     = sat_48(b1*x + s2 - ((a1*y_full) >>> 22))
   s2     = sat_48(b2*x - ((a2*y_full) >>> 22))

The state update uses y at full precision, because a rounded y is fed back through 1/A(z),
which amplifies its rounding noise by about 80 dB in a 100 Hz section at 384 kHz.
The product ``a*y_full`` is formed as a high product with ``y_full[47:24]`` (signed) shifted
left by 2, plus a low product with ``y_full[23:0]`` (unsigned) shifted right by 22, which gives
exactly the floor above.
A section therefore takes 7 products, and a sample takes 140.
The accumulator adds a product in one cycle.

The chain outputs are ``y_ff0``, ``y_ff1`` and ``y_fb``, the ``y24`` of sections 5, 11 and 19.
Only ``b0*x + s1`` lies between a section's input and the next section, so a section on the
critical path costs 4 cycles (operand register, product, accumulate, round and saturate).
The three chains interleave on the multiplier, with the b0 products first, and the 120
state-update products follow in the rest of the sample.

.. list-table:: Feedback path, CIC output to output-stage input
   :header-rows: 1

   * - Step
     - Cycles
   * - CIC valid to the first section's product stage (coefficient read)
     - 2
   * - 8 sections of 4 cycles
     - 32
   * - sum with the feedforward and adaptive outputs, saturate
     - 2
   * - output stage input register
     - 1
   * - Total (limit 72), as FB_LATENCY reads it
     - 37

Coefficients sit in a 256 x 32 SRAM in two banks of 128 words, bank b at addresses 128b to
128b + 127.
Section i uses the words 5i to 5i + 4 of its bank in the order b0, b1, b2, a1, a2, each in
bits 23:0 of its word (bits 31:24 are ignored).
A bank switch that the host requests takes effect at the first CIC ``valid`` after the request,
so a sample never mixes two banks.
A BANK_SELECT write that takes effect in the cycle of a CIC ``valid`` switches at that sample or
at the next, and which of the two is free.
The section states are kept across a bank switch.
States start at zero when the engine starts.
A sample still in flight when the engine stops gives no result, and the chain outputs go to 0.

FIR decimator and DC blocker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One 32-tap FIR filters each of the three CIC outputs and decimates by 4 to 96 kHz.
Its coefficients h are fixed, symmetric (h[31 - i] = h[i]) and sum to 32,768:

.. code-block:: text

   h[0..15] = -11, 26, 78, 135, 154, 72, -153, -484,
              -781, -823, -386, 641, 2176, 3925, 5460, 6355

The response is flat to within 0.12 dB up to 20 kHz, at least 51.8 dB down above 60 kHz and
58.6 dB down above 68 kHz.
Output m of a channel is formed after CIC sample 4m + 3:

.. code-block:: text

   f[m] = sat_24((sum_{i=0..31} h[i] * x_cic[4m + 3 - i] + 2^6) >>> 7)

where a sample from before the engine's start counts as zero.
Each output then passes a first-order DC blocker, which the adaptation needs, because the
speaker and the ear carry no DC and a DC offset in the error would drive the weights without
bound.
The blocker integrates its own output exactly, so its output has no DC at all:

.. code-block:: text

   d[m]   = sat_24(f[m] - (acc >>> 12))
   acc    = acc + d[m]                     (37 bits, zero at start)

Its corner is 96 kHz / (2 pi 4096), about 3.7 Hz.
The outputs of the two feedforward channels are the references ``ref0`` and ``ref1``, and that of
the feedback channel is the error ``err``.
The host's secondary-path model must include the error's blocker, whose response the adaptation
sees as part of the path.

FxLMS engine
~~~~~~~~~~~~

Each of the three lanes (``u_lms.u_lane_0`` to ``u_lane_2``) adds 128 adaptive taps per
reference, so the adaptive filter has 384 taps per reference (4 ms at 96 kHz).
Weights are Q1.31 (32 bits), and the filter uses their upper 24 bits.
The secondary-path model s has 256 taps, Q1.23 in bits 23:0 of its words.
Pass m runs on ``ref0[m]``, ``ref1[m]`` and ``err[m]`` in three phases:

.. code-block:: text

   F:  y[m]     = sat_24((sum_{r,j} w_r[j][31:8] * x_r[m - j] + 2^22) >>> 23)     j = 0..383
   S:  x'_r[m]  = sat_24((sum_{j=0..255} s[j] * x_r[m - j] + 2^22) >>> 23)        r = 0, 1
   U:  g        = sat_24((err[m] * MU + 2^15) >>> 16)
       w_r[j]   = sat_32(w_r[j] - ((g * x'_r[m - j] + 2^14) >>> 15))            j = 0..383

The output stage adds y to the ear, and the ear adds the speaker to the noise, so the error is
e = d + s * y and the update must descend with w = w - mu e x'.
MU is a 16-bit unsigned register, so mu = MU / 2\ :sup:`16` scales the error.

Lane N holds the references delayed by 128N to 128N + 127 in its history bank, one 48-bit entry
per tap and reference: x in bits 47:24 and the filtered reference x' in bits 23:0.
The entry of reference r at delay 128N + t lies at address 128r + ((m - t) mod 128), so
all lanes share one circular pointer p = m mod 128.
At the start of a pass the entries at 128r + p of all lanes are read, each lane's entry moves to
the next lane (lane 2's drops out), and lane 0 takes ``{ref_r[m], 24'b0}``.
The new x' of lane 0 is written with the bit mask after phase S.
Lane N's weight for reference r and delay 128N + t lies at address 128r + t of its weight bank.

.. list-table:: One pass, in cycles of the phase counter after the FIR valid (cycle 0)
   :header-rows: 1

   * - Phase
     - Lanes
     - Work per lane
     - Cycles
     - Length
   * - history move
     - all
     - one read and one write of both references
     - 1 to 6
     - 6
   * - F, adaptive filter
     - all
     - y partial = sum of w x over 256 entries
     - 7 to 262
     - 256
   * - S, secondary-path filter
     - 0 and 1
     - x' partials over 128 taps of each reference
     - 263 to 518
     - 256
   * - x' sums
     - 0 and 1
     - the S sums drain, and the two new x' are rounded and written to lane 0
     - 519 to 527
     - 9
   * - U, weight update
     - all
     - w = w - g x' over 256 entries
     - 528 to 783
     - 256
   * - last writes
     - all
     - the last four updated weights reach port B
     - 784 to 787
     - 4
   * - Pass (budget 1,440)
     -
     -
     - 0 to 789
     - 790 (LMS_PASS_CYCLES)

Every SRAM request leaves the phase counter through the controller's bus register and then the
lane's own, so it reaches its bank two cycles after the cycle in the table.
The last weight write therefore reaches port B in cycle 789, and LMS_PASS_CYCLES counts the
cycles 0 to 789.
The model SRAM has only the controller's register in its path, and its reads are issued in cycles
261 to 516, two cycles ahead of phase S.

The 256-tap model needs x delayed by 0 to 255, which only lanes 0 and 1 hold, so lane 2 idles
in phase S.
The single-port model SRAM reads alternately for lane 0 (tap t) and lane 1 (tap t + 128), and
each coefficient serves both references on two consecutive cycles.
Port A of a weight bank reads in F and U, and port B writes the updated weight four cycles
behind the read, so the two ports never meet on one address.

A pass starts at the FIR's ``valid`` for frame m, which comes 11 cycles after the last CIC
sample of the frame (``frame_cnt`` = 1,431), and runs on into frame m + 1.
A pass takes MU as it stands in the cycle of its FIR valid.
The engine counts its circular pointer p from the ``lms_load`` pulses, which relies on that
``valid`` arriving before ``frame_cnt`` = 339 of frame m + 1.
Its y is loaded into the adaptive output register at ``frame_cnt`` = 339 of frame m + 2, and
output-stage samples 4(m + 2) to 4(m + 2) + 3 add it.
The engine is asked to run in a frame when LMS_EN and ANC_EN are set and no MBIST waits at the
boundary that begins it.
Phase U writes only when ADAPT_EN is set and the engine is asked to run in the frame in which
the pass runs (frame m + 1 for pass m), so the weights also freeze while gl ramps down.

When the engine starts, it first clears both fields of every history entry in all lanes, and
the weights as well unless the host has written a weight or the engine has run a pass since the
last reset or MBIST (the status bit WEIGHTS_KEPT).
Random or stale banks after power-up or MBIST would otherwise play full-scale noise.
The clear takes 256 cycles in the frame in which the engine starts, at ``frame_cnt`` = 3 to 258
(2 to 257 if the engine's clock gate is already open at the boundary), and the first pass is the
one whose FIR valid comes after the clear (pass F0 when ANC and LMS start together, and pass
Fs when LMS starts in frame Fs while ANC already runs).

The adaptive output is scaled by a ramp gain gl (0 to 64): the output register takes
``(y[m] * gl) >>> 6``.
gl is 0 when the engine starts.
The register loads only in frames that follow a pass, the first at ``frame_cnt`` = 339 of frame
F0 + 2.
At each load gl first steps by one, toward 64 in a frame in which the engine is asked to run and
toward 0 otherwise, and the register then takes ``(y[m] * gl) >>> 6`` with the new gl, so pass
F0 plays with gl = 1.

The engine stops at the first frame boundary at which gl is 0 and it is not asked to run.
The pass that began at ``frame_cnt`` = 1,431 just before that boundary runs to its end, and the
clock gates close after it.
A request seen at that boundary keeps the engine running with its history.
For example, with CTRL = 0x7 for 64 frames and then CTRL = 0x5, gl reaches 0 at the load at
``frame_cnt`` = 339 of some frame m, and the engine stops at ``frame_cnt`` = 1,439 of m.
Pass m still runs to its end in frame m + 1 and leaves its history move and new reference in the
history banks, but it writes no weight and its y never plays.
If CTRL = 0x7 is written again within frame m, the engine keeps running at that boundary with its
history, and gl ramps up from 0 at the next load.
Written a frame later, it starts again with the start clear.

Output stage
~~~~~~~~~~~~

The output stage adds all paths for each 384 kHz sample k, in its input register:

.. code-block:: text

   v[k] = sat_24(y_ff0[k] + y_ff1[k] + y_fb[k] + ya)

where ya is the adaptive output register.
It then interpolates by 8 to 3.072 MHz and drives a fourth-order one-bit delta-sigma modulator
whose bit leaves on ``amp_dat``.
At ``sub_cnt`` = 89 of sample k + 1 the interpolator takes v[k] as its new end point, and over the
next eight bit slots n = 0 to 7 it gives

.. code-block:: text

   u = prev + (((v[k] - prev) * (n + 1)) >>> 3)

ending exactly on v[k], which becomes prev.
A ramp gain ga (0 to 64) then scales u to ``(u * ga) >>> 6``.
ga is 0 when ANC starts and steps by one at every interpolator load (``sub_cnt`` = 89), toward 64
while ANC runs and toward 0 after ANC_EN is cleared.
The new value applies from bit slot 2, so slots 0 and 1 of the starting frame use ga = 0.
The modulator's numbers, its clamps and its overload recovery are given in the section
"Delta-sigma modulator".

Every rise of ``amp_clk`` takes the bit launched at ``bit_phase`` = 7 of the slot that the rise
ends.
When ANC starts, the modulator starts from its reset state, its first bit leaves in slot 0 of the
starting frame, and ``amp_clk`` first rises at the end of that slot, the edge that takes it.
ga then ramps up from 0.
For example, with CTRL = 0x1 taken at a frame boundary, ``amp_dat`` is launched with the first
bit (1) at ``frame_cnt`` = 7, and ``amp_clk`` first rises at the edge that ends ``frame_cnt`` = 44.

When ga reaches 0 at an interpolator load after ANC_EN has been cleared, the modulator stops at
that load and its overload count clears.
``amp_dat`` is held low from bit slot 2 of that sample on, and ``amp_clk`` after the high phase
that begins slot 2 and takes slot 1's bit, so the amplifier sees a stopped clock and mutes.
In cycles, ``amp_clk`` is high through ``bit_phase`` 0 to 21 of slot 2 and stays low after that,
and ``amp_dat`` is launched low at ``bit_phase`` = 7 of slot 2.

If ANC_EN is set again after the output has muted but before the engines have stopped (the
FxLMS engine can hold them during its own ramp), the stage restarts at the next frame boundary as
at a start: the modulator starts from its reset state, ``amp_clk`` first rises at the end of
slot 0, the first end point is 0 and ga ramps up from 0.
The biquad, FIR and DC-blocker states are kept.
ANC_EN seen at the boundary at which the engines would stop keeps them running, and the output
stage restarts there.

The latency register FB_LATENCY holds the number of cycles from the feedback CIC's ``valid`` to
the cycle in which the output-stage input register first holds the new v[k].
The count stops at 255, which a sample would read if no CIC ``valid`` came in the 255 cycles
before it.

Delta-sigma modulator
~~~~~~~~~~~~~~~~~~~~~

The modulator is a fourth-order loop of four delaying integrators in cascade with distributed
feedback (CIFB) and a one-bit quantizer.
Its noise transfer function has all four zeros at DC and a maximally flat high-pass response
whose gain peaks at 1.5 at half the bit rate, the usual limit for a one-bit loop:

.. code-block:: text

   NTF(z) = (z - 1)^4 / D(z)
   D(z)   = z^4 - 3.194364 z^3 + 3.892021 z^2 - 2.135836 z + 0.444445
          = w^4 + 0.805636 w^3 + 0.308928 w^2 + 0.065113 w + 0.006265      (w = z - 1)

The input enters the first integrator only, so the signal transfer function D(1) / D(z) is
unity at DC and flat to within 0.01 dB up to 20 kHz.

We work in integers throughout.
The input q of a bit slot is the interpolator output after the ramp gain, ``(u * ga) >>> 6``,
24 bits, and it is added to the first integrator without scaling.
The quantizer level is set by the feedback constants alone: in the units of the first
integrator it is A1 = 19 x 2\ :sup:`20`, so the 24-bit full scale 2\ :sup:`23` is 8/19 = 0.421
of the level.
The loop stays stable for DC up to 0.60 of the level (its maximum stable amplitude, MSA, found by
simulation), so full scale lies 3.1 dB below the MSA.
The clip at that level is the ``sat_24`` of v[k]: the interpolator stays between its two end
points and ga is at most 64, so q never leaves the 24-bit range.
The other constants are the coefficients of D in w scaled by the state scales.
With L = A1 / 0.006265 (about 3.18 x 10\ :sup:`9`) they are A2 = 0.065113 L / 4,
A3 = 0.308928 L / 16 and A4 = 0.805636 L / 32, rounded to integers.
The shifts between the integrators give the four states about the same range.

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
     - Hex
   * - A1
     - 19,922,944
     - 0x1300000
   * - A2
     - 51,763,322
     - 0x315D87A
   * - A3
     - 61,397,297
     - 0x3A8D931
   * - A4
     - 80,057,137
     - 0x4C59331

Each bit slot j makes one step.
The bit launched on ``amp_dat`` in slot j is taken from x4 as the step of slot j - 1 left it,
and the step of slot j then uses q[j], the value for slot j:

.. code-block:: text

   bit = (x4 >= 0)                                    launched in slot j
   f   = bit ? +1 : -1
   x4  = clamp(x4 + (x3 >>> 1) - f * A4)
   x3  = clamp(x3 + (x2 >>> 2) - f * A3)
   x2  = clamp(x2 + (x1 >>> 2) - f * A2)
   x1  = clamp(x1 + q[j] - f * A1)

   clamp(s) = min(max(s, -2^29), 2^29 - 1)

Every right-hand side uses the states left by slot j - 1.
The lines can therefore be computed in parallel, or one after another in the order shown with
the states updated in place.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width (signed)
     - Note
   * - q
     - 24
     - ``(u * ga) >>> 6``
   * - x1 to x4
     - 30
     - clamped to -2\ :sup:`29` and 2\ :sup:`29` - 1
   * - sums before the clamp
     - 31
     - cannot overflow
   * - overload count c
     - 6 (unsigned)
     - 0 to 32

At full-scale input (DC of either sign, sines up to 20 kHz, square waves and random steps at
384 kHz) the largest state magnitude is 2\ :sup:`27.6`.
The clamps therefore leave a margin of 2.6 and never act on a 24-bit input.
They exist for a loop that has gone unstable anyway.

A slot is clamped when at least one of its four sums lies outside the clamp range.
The overload count c goes up by one in a clamped slot and down by one in any other slot, never
below 0.
When c reaches 32, that slot writes 0 into all four integrators instead of the clamped sums, and
c returns to 0.
The output ``overload`` (STATUS bit OVERLOAD) is high while c is not 0.
Note that we count up and down rather than count consecutive clamped slots.
An unstable loop settles into a large limit cycle that clamps in about 9 of 10 slots, so a count
of consecutive slots would rarely complete and the loop would stay stuck after the input
returns to range.

In the reset state x1 to x4 and c are 0, so the first bit after a reset is 1.
The modulator is in this state in slot 0 of the frame in which ANC starts.

.. list-table:: Modulator performance (simulation of the integer loop above)
   :header-rows: 1

   * - Figure
     - Value
   * - MSA, DC of either sign, stable for 2\ :sup:`20` slots
     - 0.60 of the level (0.61 fails)
   * - full scale
     - 0.421 of the level, 3.1 dB below the MSA
   * - ones density at full-scale DC
     - 0.711 (positive), 0.289 (negative)
   * - in-band noise and distortion, 20 Hz to 20 kHz, 1 kHz sine at -3 dBFS
     - -96 dBFS
   * - in-band noise, 20 Hz to 20 kHz, 1 kHz sine at -60 dBFS
     - -99 dBFS

Modes and engine control
------------------------

.. list-table::
   :header-rows: 1

   * - Mode (SDC name)
     - ``test_mode``
     - ``scan_en``
     - ``BIST_EN``
     - ``clk``
   * - func
     - 0
     - 0
     - 0
     - 138.24 MHz
   * - shift
     - 1
     - 1
     - 0
     - 25 MHz
   * - bist
     - 0
     - 0
     - 1
     - 138.24 MHz

The control register bits ANC_EN, LMS_EN and ADAPT_EN are taken at frame boundaries only, so an
engine never starts or stops inside a pass or a sample.
ANC_EN starts the biquad engine, the FIR, the DC blockers and the output stage, and clears their
states.
LMS_EN starts the FxLMS engine when ANC runs.
With ANC_EN clear, the biquad engine, the FIR and the output stage stop at the first frame
boundary at which the output has muted and the FxLMS engine was already stopped before that
boundary.
The chip is then idle: only the CICs, the SPI and the TAP run, and the engines' clock gates are
closed.

Test and reset
--------------

The TAP has a 4-bit instruction register with IDCODE, BYPASS, SCAN_MODE and MBIST (interface
specification, section "TAP").
SCAN_MODE sets ``test_mode``, which clocks the SPI shift logic from CLK and bypasses the reset
synchronizers, and ``scan_en`` opens every clock gate through its test enable.
Four scan chains of about equal length hold every CLK-domain and SCLK-domain register.
The TAP's registers stay off the chains, because they hold the test mode.
Each chain runs through the registers of one clock gate's tree before it moves to the next, and
every link between two trees goes through a lockup latch (``sg13g2_dllrq_1``, transparent while
the launching clock is low), so that a late capturing tree cannot take the new bit in the same
edge.
The flow stitches the chains after global placement, with 62 crossings and 62 latches on the
placed design of this netlist (1,892 + 3 x 1,891 registers).
MBIST runs March C- at speed on each SRAM in turn through its BIST port.
BIST_EN comes from ``u_mbist`` registers in the CLK domain, after the start request has been
synchronized from TCK, and it is held low under ``test_mode``.
Before BIST_EN rises the engines stop at their boundaries and host accesses are refused, and MEN
is low for a cycle before and after each change of BIST_EN.
A weight bank is tested with its writes on port B and its reads on port A, so one March covers
both ports.

``rst_n`` clears the CLK domain (asynchronous assertion, synchronized release), the SPI frame
logic and the TAP's SCAN_MODE and MBIST enables.
It does not reset the TAP controller, because IEEE 1149.1 does not allow a system reset to
disturb a board's JTAG chain; ``trst_n`` and TMS do that.
The interface specification gives each reset's effect and minimum length.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Kit macro
     - Size (um)
     - Use
   * - ``u_core.u_bq.u_coef_ram``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.6 x 118.8
     - biquad coefficients, two banks
   * - ``u_core.u_lms.u_smodel_ram``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.6 x 118.8
     - secondary-path model, 256 taps
   * - ``u_core.u_lms.u_lane_N.u_weight_ram``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.8 x 137.0
     - weights, read on port A, written on port B
   * - ``u_core.u_lms.u_lane_N.u_hist_ram``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 596.5 x 118.8
     - x and x' history

Each SRAM sits behind a wrapper (instance path ending in ``u_macro``), which registers every DOUT
bit in a flip-flop beside the macro, because at the slow corner the read access takes 5.1 to
5.4 ns of the 7.23 ns period and DOUT may carry only 64 fF.
Logic starts from that register, so read data are available two cycles after the request.
At the slow corner the inputs need 0.92 to 0.97 ns of hold on the address and 1.03 to 1.05 ns
on data and mask, which clock-to-Q does not cover, so the flow adds delay cells there.
The DLY pins are tied high, as the datasheet requires.

Floorplan
---------

The die is a square of 2,368 um with 56 pads round a square core of 1,648.32 x 1,648.08 um
(3,434 sites of 0.48 um by 436 rows of 3.78 um).
The core's lower left corner lies at (360, 359.1) in die coordinates.
Positions below are core coordinates unless they are marked as die coordinates.

Core and die size
~~~~~~~~~~~~~~~~~

We size the core from the area at the start of placement, which is the synthesized netlist
after the floorplan stage has removed the synthesis buffers and swapped every register for its
scan twin.
Repair and the clock tree add area later, and a core sized after them would start too empty
(Design review, case R8).
In the placement run the start area is 813,520 um\ :sup:`2` of standard cells and
600,324 um\ :sup:`2` of SRAMs.
At 52% this asks for 2,718,930 um\ :sup:`2`, a square of 1,648.9 um, and the nearest site and
row counts give 2,716,563 um\ :sup:`2`, so utilization starts at 52.05%.
The die adds 360 um on each side: 40 um between the core and the pads for the core ring, 180 um
of pad, a 70 um bond pad and 70 um to the seal ring.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Placement run
   * - logic cells (without synthesis buffers, pads and SRAMs)
     - about 44,000 (first estimate about 32,000)
     - 43,755
   * - standard-cell area at the start of placement, with scan flops
     - about 600,000 um\ :sup:`2`
     - 813,520 um\ :sup:`2`
   * - core side at 52%
     - about 1,520 um
     - 1,648.32 x 1,648.08 um
   * - die side
     - 2,368 um at most (die area at most 5,607,424 um\ :sup:`2`)
     - 2,368 um
   * - utilization after placement
     -
     - 53.5%

The first estimate from the units was about 32,000 logic cells.
The first synthesis at 3 lanes, which the eight SRAMs fix, gave 43,755, 37% more, and the
planned size is about 44,000 logic cells since then, with the sign-off ceiling unchanged at
64,000.
The outline at RTL freeze is a limit too: the die area stays within 5,607,424 um\ :sup:`2`,
the 2,368 um square that 52% starting utilization gave.
Registers alone take 370,453 um\ :sup:`2` of the synthesized area (7,562 registers), and the
biquad engine (2,491 registers, 1,920 of them section states) and the FIR (1,294) hold half of
them.
The lane count stays at 3, so the SRAMs and their placement are those of the plan.

Pad ring
~~~~~~~~

Each side has 1,728 um between its corner cells, and a pad is 80 um wide.
The longest row, the south side with 17 pads, takes 1,360 um, and I/O fillers close the rest.
Pads are placed by instance name in the order below (west and east from south to north, north
and south from west to east).

.. list-table::
   :header-rows: 1

   * - Side
     - Pads in order
     - Count
   * - West
     - ``clk``, IOVSS, IOVDD, ``mic_clk_fb``, ``mic_dat_fb``, VSS, VDD, IOVSS, IOVDD,
       ``mic_clk_ff``, ``mic_dat_ff0``, ``mic_dat_ff1``, IOVSS, IOVDD
     - 14
   * - North
     - IOVDD, IOVSS, ``spi_cs_n``, ``spi_sclk``, ``spi_mosi``, ``spi_miso``, VDD, VSS, ``irq``,
       IOVDD, IOVSS, IOVDD, IOVSS, IOVDD, IOVSS
     - 15
   * - East
     - IOVSS, IOVDD, VSS, VDD, VSS, VDD, IOVSS, IOVDD, ``amp_clk``, ``amp_dat``
     - 10
   * - South
     - ``trst_n``, ``tck``, ``tms``, ``tdi``, ``tdo``, ``rst_n``, VDD, VSS, ``scan_en``,
       ``scan_in[0]`` to ``scan_in[3]``, ``scan_out[0]`` to ``scan_out[3]``
     - 17

There are 28 signal pads, five core VDD and five core VSS pads (at least one pair per side, and
the second east pair beside the lanes) and 18 I/O supply pads.

SRAM placement
~~~~~~~~~~~~~~

The data flow runs from west to east, so the three FxLMS lanes form a stack in the east half,
and the coefficient and model banks sit in the west half near the logic that reads them.
The flow finds each SRAM by instance name and places it on the site and row grid, so that the
rows beside every SRAM stay whole.

.. code-block:: text

   y (um)                        x 885.12  945.12                           1648.32
   1648 +------------------------------------------------------------------------+
        |  u_spi, u_regs                  |        u_out          (amp pads)     |
   1362 |  +----------------+             |  W0 weight bank  R0                  |
        |  | coefficient R0 |             c  lane 0 channel                      |
   1289 |  +----------------+             o  H0 history bank MX                  |
        |  u_bq, u_pdm_*, u_fir  +--------r                                      |
    922 |                        | model  r  W1 / lane 1 channel / H1            |
        |  u_lms controller      +--------i                                      |
        |                                 d  W2 / lane 2 channel / H2            |
      0 +------------------------------------------------------------------------+
          clk pad at the south end of the west side, TAP pads on the south side

.. list-table:: SRAM positions (lower left corner)
   :header-rows: 1

   * - Instance (``u_core.`` ... ``.u_macro``)
     - Orientation
     - x (um)
     - y (um)
   * - ``u_lms.u_lane_2.u_hist_ram``
     - MX (pins up)
     - 1,051.68
     - 0.00
   * - ``u_lms.u_lane_2.u_weight_ram``
     - R0 (pins down)
     - 945.12
     - 302.40
   * - ``u_lms.u_lane_1.u_hist_ram``
     - MX
     - 1,051.68
     - 461.16
   * - ``u_lms.u_lane_1.u_weight_ram``
     - R0
     - 945.12
     - 763.56
   * - ``u_lms.u_lane_0.u_hist_ram``
     - MX
     - 1,051.68
     - 922.32
   * - ``u_lms.u_lane_0.u_weight_ram``
     - R0
     - 945.12
     - 1,224.72
   * - ``u_lms.u_smodel_ram``
     - R0
     - 468.48
     - 922.32
   * - ``u_bq.u_coef_ram``
     - R0
     - 234.24
     - 1,288.98

Every lane bank is flush with the core's east edge to within a site, and lane 2 stands on the
south edge.
Each lane is a horizontal band with its history bank at the bottom (MX, pins facing up), the
lane channel above it, and its weight bank on top (R0, pins facing down), so both banks face
the lane logic in the channel.
The channel is planned at 180 um and the gap between bands at 20 um, and both are rounded up to
the row grid, because the SRAM heights are not whole rows.
That gives channels of 183.6 um and gaps of 21.8 um:

.. code-block:: text

   band   = 118.78 (history) + 183.62 (channel) + 136.97 (weight) = 439.37 um
   stack  = 3 x 439.37 + 2 x 21.79                                = 1,361.69 um
   free   = 1,648.08 - 1,361.69                                   = 286.39 um above the stack

The plan had a stack of 1,348 um and about 170 um above it.
The larger core leaves 286 um for the output stage, and the flow stops if less than 150 um
remain.

The model bank stands west of the corridor, level with lane 0's history bank, and faces down
onto the FxLMS controller, which feeds lanes 0 and 1.
Its east edge (885.12) is the corridor's west edge.
The coefficient bank is centred in the west half with its top 240 um below the core's north
edge, which leaves room above it for the SPI slave and the registers.
It faces down onto the biquad engine, and 248 um separate it from the model bank.

Corridor and blockages
~~~~~~~~~~~~~~~~~~~~~~

The SRAMs block Metal1 to Metal4, and Metal4 is the only vertical signal layer (Metal5 runs
horizontally), so no signal can cross the lane stack from north to south.
That traffic goes through a corridor 60 um wide between the stack and the west half, from x
885.12 to 945.12 and from the south edge to the top of the stack.

.. list-table::
   :header-rows: 1

   * - Blockage
     - Area (um)
     - Kind
     - Purpose
   * - corridor
     - x 885.12 to 945.12, y 0 to 1,361.69
     - soft
     - keeps the north-south route past the stack mostly free of cells
   * - channel mouths, one per lane
     - x 945.12 to 975.12, over the channel's height
     - soft
     - keeps logic out where the lane traffic turns in from the corridor
   * - band gaps, two
     - x 945.12 to the core's east edge, over the gap's height
     - hard
     - the gaps carry only supply straps
   * - SRAM keep-out
     - 5 um round every SRAM
     - rows cut
     - no cell abuts a macro

IHP SG13G2 needs no tap cells.
Signals are routed on Metal2 to Metal5, Metal1 holds the cells' pins and rails, and TopMetal1
and TopMetal2 carry power only.

Clock tree
----------

CLK enters at the ``clk`` pad, the southmost pad of the west side (die y 400), which lies 41 um
above the core's lower left corner.
The plan builds the tree in three levels.
A placed and buffered trunk with double width and spacing runs on Metal5 and Metal4 from the
pad to a tap near the centroid of the sinks.
The engine-level clock gates hang from that tap, and CTS builds a balanced tree below each of
them, with at most 8 sinks per driver.

.. list-table:: Engine-level clock gates
   :header-rows: 1

   * - Gate
     - Sinks on its output in the placement run
   * - ``u_bq.u_gate``
     - 548 registers, 40 section-state gates (48 registers each), 2 SRAM clock pins
   * - ``u_fir.u_gate``
     - 1,268 registers
   * - ``u_lms.u_gate``
     - 862 registers, 2 SRAM clock pins
   * - ``u_lms.u_lane_N.u_gate`` (N = 0, 1, 2)
     - 430 registers and 6 SRAM clock pins each
   * - ``u_out.u_gate``
     - 417 registers
   * - ``u_regs.u_clock_gate``
     - 210 registers
   * - ``u_mbist.u_clock_gate``
     - 41 registers

The CICs run whenever the chip is out of reset, so their phase gates (four per CIC, for the low
and high parts of the integrators and the comb) are not behind an engine gate, and neither are
the biquad's section-state gates, the time base, the SPI and the ungated registers of each unit.
The 61 gates are all ``sg13g2_slgcp_1`` cells behind ``clock_gate`` wrappers, and ``scan_en``
opens every one of them under ``test_mode``.

The level between the tap and the engines is built by the clock-tree stage's own script, not
by the tree builder.
Each engine gate is placed at the tap, in the corridor west of the lane stack, and drives a
branch of four ``sg13g2_buf_16`` on an L-shaped path to the centroid of its engine's sinks.
The tree builder then builds the local tree from the branch's last buffer.
The registers and small gates that hang straight from the clock get one such branch for each
unit, with the gates on a branch apart from the registers, because the tree builder balances a
gate's tree against plain registers on one net only coarsely.
Every branch has the same number of buffers, so branches match by construction, and what is
left is balanced by delay cells at a branch's first buffer, right after its gate, where they stop
with the gate in idle.
Tap buffers after the trunk feed the branches, at most eight each, and the SPI clock mux hangs
from a tap buffer directly, because it passes CLK in scan shift only.
Trunk, tap nets and branches carry a rule of double width and spacing.

The placement run has 7,562 registers and 22 SRAM clock pins (the functional and the BIST clock
pin of every port).
Their centroid lies at die (987, 1,187), in the west half and about 260 um west of the
corridor, because the biquad engine and the FIR sit there.
The plan expected it at the west edge of the lane stack.
The tap position is therefore taken from the placed sinks in the clock-tree stage, and the
trunk from the pad to the centroid is about 1,450 um long (Manhattan).

.. list-table:: Insertion budget at the slow corner
   :header-rows: 1

   * - Part
     - Budget (ns)
   * - pad (``sg13g2_IOPadIn``, rising edge)
     - 0.3
   * - trunk (1,688 um) and tap buffer
     - 1.2
   * - engine-level gate
     - 0.3
   * - branch from gate to engine
     - 0.6
   * - local tree
     - 1.0
   * - total, nominal
     - 3.4
   * - total, late arrival with 5% derate (limit 3.5)
     - 3.57

The plan counted 0.2 ns for the pad and 0.6 ns for the trunk.
In the placement run the same pad cell rises in 0.26 ns on ``rst_n``, so we count 0.3 ns, and
the trunk runs 1,688 um from the southwest pad to the tap beside the sink centroid, so it takes
twice the plan's share.
The budget is therefore 0.07 ns over the limit, and the trunk is where it must be won back.

Insertion delay is the latest late arrival at any sink, with the 5% derate of the constraints.
Skew is taken as the timer takes it between two sinks: the latest late arrival against the
earliest early arrival, less the pessimism of the path that both share (for two sinks on
different branches, the pad, the trunk and the tap buffer).
Both are judged at the slow corner, and the nominal spread is reported beside them.
Skew must stay within 0.6 ns over all sinks, SRAM clock pins included, and the SRAM clock pins
are balanced with the registers, because the wrapper registers beside each macro take its output
in the next cycle.
Every register's clock pin must see at most 150 ps of slew at the typical corner, and the tree is
built for 150 ps at the slow corner.

Measured figures are in the run records.

Power grid
----------

The core supply enters through the five VDD and five VSS pads and spreads over a ring, a mesh
and the cell rails.

.. list-table::
   :header-rows: 1

   * - Level
     - Layers
     - Width (um)
     - Pitch and placement
   * - core ring
     - TopMetal1 (east and west sides), TopMetal2 (north and south sides)
     - 12
     - VDD and VSS 5 um apart, 5 um outside the core, joined to the ten core pads
   * - mesh
     - TopMetal1 (vertical) and TopMetal2 (horizontal)
     - 4
     - 75.6 um pitch per net (20 rows), VDD and VSS alternating 37.8 um apart, 22 straps of each
       net on each layer, ends on the ring
   * - rails
     - Metal1
     - 0.44
     - on every row, with via stacks up to each TopMetal1 strap
   * - SRAM straps
     - Metal5
     - 2
     - 20 um pitch per net over every SRAM (5 um halo), with vias up to TopMetal1

The ring takes 34 um of the 40 um between the core and the pads.
Each SRAM has its supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) on vertical Metal4, with
``VDD!`` and ``VDDARRAY!`` each over part of the height and ``VSS!`` over all of it.
The horizontal Metal5 straps cross every one of these pins and carry them up to the
TopMetal1 mesh, which gives 51 straps of each net over the eight banks.

TopMetal2 spacing
~~~~~~~~~~~~~~~~~

The kit requires 5 um between TopMetal2 lines where one of them is wider than 5 um and they run
side by side for more than 50 um (TM2.bR).
The mesh straps are 4 um wide, so the rule never binds between two straps.
The ring's 12 um TopMetal2 lines stand exactly 5 um apart, which meets the rule with no margin,
and the nearest parallel mesh strap lies 12.1 um inside the inner ring line.
The pad connections add short TopMetal2 lines of 8.3 to 20 um width between the pads and the
ring.
Only a check of the GDS can judge them, and none has run yet.

IR-drop budget
~~~~~~~~~~~~~~

The static drop must stay within 2% per rail at 1.25 times full-load power, which is 24 mV at
1.2 V.
Full-load power is not known yet, so the grid is sized for 60 mW at 1.2 V, which is 50 mA, or
62.5 mA per rail at 1.25 times.

.. list-table:: Hand calculation, not a tool run
   :header-rows: 1

   * - Part
     - Drop (mV)
   * - ring, between the two neighbouring core pads farthest apart on it (1,680 um)
     - about 6
   * - mesh
     - about 2
   * - Metal1 rails between straps
     - under 0.1
   * - total, against 24
     - about 8

The margin of about three times leaves room for a full load above 60 mW, and the sign-off drop
check on the routed layout decides.
Sign-off judges the drop at the simulated full-load power, so its limit there is
2% / 1.25 = 1.6%.

Power
-----

Power is judged on three workloads of the top-level testbench, each with its own activity.

.. list-table::
   :header-rows: 1

   * - Workload
     - Bench run
     - What runs
   * - full load
     - ``+test=workload``
     - full adaptation on broadband noise at all three microphones
   * - fixed filters
     - ``+test=fixed``
     - CICs, biquad engine, FIR and output stage, with the FxLMS engine's clock gates closed
       and its SRAMs disabled
   * - idle
     - ``+test=idle``
     - CICs, SPI and TAP only, with the output stage stopped and ``amp_clk`` held low

.. list-table::
   :header-rows: 1

   * - Ratio
     - Limit
   * - idle standard-cell power / full-load standard-cell power
     - at most 15%
   * - fixed-filter power of cells and SRAMs / full-load power of cells and SRAMs
     - at most 60%

The clock tree is most of the idle power, which is why the engine-level gates sit at the root
of each engine's tree.
SRAM power comes from the kit's Liberty views of the macros, so every figure that includes the
SRAMs is an estimate.
Measured figures are in the run records.

Timing budgets
--------------

Every mode is timed at the slow corner for setup and at the slow and fast corners for hold,
with 0.22 ns of setup and 0.05 ns of hold uncertainty and a 5% derate on cells and wires.
Every pad sees an ``sg13g2_buf_4`` driver and a 5 pF load.
The modes are those of the section "Modes and engine control".
Memory BIST reads the function constraints with BIST_EN held high.
Scan shift has its own 40 ns clock, and the tester drives and strobes every pin but the TAP
10 ns in and out against CLK.

.. list-table:: Interfaces in function mode
   :header-rows: 1
   :widths: 14 16 35 35

   * - Interface
     - Budget
     - How it is timed
     - Why the exception holds
   * - ``mic_dat_*``
     - 130 ns after the microphone clock at its pin
     - against the generated clocks ``mic_clk_ff`` and ``mic_clk_fb`` (CLK / 45 on their output
       ports), multicycle setup 20 and hold 19 into the ``mic_bit`` capture registers
     - the capture registers load only at ``bit_phase`` = 19, which the assertions
       ``mic_ff_capture`` and ``mic_fb_capture`` in ``clk_reset`` check
   * - ``amp_dat``
     - 150 ns before ``amp_clk`` rises
     - against the generated clock ``amp_clk``, multicycle setup 37 and hold 44
     - the bit is launched only at ``bit_phase`` = 7 (assertion ``amp_dat_launch``) and holds
       until 8 periods after the capturing edge
   * - ``spi_cs_n``, ``spi_mosi``
     - 20 ns in
     - against SCLK rising at the pin
     -
   * - ``spi_miso``
     - 25 ns out
     - against SCLK rising at the pin, captured by the host one period after launch
     -
   * - ``tms``, ``tdi``
     - 40 ns in
     - against TCK rising at the pin
     -
   * - ``tdo``
     - 40 ns out
     - launched on TCK falling, against the next TCK rise
     -
   * - ``irq``
     - 7.2 ns
     - ``set_max_delay`` without clock latency, no hold check
     - the host reads ``irq`` without a clock
   * - ``rst_n``, ``trst_n``
     - 7.2 ns to every clear pin
     - ``set_max_delay`` without clock latency, no hold check
     - both resets are asynchronous, and their release is synchronized where a clock domain
       needs it
   * - SCLK to CLK and back
     - 7.2 ns
     - ``set_max_delay`` without clock latency, no hold check
     - request and acknowledge toggles pass ``sync_2ff`` synchronizers, and the held address,
       write data and read data are taken only after them
   * - TCK to CLK and back
     - 7.2 ns
     - ``set_max_delay`` without clock latency, no hold check
     - the MBIST start request and DONE pass synchronizers, and the fail bits are taken only
       behind the synchronized DONE
   * - SPI post-reset block
     -
     - recovery and removal not checked on ``u_spi.frame_blocked`` and
       ``u_spi.u_reset_seen_sync``
     - their inputs equal the reset value at every release except at the synchronizer's first
       stage, and a bound from SCLK would count the 20 ns input budget of ``spi_cs_n``
   * - ``scan_in``, ``scan_out``
     - 10 ns in and out
     - cut by false paths
     - the scan ports are used only in scan shift, which is timed in its own mode

Note that the multicycle paths on ``mic_dat_*`` rest on the capture phase given in the section
"Clocks and time base", so every microphone must be strapped to launch on the rising edge.

The MISO release is combinational from ``spi_cs_n``, because MISO must float whenever
``spi_cs_n`` is high.
That path is timed as 20 ns in plus 25 ns out in one 50 ns SCLK period, which leaves about
4.8 ns for two pads and one gate, and the placement run misses it by 0.55 ns.

Scan capture (``test_mode`` high, ``scan_en`` low) is none of the three modes above, so it gets
its own setup and hold run at 25 MHz with no crossing exceptions (Design review, case S5).
