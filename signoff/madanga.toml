include = "signoff/madanga.limits.toml"
design = "design.json"

# The power check runs the full-load workload; -D workload=test=fixed,seed=2 or test=idle,seed=3 gives the
# other two workloads of the power targets
[vars]
workload = "test=workload,seed=1"
# Flow results; -D results=FOLDER judges a saved copy of a run
results = "build/flow/results/ihp-sg13g2/madanga/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Bench runs that stay out of the gate-level runs: the scan_en bursts of +test=scan would shift
# the netlist's scan chains, which the RTL does not have, and +test=loop is a 7 ms closed loop
[[extra_bench]]
top = "madanga_tb"
files = ["tb/spi_master.sv", "tb/spi_second_slave.sv", "tb/jtag_driver.sv", "tb/pdm_microphone.sv",
         "tb/amp_monitor.sv", "tb/madanga_tb.sv"]
plusargs = ["+test=scan +seed=12", "+test=loop +seed=11"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Pad cells: core supply of the corner, 3.3 V I/O supply
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Modes of the specification's section "Modes and engine control". Function comes first as the
# main mode, and memory BIST reads the function SDC with BIST_EN held high.
[[mode]]
name = "func"
sdc = ["sdc/madanga_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/madanga_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["sdc/madanga_bist.sdc"]

# Memory BIST runs with the audio path, SPI and microphones live, at the rates and budgets that
# the specification gives for function.
[[timing.clock]]
name = "sclk"
modes = ["bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "mic_clk_*"
modes = ["bist"]
period_ns = 325.53
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "amp_clk"
modes = ["bist"]
period_ns = 325.53
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = "mic_dat_*"
modes = ["bist"]
input_ns = [0.0, 130.0]

[[timing.port]]
name = "amp_dat"
modes = ["bist"]
output_ns = [0.0, 150.0]

[[timing.port]]
name = "spi_cs_n"
modes = ["bist"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "spi_mosi"
modes = ["bist"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "spi_miso"
modes = ["bist"]
output_ns = [0.0, 25.0]

# The scan ports keep the tester's budget in every mode. Outside scan shift the SDC cuts their
# paths, because scan_en is low there.
[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 10.0]

# In scan shift the tester drives and strobes every pin but the TAP with the 40 ns shift clock,
# 10 ns in and out against CLK at its pin.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Output pads drive the 5 pF board load, above the 2.19 pF limit of their Liberty view. Their
# delay tables reach 10 pF, so the pad pins are held to the tables' range instead.
[[timing.macro_pin]]
name = ["u_pad_mic_clk_ff/pad", "u_pad_mic_clk_fb/pad", "u_pad_amp_clk/pad", "u_pad_amp_dat/pad",
        "u_pad_irq/pad", "u_pad_spi_miso/pad", "u_pad_tdo/pad",
        "g_scan_pad[0].u_pad_scan_out/pad", "g_scan_pad[1].u_pad_scan_out/pad",
        "g_scan_pad[2].u_pad_scan_out/pad", "g_scan_pad[3].u_pad_scan_out/pad"]
reason = "a 5 pF board load on every output pad, within the pad's delay tables but above its Liberty max_capacitance"

# Scan flops and the chains are added by the flow after synthesis. The ports stand in the RTL
# (outputs tied low), and function is compared with scan_en low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into four chains after placement"

# Lockup latches on the scan links between clock gates' trees
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches (sg13g2_dllrq_1, RESET_B tied high) that the flow puts on every chain link between two clock gates' trees; each is transparent while its launching clock is low and feeds only a scan flop's SCD"

# Power on the sustained workload of the testbench, over the window in which that workload runs.
# Each power run prints the window's edges: the full load from its first engine frame to the
# frame at which adaptation stops, fixed filters from their first frame to the end, and idle from
# the end of the reset to the end. The core supply enters only through the five VDD and five VSS
# pads, and sign-off feeds a net with pads at its pad pins, so no other feed points are listed.
[power]
workload = "$workload"
from_ns = "power_window_start_ns"
to_ns = "power_window_end_ns"

# Crossings. Every synchronizer is an rtl/sync_2ff.sv instance, and every multi-bit crossing is
# held data taken once after a synchronized toggle.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives rst_n straight to every register and changes it only while the shift clock is stopped"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_clkrst.u_reset_sync.*"]
modes = ["func", "bist"]
reason = "rst_n asserts at once and is released to the CLK domain through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_core.u_spi.u_reset_seen_sync.*"]
gated_by = ["spi_cs_n"]
modes = ["func", "bist"]
reason = "the SPI post-reset block samples the pad reset in CLK, and cs_n high clears it"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
modes = ["func", "bist"]
reason = "rst_n clears the SPI frame, holding and acknowledge registers, whose inputs still equal their reset values at the release because CLK leaves reset later, and a frame open across the reset stays cleared by the post-reset block until cs_n has been high"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_tap.*"]
modes = ["func", "bist"]
reason = "rst_n clears the TAP's SCAN_MODE and MBIST enables, which load only in Update-IR, so a release outside that state leaves them cleared"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n resets the TAP and its DONE synchronizer as IEEE 1149.1 asks, and TMS stays high around the release, so the controller stays in Test-Logic-Reset"

[[crossing]]
scheme = "other"
from = ["spi_cs_n", "u_core.u_spi.frame_blocked*"]
modes = ["func", "bist"]
reason = "cs_n high clears the post-reset block in CLK, and the block holds the SCLK frame logic in reset until then, so both change only between frames while SCLK is idle"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.write_toggle*", "u_core.u_spi.read_toggle*", "u_core.u_spi.ack_toggle*"]
reason = "SPI request toggles into CLK and the read acknowledge toggle into SCLK"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_tap.mbist_enable*", "u_core.u_mbist.done*"]
reason = "MBIST start request from TCK into CLK, and DONE from CLK into TCK"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.held_addr*", "u_core.u_spi.held_wdata*"]
reason = "address and write data wait in SCLK holding registers and are taken once in CLK after the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.reg_rdata*"]
reason = "read data are held in CLK and loaded into the SCLK shift register only when the synchronized acknowledge matches the read toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_mbist.fail*"]
reason = "the fail bits change only while DONE is low, and the TAP captures them only behind the synchronized DONE"
