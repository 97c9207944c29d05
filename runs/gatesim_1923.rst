Scan capture and memory BIST on the final netlist of flow_1923
==============================================================

We simulated the routed netlist of run flow_1923 (commit af95864, ``6_final.v``) through the
test access of the Madanga-ANC specification (section "Test and reset"): scan load, capture and
unload of all four chains in SCAN_MODE, and the MBIST instruction through the TAP.
Zero-delay runs use Verilator 5.046 with cell models that Yosys writes from the typical Liberty
view, as the shift simulation does.
Runs with the layout's delays use Icarus Verilog 13.0 with the kit's cell models and an SDF that
OpenSTA (OpenROAD 26Q2) wrote from ``6_final.odb`` and the extracted parasitics of run
signoff_1923, one corner per session.
The scripts are ``scripts/scan_capture.sh`` and ``scripts/mbist_gate.sh`` with the benches
``tb/scan_capture_tb.sv`` and ``tb/mbist_gate_tb.sv``, and each takes the netlist as its
argument.
The runs used one or two threads each (``GATESIM_THREADS``).

With zero delay, scan capture and memory BIST pass.
With the layout's delays, memory BIST passes at both corners, but scan fails at both: the
chains lose bits in shift, as the hold misses on chain links in sign-off's shift mode predict.

Scan
----

The script follows each chain from its ``scan_in`` pad through buffers, delay cells, inverters
and lockup latches to its ``scan_out`` pad, counts only flops as shift stages, and checks that
every scan flop outside the TAP sits on exactly one chain.
On this netlist it finds the lengths of the chain record, with no inverter and no latch yet.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Buffers and delay cells on the links
     - Head
     - Tail
   * - 0
     - 1,892
     - 602
     - ``u_core.u_pdm_ff0.integrator_low[4]``
     - ``u_core.u_pdm_fb.integrator_low[27]``
   * - 1
     - 1,891
     - 457
     - ``u_core.u_pdm_fb.integrator_low[29]``
     - ``u_core.u_fir.ring[742]``
   * - 2
     - 1,891
     - 208
     - ``u_core.u_fir.ring[535]``
     - ``u_core.u_lms.u_lane_2.product_sum[23]``
   * - 3
     - 1,891
     - 289
     - ``u_core.u_lms.u_lane_2.base[17]``
     - ``u_core.u_lms.u_lane_1.hist_wdata_q[47]``

The expected responses come from a reference run in which nothing passes through the chains.
Verilator writes each of 32 random patterns straight into the 7,565 flops by name, gives one
CLK edge with ``scan_en`` low and reads the flops back.
The scan run then enters SCAN_MODE through the TAP (instruction 1000, with the IR capture 0101
checked), shifts each pattern in at 25 MHz with ``scan_en`` high, drops ``scan_en`` for one
capture edge and compares ``scan_out`` bit by bit while the next pattern shifts in.
A cut or misordered link, a bit lost in shift or capture, or a chain longer or shorter than
traced shows as a mismatch.
Of the 242,080 captured bits, 45,805 differ from the loaded ones, so the capture edge changes
about a fifth of the state.
The eight SRAMs are black boxes in these runs that read a fixed word, because scan loads no
SRAM; their contents are left to memory BIST.

.. list-table::
   :header-rows: 1

   * - Run
     - Patterns
     - Bits compared
     - Mismatches
     - Time
   * - zero delay (Verilator)
     - 32
     - 242,080
     - 0
     - build 6 to 9 min (2 or 1 threads), simulation 12 to 21 s
   * - slow corner (Icarus, stopped)
     - 2 of 32 (patterns 0 and 16, in two parts)
     - 15,130
     - 7,446 (3,750 and 3,696)
     - about 26 min to the first unload, 13 of them for the annotation
   * - fast corner (Icarus, stopped)
     - 2 of 32 (patterns 0 and 16, in two parts)
     - 15,130
     - 7,506 (3,758 and 3,748)
     - as at the slow corner

Half the bits were wrong in the first pattern of every part at both corners, in all four
chains, so we stopped those runs.
Sign-off's shift-mode timing of signoff_1923 reports hold misses on the SCD pins of chain flops,
each of which can pass a bit through two stages in one shift:

.. list-table::
   :header-rows: 1

   * - Corner
     - SCD pins with negative hold slack
     - Per chain (0, 1, 2, 3)
     - Worst
   * - slow
     - 68
     - 3, 7, 24, 34
     - -0.766 ns, ``u_core.u_lms.u_lane_1.product_carry[10]`` from
       ``u_core.u_lms.sum_input[50]``
   * - typical
     - 163
     -
     - -0.888 ns
   * - fast
     - 249
     - 45, 45, 53, 106
     - -0.853 ns

