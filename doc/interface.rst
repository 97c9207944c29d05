Madanga-ANC interface specification
===================================

This document specifies what is seen at the pins and registers of Madanga-ANC, fully enough to
verify the chip from.
Timing is counted in CLK cycles as defined in the specification, section "Clocks and time base".

Pins
----

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Pad cell
     - Function
   * - ``clk``
     - in
     - sg13g2_IOPadIn
     - CLK, 138.24 MHz; the 25 MHz shift clock in scan
   * - ``rst_n``
     - in
     - sg13g2_IOPadIn
     - chip reset, active low
   * - ``mic_clk_ff``, ``mic_clk_fb``
     - out
     - sg13g2_IOPadOut16mA
     - 3.072 MHz microphone clocks
   * - ``mic_dat_ff0``, ``mic_dat_ff1``, ``mic_dat_fb``
     - in
     - sg13g2_IOPadIn
     - PDM data, launched by each microphone on the rising edge of its clock
   * - ``amp_clk``, ``amp_dat``
     - out
     - sg13g2_IOPadOut16mA
     - 3.072 MHz PDM clock and data to the amplifier
   * - ``spi_cs_n``, ``spi_sclk``, ``spi_mosi``
     - in
     - sg13g2_IOPadIn
     - SPI slave, mode 0
   * - ``spi_miso``
     - out, three-state
     - sg13g2_IOPadTriOut16mA
     - driven only while ``spi_cs_n`` is low and the SPI is out of reset
   * - ``irq``
     - out
     - sg13g2_IOPadOut16mA
     - interrupt, active high
   * - ``trst_n``, ``tck``, ``tms``, ``tdi``
     - in
     - sg13g2_IOPadIn
     - IEEE 1149.1 TAP; the board must pull ``trst_n`` low when JTAG is unused
   * - ``tdo``
     - out, three-state
     - sg13g2_IOPadTriOut16mA
     - driven only in Shift-IR and Shift-DR, changes on the falling edge of TCK
   * - ``scan_en``, ``scan_in[3:0]``
     - in
     - sg13g2_IOPadIn
     - scan enable and chain inputs
   * - ``scan_out[3:0]``
     - out
     - sg13g2_IOPadOut16mA
     - chain outputs

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - ``rst_n`` low
     - every CLK-domain register (assertion asynchronous, release synchronized to CLK), the SPI
       frame logic, and the TAP's SCAN_MODE and MBIST enables; not the TAP controller or its
       instruction register
     - 8 CLK periods (58 ns)
   * - ``trst_n`` low
     - the TAP controller, its instruction register (IDCODE) and the SCAN_MODE and MBIST
       enables, asynchronously
     - 20 ns
   * - ``spi_cs_n`` high
     - the SPI frame logic (bit counter, shift registers, MISO enable)
     - 50 ns

The CLK-domain reset release passes two synchronizer stages, so the time base leaves reset on
the second or third CLK edge after ``rst_n`` rises, with ``frame_cnt`` 0 in the first cycle
after, and every other CLK-domain register leaves it one edge later through its unit's own
release register.
While ``rst_n`` is low no SPI transfer is accepted and MISO is not driven.
After the release a frame is accepted at once if ``spi_cs_n`` was high through the reset, and
otherwise once it has been high for at least 50 ns.
Time high during the reset counts toward the 50 ns, and the rest of a frame that was open while
``rst_n`` was low is ignored.
A write frame whose 40th bit had not arrived when ``rst_n`` fell is lost; one that had completed
is either applied before the reset or lost, and the order is free.
``trst_n`` alone does not disturb the audio path, and ``rst_n`` alone does not disturb a JTAG
chain: a TAP in Shift-DR stays there.
The TAP is also reset by five TCK cycles with TMS high.

SPI
---

The SPI slave works in mode 0 (clock idle low), most significant bit first.
MOSI and ``spi_cs_n`` are captured on the rising edge of SCLK, and MISO is launched on the
rising edge, so the host captures each MISO bit on the next rising edge.
SCLK runs at up to 20 MHz.
Every frame starts with ``spi_cs_n`` falling and addresses one 32-bit register.

.. list-table::
   :header-rows: 1

   * - Frame
     - Bits 0 to 7 (MOSI)
     - Bits 8 to 15
     - Bits 16 to 47
   * - write, 40 bits
     - 0, address[6:0]
     - data[31:24] on MOSI
     - data[23:0] on MOSI (bits 16 to 39)
   * - read, 48 bits
     - 1, address[6:0]
     - turnaround, MOSI ignored
     - data[31:0] on MISO, bit 31 sampled by the host at edge 16

