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

The response is flat to within 0.12 dB up to 20 kHz and 59 dB down above 60 kHz.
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

.. list-table:: One pass
   :header-rows: 1

   * - Phase
     - Lanes
     - Work per lane
     - Cycles
   * - history move
     - all
     - one read and one write of both references
     - 6
   * - F, adaptive filter
     - all
     - y partial = sum of w x over 256 entries
     - 256
   * - S, secondary-path filter
     - 0 and 1
     - x' partials over 128 taps of each reference
     - 256
   * - U, weight update
     - all
     - w = w - g x' over 256 entries
     - 256
   * - pipeline fill, x' sums and writes
     - all
     -
     - about 16
   * - Pass (budget 1,440)
     -
     -
     - 790 (LMS_PASS_CYCLES)

The 256-tap model needs x delayed by 0 to 255, which only lanes 0 and 1 hold, so lane 2 idles
in phase S.
The single-port model SRAM reads alternately for lane 0 (tap t) and lane 1 (tap t + 128), and
each coefficient serves both references on two consecutive cycles.
Port A of a weight bank reads in F and U, and port B writes the updated weight four cycles
behind the read, so the two ports never meet on one address.

A pass starts at the FIR's ``valid`` for frame m, which comes 11 cycles after the last CIC
sample of the frame (``frame_cnt`` = 1,431), and runs on into frame m + 1.
The engine counts its circular pointer p from the ``lms_load`` pulses, which relies on that
``valid`` arriving before ``frame_cnt`` = 339 of frame m + 1.
Its y is loaded into the adaptive output register at ``frame_cnt`` = 339 of frame m + 2, and
output-stage samples 4(m + 2) to 4(m + 2) + 3 add it.
Phase U writes only when LMS_EN and ADAPT_EN are both set in the frame in which the pass runs
(frame m + 1 for pass m), so the weights also freeze while gl ramps down.

When the engine starts, it first clears both fields of every history entry in all lanes, and
the weights as well unless the host has written a weight or the engine has run a pass since the
last reset or MBIST (the status bit WEIGHTS_KEPT).
Random or stale banks after power-up or MBIST would otherwise play full-scale noise.
The clear takes 256 cycles in the frame in which the engine starts, and the first pass is the
one whose FIR valid comes after the clear (pass F0 when ANC and LMS start together, and pass
Fs - 1 when LMS starts in frame Fs while ANC already runs).

The adaptive output is scaled by a ramp gain gl (0 to 64): the output register takes
``(y[m] * gl) >>> 6``.
gl is 0 when the engine starts.
The register loads only in frames that follow a pass, the first at ``frame_cnt`` = 339 of frame
F0 + 2.
At each load gl first steps by one (toward 64 while LMS_EN is set, toward 0 after it is cleared),
and the register then takes ``(y[m] * gl) >>> 6`` with the new gl, so pass F0 plays with gl = 1.
The engine stops, and its clock gates close, at the first pass boundary at which gl is 0.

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

When ga reaches 0 at an interpolator load after ANC_EN has been cleared, the modulator is reset
at that load, and ``amp_clk`` and ``amp_dat`` are held low from bit slot 2 of that sample on, so
the amplifier sees a stopped clock and mutes.
When ANC starts, ``amp_clk`` runs from the first bit slot of the starting frame, the modulator
starts from its reset state, and ga ramps up from 0.
If ANC_EN is set again after the output has muted but before the engines have stopped (the
FxLMS engine can hold them during its own ramp), the stage restarts at the next frame boundary as
at a start: ``amp_clk`` runs from slot 0, the modulator starts from its reset state, the first
end point is 0 and ga ramps up from 0.

The latency register FB_LATENCY holds the number of cycles from the feedback CIC's ``valid`` to
the cycle in which the output-stage input register first holds the new v[k].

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
     - 0.60 of the level (0.605 fails)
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
With ANC_EN clear the chip is idle: only the CICs, the SPI and the TAP run, and the engines'
clock gates are closed.

Test and reset
--------------

The TAP has a 4-bit instruction register with IDCODE, BYPASS, SCAN_MODE and MBIST (interface
specification, section "TAP").
SCAN_MODE sets ``test_mode``, which clocks the SPI shift logic from CLK, bypasses the reset
synchronizers and lets ``scan_en`` open every clock gate.
Four scan chains of about equal length hold every CLK-domain and SCLK-domain register.
The TAP's registers stay off the chains, because they hold the test mode.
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
