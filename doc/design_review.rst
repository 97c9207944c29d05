Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and worked from the
requirements and the plan alone.
They worked concrete cases through the plan and reported only faults that they could show with
a failing case.
A second reading of the plan and the requirements, in which nothing was run, added six cases
(S1 to S6).
The plan and the specification carry every fix below.
The last column names the testbench run (``+test=NAME``), model test, flow run or check that
covers the case.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A host read of a lane's history bank that arrives as a pass starts waits up to 780 cycles,
       but the SPI turnaround byte lasts about 55 CLK cycles, so MISO would shift stale data.
     - serious
     - SRAM accesses are posted through the register file with a ready bit; only register reads
       use the turnaround.
     - ``+test=workload`` (posted reads and writes of every SRAM during full adaptation)
   * - R2
     - Capturing the PDM bit 32 cycles after the mic clock rises reads a released line, because a
       microphone drives its data only for the half period after its launching edge.
     - serious
     - Every microphone launches on the rising edge, and the bit is captured 20 CLK periods after
       it (multicycle setup 20, hold 19, with an assertion on the phase).
     - microphone model with random data outside its valid window in every run; assertion in
       ``clk_reset``; setup and hold on ``mic_dat_*`` at every corner
   * - R3
     - A saturated sum holds the modulator input above its maximum stable amplitude, and the
       integrators run away.
     - serious
     - Full scale maps 3 dB below the maximum stable amplitude, the interpolated input is
       clipped there, the integrators are clamped, and the loop resets on lasting overload.
     - ``+test=overload``; model test of the modulator with full-scale DC, sine and noise
   * - R4
     - With e = d + s * y, the update w = w + mu e x' climbs the gradient and the weights
       saturate on a 200 Hz tone.
     - serious
     - The update is w = w - mu e x'.
     - model test of closed-loop convergence on a 200 Hz tone (and divergence with the other
       sign); ``+test=workload`` bit-exact against the model
   * - R5
     - With JTAG left open on a board, the instruction register could come up in SCAN_MODE or
       MBIST after a clean reset.
     - serious
     - SCAN_MODE and MBIST act through enable registers that ``rst_n``, ``trst_n`` and
       Test-Logic-Reset all clear; the integration notes ask for a pull-down on ``trst_n``
       (see also S4).
     - four-state Icarus simulation with ``trst_n``, ``tck`` and ``tms`` undriven and ``rst_n``
       pulsed
   * - R6
     - In idle ``amp_dat`` held its last bit while ``amp_clk`` ran, the gated register file could
       not be reached, the last adaptive output stayed as DC, and a lane gated mid-pass resumed
       at a random position.
     - serious
     - Engines start and stop only at frame boundaries, the adaptive output ramps to zero before
       its gates close, idle ramps the output to zero and then holds ``amp_clk`` and ``amp_dat``
       low, and the register file's gate opens on a pending request.
     - ``+test=modes``
   * - R7
     - 3,000 lane cells and 300 hold cells filled a 130 um lane channel to 79%.
     - serious
     - 180 um channels in a 1,348 um stack on the core's south edge.
     - local density and global-route overflow over the lane channels in the placement run
   * - R8
     - Sizing the core from the area after repair gave 45 to 48% utilization at the start, and
       the south pad row then had too little room.
     - serious
     - The core is sized from the synthesized netlist with scan flops (about 1,520 um), and the
       south row's I/O supply pair moved north.
     - floorplan check in CI (utilization, pad sides and counts)
   * - R9
     - SRAM hold was read at the table's smallest slew; the inputs need 0.92 to 1.05 ns at the
       slow corner.
     - minor
     - About 1,000 delay cells are budgeted for hold repair at the SRAM inputs.
     - hold at the slow and fast corners in sign-off. Run signoff_1331 (layout of flow_1331,
       commit 334998a): every SRAM input meets hold at every corner and mode, the BIST address
       inputs too; the worst hold slack of the run is 0.005 ns in scan shift at the fast corner
       (``spi_cs_n`` to the SPI shift register), the worst in function mode 0.087 ns. The tree
       stage clocks each SRAM no later than its read registers, and the repair at global route
       keeps 0.3 ns of hold at SRAM inputs. In signoff_0737 the BIST address inputs missed by
       -0.113 ns (4 endpoints at the slow corner, 8 at the fast one), in signoff_0406 the
       coefficient bank's ``A_DIN[1]`` by -0.40 ns (26 endpoints), in signoff_1923 75 SRAM
       inputs at the fast corner
   * - R10
     - Metal5 runs horizontally and the SRAM strips block Metal1 to Metal4, so no signal can cross
       the lane stack from north to south.
     - minor
     - A 60 um corridor west of the stack carries that traffic, and placement fences keep each
       lane's logic inside its own channel.
     - floorplan check (corridor kept free); routing runs flow_1058 to flow_0737 (no overflow, no
       router marker). Until flow_0127 nets that joined cells on both sides of a bank carried up
       to 0.4 pF of routed wire that placement estimates did not see (worst setup -13.95 ns in
       signoff_0406); with the fences the worst setup path is an SRAM read: -0.037 ns in
       signoff_0737, +0.031 ns in signoff_1331 (lane 1's history bank into ``rdata[29]``)
   * - R11
     - LANES of 2 or 4 changes the SRAM count and does not fit this floorplan.
     - minor
     - A lane count other than 3 is a plan change with its own review.
     - first synthesis count in the run record
   * - R12
     - A host write on weight port B could meet the engine's port A on one address.
     - minor
     - A weight bank is free for the host only outside phase F and outside phase U plus four
       cycles.
     - ``+test=workload``
   * - R13
     - A four-phase write handshake cannot complete, because no SCLK edge follows the frame.
     - minor
     - A holding register that CS_N does not clear, and a toggle request synchronized into CLK.
     - ``+test=spi`` (back-to-back write frames at 20 MHz), on the RTL and, in runs
       signoff_1239, signoff_1923, signoff_0406, signoff_0737 and signoff_1331, on the final
       netlists of flow_1239, flow_1923, flow_0127, flow_0737 and flow_1331 with their SRAMs
       started at ones and at three random fills (gatesim, 20 of 20 items passed)
   * - R14
     - A rounded y in the transposed state update amplifies rounding noise by about 80 dB in a
       100 Hz section at 384 kHz.
     - minor
     - y at full precision in the state update (7 products a section), 48-bit states.
     - model test of the noise floor of such a section
   * - R15
     - BIST_EN driven from the TAP has no timing arc and toggles during scan.
     - minor
     - BIST_EN comes from synchronized ``u_mbist`` registers, the engines stop first, host
       accesses are refused, MEN is low around each change, and BIST_EN is held low under
       ``test_mode``.
     - ``+test=mbist``
   * - R16
     - A bank switch can wait 360 cycles, so the host could write the bank still in use.
     - minor
     - BANK_PENDING, and writes to either bank refused until the switch.
     - ``+test=bank``
   * - R17
     - The CIC gives +32,768 on a run of ones, which wraps in 16 bits.
     - minor
     - The CIC output saturates to 16 bits.
     - ``+test=overload``; model test of the CIC on a run of ones
   * - S1
     - Neither reset nor start cleared the weight and history banks, so the first pass summed
       random weights and samples (about 9 times full scale), also after MBIST and after an
       off/on cycle.
     - serious
     - At every start the engine clears the history, and the weights unless the host wrote them
       or a pass kept them since the last reset or MBIST (WEIGHTS_KEPT).
     - ``+test=workload`` and ``+test=mbist``, on the RTL and, in runs signoff_1239 and
       signoff_1923, on the final netlist with its SRAMs started at ones and at three random
       fills
   * - S2
     - A 1% microphone offset drives the weights in one direction, because the update has no
       leak and the ear carries no DC, and the output clips within 20 s.
     - serious
     - A DC blocker with exact integration (no residual DC) on both references and the error.
     - model test with a 1% offset over a simulated 20 s
   * - S3
     - A reset during an SPI read restarted the frame logic mid-frame, which could take the rest
       of the frame as a register write.
     - serious
     - If CS_N is low while ``rst_n`` is low, the SPI ignores the rest of that frame until CS_N
       has been high.
     - ``+test=resets`` (release at every bit of a read and a write)
   * - S4
     - ``rst_n`` reset the TAP controller, which IEEE 1149.1 forbids for a system reset, and broke
       a board JTAG chain in Shift-DR.
     - serious
     - The TAP controller and instruction register are reset only by ``trst_n`` and TMS; ``rst_n``
       clears only the SCAN_MODE and MBIST enables.
     - ``+test=tap`` (``rst_n`` pulsed in Shift-DR)
   * - S5
     - Scan capture (``test_mode`` 1, ``scan_en`` 0) is none of the timed modes, so SCLK-domain to
       CLK-domain paths could fail hold on good dies.
     - serious
     - A capture timing run (25 MHz, setup and hold at all corners, no crossing exceptions).
     - ``scripts/capture_timing.tcl`` with its own capture SDC, in ``make signoff`` (run
       signoff_1923, layout of flow_1923): not met, setup -1.38 ns (``rst_n`` to a clear pin)
       and hold -0.89 ns (a path that misses hold in function mode too); the
       tester's input changes are taken one shift period after the capture edge (Integration
       notes, section "Scan test")
   * - S6
     - ``spi_miso`` on a plain output pad blocks a shared SPI bus while this chip is deselected.
     - serious
     - ``spi_miso`` uses a three-state pad, enabled only while CS_N is low and the SPI is out of
       reset.
     - ``+test=spi`` (a second slave on the shared MISO line)