Edges are counted from 0, the first rising edge after ``spi_cs_n`` falls.
A write takes effect 5 to 6 CLK cycles after the 40th bit has been captured.
Because no SCLK edge follows the end of a frame, a write leaves its data in a holding register
that ``spi_cs_n`` does not clear and flips a request that CLK synchronizes, so back-to-back
write frames at the full SCLK rate are all applied, in order.
For a read, the register's value is taken at the fourth or fifth CLK edge after edge 7 and
returned through the turnaround byte.
MISO is 0 during the address and turnaround bytes and during write frames.
A frame that ends early is ignored; a read frame cut after edge 7 has no side effect.
Extra bits after a complete frame are ignored, and MISO is 0 for them.

Register map
------------

Addresses are register numbers (7 bits).
Unmapped addresses read 0 and ignore writes.
Bits not named read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - CHIP_ID
     - R
     - 0x4D414E43
     - fixed
   * - 0x01
     - CTRL
     - RW
     - 0
     - bit 0 ANC_EN, bit 1 LMS_EN, bit 2 ADAPT_EN
   * - 0x02
     - STATUS
     - R
     - 0
     - see below
   * - 0x03
     - BANK_SELECT
     - RW
     - 0
     - bit 0 the requested coefficient bank
   * - 0x04
     - MU
     - RW
     - 0
     - bits 15:0, the adaptation step MU
   * - 0x05
     - IRQ_STATUS
     - R, write 1 to clear
     - 0
     - bit 0 MEM_DONE, bit 1 MEM_REFUSED, bit 2 BANK_SWITCHED, bit 3 OVERLOAD, bit 4 MBIST_DONE
   * - 0x06
     - IRQ_ENABLE
     - RW
     - 0
     - the same bits; ``irq`` is high while any enabled status bit is set
   * - 0x08
     - MEM_CMD
     - W, reads the last command
     - 0
     - bit 31 WRITE, bits 10:8 MEMORY, bits 7:0 ADDRESS; a write posts the access
   * - 0x09
     - MEM_WDATA_LO
     - RW
     - 0
     - write data bits 31:0
   * - 0x0A
     - MEM_WDATA_HI
     - RW
     - 0
     - write data bits 47:32 in bits 15:0 (history banks only)
   * - 0x0B
     - MEM_RDATA_LO
     - R
     - 0
     - read data bits 31:0
   * - 0x0C
     - MEM_RDATA_HI
     - R
     - 0
     - read data bits 47:32 in bits 15:0, 0 after a read of a 32-bit memory
   * - 0x10
     - LMS_PASS_CYCLES
     - R
     - 0
     - bits 10:0, cycles of the last FxLMS pass, from the FIR's valid to the last weight write,
       both counted, and the same count when phase U writes nothing
   * - 0x11
     - FB_LATENCY
     - R
     - 0
     - bits 7:0, cycles from the feedback CIC output to the output-stage input, last sample
   * - 0x12
     - MBIST_RESULT
     - R
     - 0
     - bits 7:0 FAIL per memory, bit 8 DONE

.. list-table:: STATUS
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ANC_RUNNING
     - the biquad engine, the FIR and the output stage run. With ANC_EN clear, they stop at the
       first frame boundary at which the output has muted and the FxLMS engine was already
       stopped before that boundary, so the bit stays set after ``amp_clk`` has stopped while
       the FxLMS engine finishes its own ramp.
   * - 1
     - LMS_RUNNING
     - the FxLMS engine runs or finishes its last pass. The bit is set from the frame boundary
       at which the engine starts. The engine stops at the first frame boundary at which gl is 0
       and it is not asked to run (specification, section "FxLMS engine"), and the pass that
       began at the FIR valid just before that boundary runs to its end, with its last writes in
       cycle 787 of the phase counter. A STATUS read whose value is taken at cycle 788 or later
       after that FIR valid (``frame_cnt`` = 779 of the next frame) reads 0. The start clear
       keeps the phase counter busy too, while the bit is set anyway then.
   * - 2
     - BANK_ACTIVE
     - the coefficient bank in use
   * - 3
     - BANK_PENDING
     - a bank switch waits for the next 384 kHz sample
   * - 4
     - MEM_BUSY
     - a posted memory access waits for its slot
   * - 5
     - MEM_READY
     - read data of the last posted read are in MEM_RDATA
   * - 6
     - WEIGHTS_KEPT
     - weights were written by the host or kept by a pass since the last reset or MBIST
   * - 7
     - MBIST_ACTIVE
     - an MBIST run is under way, from the start until the cycle after DONE rises. Host accesses
       are refused, and the memories are MBIST's once ANC_RUNNING and LMS_RUNNING are clear.
   * - 8
     - OVERLOAD
     - the modulator's overload count is not zero (specification, section "Delta-sigma
       modulator")

Memory access
-------------

