Integration notes
=================

Madanga-ANC is delivered as one flat, signed-off chip level, ``madanga``, with its pad ring.
This page lists what the board, the package and the host software must provide.

Board
-----

* ``trst_n`` needs a pull-down on the board. The kit's pads have no pull cells, and a floating
  ``trst_n`` leaves the TAP to TMS alone. The chip's ``rst_n`` does not reset the TAP controller
  (IEEE 1149.1 forbids it), but it clears the SCAN_MODE and MBIST enables, so a board that holds
  ``rst_n`` low at power-up always starts in functional mode.
* ``scan_en`` and ``scan_in[3:0]`` must be tied low outside production test.
* Every microphone must be strapped to launch its data on the rising edge of its clock. The two
  outer microphones share ``mic_clk_ff``, the inner one uses ``mic_clk_fb``.
* ``spi_miso`` and ``tdo`` are three-state and released while unused, so they may share a bus
  with other devices.
* Every pin is specified for a 5 pF load.

Clocks and resets
-----------------

``clk`` must be 138.24 MHz (45 times the PDM rate), and it must run while ``rst_n`` is low for at
least 8 periods before the release.
The microphone and amplifier clocks are divided from it, so the whole audio path is synchronous
to ``clk``.
``spi_sclk`` (up to 20 MHz) and ``tck`` (up to 10 MHz) are asynchronous to it.
The reset rules and minimum lengths are given in the interface specification, section "Resets".

Host software
-------------

A typical start-up sequence is:

#. Release ``rst_n`` and read CHIP_ID (0x4D414E43).
#. Write the 100 coefficients of the idle bank and the 256 words of the secondary-path model
   through MEM_CMD. The model must include the error path's DC blocker.
#. Set BANK_SELECT and wait for BANK_PENDING to clear.
#. Set MU and write CTRL with ANC_EN (fixed filters), then with LMS_EN and ADAPT_EN.

Engines start and stop at frame boundaries only, and the outputs ramp over 64 steps, so a
change of CTRL takes up to about 1 ms to be complete.
Idle is entered by clearing ANC_EN, after which ``amp_clk`` and ``amp_dat`` are held low.

Scan test
---------

Scan runs with SCAN_MODE set through the TAP, at a shift clock of up to 25 MHz on ``clk``, with
four chains from ``scan_in[3:0]`` to ``scan_out[3:0]``. The tester drives and strobes the pins
within 10 ns of the ``clk`` edge at the pins.
The test program applies the other primary inputs (``mic_dat_*``, ``spi_cs_n``, ``spi_mosi``,
``spi_sclk``) before the capture pulse and changes them next at the earliest with the first
shift edge after it. The scan capture timing (scripts/capture_timing.tcl) assumes this, since a
change of those inputs right at the capture edge would break hold at their first registers.