Every chain has at least one such link at both corners.
A plain shift of random bits with the same SDF (about 2,100 to 2,500 cycles, in a small bench
outside the repository that records ``scan_in`` and ``scan_out`` at every cycle) shows the
effect.
Three of the eight chain and corner pairs come out a fixed number of stages short, close to
their number of hold misses:

.. list-table::
   :header-rows: 1

   * - Corner and chain
     - Stages short in simulation
     - Bits that then match
     - SCD hold misses in sign-off
   * - slow, chain 0
     - 4
     - 586 of 587
     - 3
   * - slow, chain 2
     - 21
     - 605 of 605
     - 24
   * - fast, chain 3
     - 105
     - 284 of 284
     - 106

The other five match no fixed shortening between 0 and 300 stages (at best 54 to 73% of the
bits), so there the lost stages vary with the data.
The zero-delay shift simulation (``scripts/scan_shift.sh``), on which the scan row of the
targets rests, cannot see any of this.

Seen to fail:

* A flipped capture bit. With ``-f`` the bench holds the Q of ``u_core.u_fir.ring[634]`` (chain
  2, position 945) inverted over the first unload edge of pattern 16.
  The run fails on exactly that bit: ``pattern 16 chain 2 position 945: scan_out 1, expected
  0`` and ``FAIL scan capture: 32 patterns, 242080 bits compared, 1 mismatches (chain:mismatches
  0:0 1:0 2:1 3:0)``.
* A cut chain link. In a copy of the netlist, the SCD pin of ``u_core.u_fir.ring[521]`` (chain
  1, position 1000) was tied to 0.
  Given the copy alone, the chain trace stops: ``FAIL scan capture: chain 1 after
  u_core.u_fir.ring[45]$_DFF_PN0_ (position 999): 0 next scan elements, expected one``.
  Given the copy with the original netlist as reference (``-r``), the scan run fails with
  ``FAIL scan capture: 32 patterns, 242080 bits compared, 37427 mismatches (chain:mismatches
  0:6368 1:26711 2:4315 3:33)``. The other chains miss bits too, because the wrongly loaded
  flops of chain 1 feed their captures.

Memory BIST
-----------

The bench resets the chip with CTRL at its reset value, loads the MBIST instruction (1001),
polls the 9-bit MBIST register through the TAP every 10 us and compares DONE and FAIL with the
expected set.
The SRAMs are the kit's models of the macros (``RM_IHPSG13_*_bm_bist`` with their behavioural
cores), the files that the four-state simulation reads.
For the stuck-cell run (``-s 4``) the bench sets bit 7 of address 90 of the lane 1 weight bank
to 1 at every falling CLK edge, so a 0 written there reads back as 1.

.. list-table::
   :header-rows: 1

   * - FAIL bit
     - Memory
     - Zero delay
     - Zero delay, stuck cell in memory 4
     - Slow corner
     - Slow corner, stuck cell in memory 4
     - Fast corner
     - Fast corner, stuck cell in memory 4
   * - 0
     - ``u_core.u_bq.u_coef_ram``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - 1
     - ``u_core.u_lms.u_smodel_ram``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - 2
     - ``u_core.u_lms.u_lane_0.u_weight_ram``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - 3
     - ``u_core.u_lms.u_lane_0.u_hist_ram``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - 4
     - ``u_core.u_lms.u_lane_1.u_weight_ram``
     - pass
     - fail
     - pass
     - fail
     - pass
     - fail
   * - 5
     - ``u_core.u_lms.u_lane_1.u_hist_ram``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - 6
     - ``u_core.u_lms.u_lane_2.u_weight_ram``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - 7
     - ``u_core.u_lms.u_lane_2.u_hist_ram``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass

DONE was set at the poll 159.6 us after the instruction in every run, which fits March C- on
eight memories of 256 words (about 20,500 CLK cycles, 148 us).
A zero-delay run takes about 3 minutes to build (1 thread) and 1 s to simulate; a run with
delays takes about 20 minutes, 13 of them for the annotation.
The four runs with delays in the table were made with the final script. The first runs of both
corners, before the ``c2p_en`` arcs of the three-state pads were dropped, gave the same FAIL
bits and were failed by the script on those two SDF errors (``Unable to match ModPath c2p_en ->
pad`` in ``u_pad_spi_miso`` and ``u_pad_tdo``).

Layout delays
-------------

Icarus reads the SDF only after these changes, which both scripts make and count:

* OpenSTA writes instance names with escaped dots (``u_core\.u_bq\.x``), and Icarus splits
  them into a hierarchy that does not exist (``Submodule u_core in port path not found``), so
  every escaped name becomes a plain one in a copy of the netlist and in the SDF.
* Entries that Icarus cannot take are dropped: wires to cells that only the layout holds (bond
  pads, antenna diodes), wires from a top-level port to its pad and wires to single bits of SRAM
  bus pins (4,556 interconnects in all), and the ``c2p_en`` to ``pad`` arcs of the two
  three-state pads, for which the kit's pad model has no path.
* Its SDF reader stops at an IOPATH to one bit of a bus (``Invalid/malformed IOPATH`` at the
  first SRAM, which left the rest of the file unannotated), so each SRAM output bus gets one
  IOPATH with the largest delay of its bits (Icarus would apply one delay to the whole bus in
  any case: ``sorry: multi-bit module path delays are currently not fully supported``). The
  Liberty views of the macros have no arc from the BIST clocks, whose reads take the same path,
  so the functional clock's delay is given to the BIST clock as well.
* Annotation costs about 20 ms per entry, because Icarus searches the flat top level for every
  instance. With all 134,521 interconnects it had reached about 14,000 after five minutes, so
  those under 10 ps (120,850 at the slow corner, median 1.1 ps) are left out. The 55,036 cell
  entries still take about 13 minutes.

Icarus checks no timing, so TIMINGCHECK entries are dropped and a setup or hold miss shows only
where the delays change what a flop takes.
It also ignores the kit's ``ifnone`` edge paths (``sorry: ifnone with an edge-sensitive path is
not supported``); the conditional ones, which the SDF annotates, carry the same values for
either condition.
The SDF triples hold OpenSTA's early and late values with their mean as typical, which Icarus
selects.
At the fast corner the SRAMs come from their fast view at -55 C, the only fast view of the
macros, and the cells from theirs at -40 C.
Icarus simulated 5 to 9 shift cycles a second, so a whole run of 32 patterns (about 62,400
cycles) needs 1 to 2 hours per corner even in two parts (``-j 2``), after the annotation.

Not done
--------

* No scan run with delays was completed. The runs were stopped after the first pattern of each
  part, and the figures above are from those patterns. The slow-corner run still had the two
  ``c2p_en`` SDF errors, which would have failed it in any case.
* The plain shift with delays used a bench outside the repository (``tb/scan_shift_tb.sv`` does
  not compile in Icarus 13: ``Overriding the default variable lifetime is not yet supported``).
* ``tb/jtag_driver.sv`` does not compile in Icarus 13 (``This assignment requires an explicit
  cast`` in its next-state function), so both benches drive the TAP with tasks of their own.
* The SRAM read paths are not exercised by the scan runs (black boxes), and no fault coverage
  was measured.
* The chain trace passes lockup latches as part of a link, but the netlist has none yet, so that
  branch has not run.
* The stuck-cell run models one cell stuck at 1 in one memory; stuck-at-0 cells, coupling
  faults and faults on the other memories were not injected.

Commands
--------

.. code-block:: text

   R=build/flow/results/ihp-sg13g2/madanga/base         # of flow_1923
   P=build/signoff/madanga/parasitics                    # of signoff_1923
   # cut.v: a copy of $R/6_final.v with the SCD pin of u_core.u_fir.ring[521] tied to 0
   scripts/scan_capture.sh $R/6_final.v
   scripts/scan_capture.sh -f $R/6_final.v
   scripts/scan_capture.sh cut.v
   scripts/scan_capture.sh -r $R/6_final.v cut.v
   scripts/scan_capture.sh -j 2 -c slow -d $R/6_final.odb -p $P/slow_1p08V_125C.spef $R/6_final.v
   scripts/scan_capture.sh -j 2 -c fast -d $R/6_final.odb -p $P/fast_1p32V_m40C.spef $R/6_final.v
   scripts/mbist_gate.sh $R/6_final.v
   scripts/mbist_gate.sh -s 4 $R/6_final.v
   scripts/mbist_gate.sh -c slow -d $R/6_final.odb -p $P/slow_1p08V_125C.spef $R/6_final.v
   scripts/mbist_gate.sh -s 4 -c slow -d $R/6_final.odb -p $P/slow_1p08V_125C.spef $R/6_final.v
   scripts/mbist_gate.sh -c fast -d $R/6_final.odb -p $P/fast_1p32V_m40C.spef $R/6_final.v
   scripts/mbist_gate.sh -s 4 -c fast -d $R/6_final.odb -p $P/fast_1p32V_m40C.spef $R/6_final.v