The host reaches every SRAM by posted accesses through the register file.
For a write it sets MEM_WDATA_LO (and MEM_WDATA_HI for a history bank) and then writes MEM_CMD
with WRITE set.
For a read it writes MEM_CMD with WRITE clear, waits for MEM_READY (or the MEM_DONE interrupt),
and reads MEM_RDATA_LO and MEM_RDATA_HI.
Posting sets MEM_BUSY and clears MEM_READY; completion clears MEM_BUSY, sets MEM_DONE, and for a
read sets MEM_READY.
The access is performed in the first cycle in which the engine leaves that memory free, and every
sample has such slots, so an access completes within 1,440 cycles even during full adaptation.
The table gives the free cycles of the FxLMS memories by the engine's phase counter, counted from
the FIR valid of a pass as cycle 0 (specification, section "FxLMS engine", table "One pass").
A host access is taken in a free cycle of the counter and passes the same bus registers as the
engine's requests, so it reaches the SRAM two cycles later, or one cycle later for the model.

.. list-table::
   :header-rows: 1

   * - MEMORY
     - Instance
     - Words x bits
     - Free for the host
   * - 0
     - ``u_bq.u_coef_ram``
     - 256 x 32
     - whenever the biquad engine does not read it
   * - 1
     - ``u_lms.u_smodel_ram``
     - 256 x 32
     - outside cycles 261 to 516 of a pass (the model reads for phase S)
   * - 2, 4, 6
     - ``u_lms.u_lane_N.u_weight_ram`` (N = 0, 1, 2)
     - 256 x 32
     - outside cycles 7 to 262 (phase F) and 528 to 787 (phase U and the last writes) of a pass,
       and outside the start clear
   * - 3, 5, 7
     - ``u_lms.u_lane_N.u_hist_ram``
     - 256 x 48
     - outside cycles 1 to 787 of a pass and outside the start clear

A posted access is refused, and MEM_REFUSED is set, in these cases, and the order against the
engine is then free of effect: a MEM_CMD while MEM_BUSY is set; a write to the coefficient bank
in use, or to either bank while BANK_PENDING is set; any access while MBIST_ACTIVE is set.
A refused command is dropped, and MEM_BUSY and the MEM_CMD readback are unchanged.
MEM_WDATA_LO and MEM_WDATA_HI may be written while MEM_BUSY is set, because the data are copied
when the access is posted.
While the engines are stopped, a posted access completes within 8 CLK cycles.
A host write to a weight bank sets WEIGHTS_KEPT.
A host write and an engine write never meet on one address in one cycle, because the host is
served only in free slots; a host read of a weight or history word during adaptation returns the
value of the last completed pass or of a pass in progress, and which of the two is free.

Coefficient banks
-----------------

Writing BANK_SELECT with a bank other than BANK_ACTIVE sets BANK_PENDING, whether or not ANC
runs.
At the next CIC sample the biquad engine switches, BANK_ACTIVE follows, BANK_PENDING clears and
BANK_SWITCHED is set.
A BANK_SELECT write that takes effect in the cycle of a CIC valid switches at that sample or at
the next, and which of the two is free.
A BANK_SELECT write while BANK_PENDING is set, or while a posted access to MEMORY 0 waits, is
ignored and sets MEM_REFUSED, so a write to the idle bank can never land after the switch.
The intended use is: write the idle bank, then switch.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register, captured as 0101.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0001
     - IDCODE (selected after TAP reset)
     - 32 bits, 0x10A5C0DF
   * - 1000
     - SCAN_MODE
     - BYPASS
   * - 1001
     - MBIST
     - 9 bits: bit 0 DONE, bits 8:1 FAIL per memory
   * - 1111 and every other code
     - BYPASS
     - 1 bit, captures 0

SCAN_MODE and MBIST act through two enable registers that Update-IR loads: the SCAN_MODE enable
is set when SCAN_MODE becomes the instruction and cleared on any other Update-IR, and the MBIST
enable likewise.
Both are cleared in Test-Logic-Reset, by ``trst_n`` and by ``rst_n``.
The SCAN_MODE enable is ``test_mode``: it clocks the SPI shift logic from CLK and bypasses the
reset synchronizers.
``scan_en`` opens every clock gate through its test enable whatever ``test_mode`` is, so it must
be low outside production test.
Setting the MBIST enable starts memory BIST once: the engines stop at their boundaries (with the
ramps above), host accesses are refused, and March C- runs on each SRAM in turn at speed through
its BIST port.
Once started, a run goes on to DONE whatever the MBIST enable does, and only ``rst_n`` ends it
early.
It takes about 20,490 CLK cycles (148 us) after the engines have stopped, because March C- makes
ten operations per word, one per cycle, on the 256 words of each of the eight memories.
The MBIST data register captures DONE and FAIL, which stay until the next start or ``rst_n``.
When MBIST ends, the engines start again as CTRL asks, and every SRAM then holds March patterns,
so the host should clear CTRL before MBIST and reload the coefficients and the model after it.
Under ``test_mode`` BIST_EN is held low.
MEM_CMD accesses that a running MBIST refuses are answered as above.

Interrupt
---------

``irq`` is high while any bit of IRQ_STATUS & IRQ_ENABLE is set.
OVERLOAD and MBIST_DONE are set when their source rises, and an event that arrives in the same
cycle as a write of 1 to clear it wins, so it is never lost.
It is registered in CLK and low in reset.