Review of the closure plan
--------------------------

After the first full layout the clock structure and the closure steps were read again against
the budgets and the mode changes (C1 to C5).
The rows K1 to K3 are faults of the plan that the layout of flow_1923 showed.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A register stage between the host grant and an SRAM moves the access a cycle later, so a
       grant in the last free cycle before phase F, S or U, or before MBIST, would meet the
       engine or the BIST guard cycle at the pins.
     - serious
     - The grant must look at the memory in the cycle in which the access reaches the pins, and
       host access must stop that many cycles earlier before MBIST.
     - open: no register stage has been added (the RTL is unchanged since e7fdb60), so the case
       cannot arise yet; the bench cases for a request in the last free cycle are not written
   * - C2
     - The worst setup path (-12.58 ns) is about 19.5 ns long and 1.79 times slower at the slow
       corner than at the typical one, so it is slew on long wire; a register stage alone would
       leave each half near 9.9 ns.
     - serious
     - Repair on routed or global-route parasitics first, and add register stages only where a
       path still fails after it.
     - flow_0737 and signoff_0737 (commit 284b58c): with the placement fences of K2 the repair
       on global-route parasitics runs in the flow in 14 minutes, and sign-off reads setup
       -0.037 ns on 2 endpoints (an SRAM read into its output register); signoff_1331 (commit
       334998a), with each SRAM clocked no later than its read registers: setup met at every
       corner and mode, worst +0.031 ns; no register stage was needed
   * - C3
     - The clock check compared the latest arrival with 3.5 ns, and the budget had no line for
       the branch from a gate to its engine.
     - minor
     - The limit applies to the late arrival with 5% derate, skew is taken less common-path
       pessimism, and the budget has a branch line of 0.6 ns.
     - ``scripts/clock_tree.tcl``: on flow_1923 it reads 4.908 ns late and 4.674 ns nominal
       (the arrivals it compared were already the late ones), skew 2.311 ns with 0.098 ns of
       common-path pessimism removed
   * - C4
     - A leaf of 8 sinks read 157 ps at the typical corner, about 225 to 250 ps at the slow one.
     - minor
     - Leaves are split where a sink sees over 120 ps at the slow corner on the tree stage's
       estimates, and the clock check fails any clock pin over 150 ps at the slow or typical
       corner.
     - tree stage (FLW-0950) and ``scripts/clock_tree.tcl``
   * - C5
     - The idle list left the register file clocked, and delay cells at gate inputs would run in
       idle.
     - minor
     - Balancing cells stand at the first buffer of each branch, after its gate; the register
       file stays behind its own gate.
     - tree stage (FLW-0942); the idle breakdown of flow_1923 (runs/idle_power_1923.rst)
   * - K1
     - The plan left the level between the tap and the engine gates to the tree builder, which
       put four gates 840 um apart on one leaf buffer over 3.2 mm of routed wire (1.08 ns of
       slew at lane 1's gate) and balanced the result with 278 delay cells.
     - serious
     - The level is built by script: gates at the tap, matched branches of four buffers to each
       engine's centroid, one ungated branch for each unit. Leaves whose sinks lie beyond an
       SRAM get a buffer of their own on that side.
     - signoff_1331: every clock-pin slew within sign-off's limits (flow_0127: 631 ps at 22
       pins); late insertion 3.083 ns (met) and skew 0.786 ns (over 0.6 ns) in the own clock check,
       with each SRAM's BIST clock pin on its functional pin's net (in signoff_0737 those pins
       were the earliest sinks, and the skew 1.218 ns); the rest is the spread of the local trees
       and of the gates inside the units
   * - K2
     - The model bank stands west of the corridor inside the FxLMS controller's logic, so
       controller nets join cells on both sides of it and route round it (net1711 of
       flow_1923: 1,935 um routed for a 277 um spanning tree, on the worst path). The lanes
       spread over two channels each in the same way.
     - serious
     - Fences during global placement (``flow/unit_fences.tcl``): each lane in its own channel,
       the controller under the model bank, facing its pins; a cell belongs to the unit whose
       registers and SRAMs read it.
     - flow_0633 and flow_0737: setup at global route -2.27 ns before repair (flow_0127:
       -16.83 ns), routed wire 11% shorter (3,643,701 um against 4,085,167), sign-off setup
       -0.037 ns in signoff_0737
   * - K3
     - The idle list assumed that only the CICs, the SPI and the TAP run, but 264 control
       registers of the engines hang straight from the clock and take 1.53 mW in idle.
     - serious
     - Open. A prototype puts 78 control registers of the output stage and the FIR behind new
       gates (0.46 mW less in idle, an estimate); it has not been through the flow.
     - idle breakdown of flow_1923 (runs/idle_power_1923.rst)

