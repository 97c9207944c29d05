{
  "top": "madanga",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_stage.sv",
    "rtl/sram_sp_256x32.sv",
    "rtl/sram_sp_256x48.sv",
    "rtl/sram_dp_256x32.sv",
    "rtl/clk_reset.sv",
    "rtl/pdm_cic.sv",
    "rtl/fir_decim.sv",
    "rtl/bq_adder.sv",
    "rtl/bq_multiplier.sv",
    "rtl/bq_engine.sv",
    "rtl/lms_adder.sv",
    "rtl/lms_multiplier.sv",
    "rtl/lms_lane.sv",
    "rtl/lms_engine.sv",
    "rtl/out_stage.sv",
    "rtl/spi_slave.sv",
    "rtl/reg_file.sv",
    "rtl/jtag_tap.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/madanga_core.sv",
    "rtl/madanga.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2338,
      "target_ns": 7.2338
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "madanga_tb",
    "files": [
      "tb/spi_master.sv",
      "tb/spi_second_slave.sv",
      "tb/jtag_driver.sv",
      "tb/pdm_microphone.sv",
      "tb/amp_monitor.sv",
      "tb/madanga_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=fixed +seed=2",
      "+test=idle +seed=3",
      "+test=modes +seed=4",
      "+test=spi +seed=5",
      "+test=resets +seed=6",
      "+test=tap +seed=7",
      "+test=mbist +seed=8",
      "+test=bank +seed=9",
      "+test=overload +seed=10"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/madanga_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "sdc/madanga_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_lms_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
