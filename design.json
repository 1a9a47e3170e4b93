{
  "top": "kilauea_upt",
  "files": [
    "rtl/kilauea_upt_pkg.sv",
    "rtl/common/upt_trig_pkg.sv",
    "rtl/common/upt_clock_gate.sv",
    "rtl/common/upt_reset_sync.sv",
    "rtl/common/upt_sram_ctx.sv",
    "rtl/common/upt_sram_stat.sv",
    "rtl/common/upt_sync_bit.sv",
    "rtl/ingress/upt_ingress.sv",
    "rtl/ingress/upt_ingress_reader.sv",
    "rtl/ingress/upt_lane_deskew.sv",
    "rtl/ingress/upt_lane_writer.sv",
    "rtl/timing/upt_gardner_detector.sv",
    "rtl/timing/upt_interpolator.sv",
    "rtl/timing/upt_timing_filter.sv",
    "rtl/timing/upt_timing_loop.sv",
    "rtl/equalizer/upt_butterfly.sv",
    "rtl/equalizer/upt_lms_update.sv",
    "rtl/carrier/upt_carrier.sv",
    "rtl/carrier/upt_carrier_bps.sv",
    "rtl/carrier/upt_carrier_llr.sv",
    "rtl/carrier/upt_carrier_preamble.sv",
    "rtl/carrier/upt_soft_output.sv",
    "rtl/context/upt_apb_slave.sv",
    "rtl/context/upt_context_manager.sv",
    "rtl/context/upt_event_counter.sv",
    "rtl/context/upt_grant_sequencer.sv",
    "rtl/context/upt_macro_port.sv",
    "rtl/context/upt_register_file.sv",
    "rtl/kilauea_upt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane0_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "lane1_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "lane2_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "lane3_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane0_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tb",
    "files": [
      "build/src/tb/upt_tb_pkg.sv",
      "build/src/tb/upt_tb.sv",
      "build/src/tb/models/fakeram_256x128.v",
      "build/src/tb/models/fakeram7_256x32.v",
      "build/src/tb/models/upt_kit_cells.v"
    ],
    "inc": [],
    "data": [
      "build/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +vectors=build/src/tests/cases",
      "+test=drift +vectors=build/src/tests/cases",
      "+test=core_reset +vectors=build/src/tests/cases",
      "+test=apb_reset +vectors=build/src/tests/cases",
      "+test=lane_reset +vectors=build/src/tests/cases",
      "+test=back_to_back +vectors=build/src/tests/cases",
      "+test=apb_collisions +vectors=build/src/tests/cases",
      "+test=grant_errors +vectors=build/src/tests/cases",
      "+test=review +vectors=build/src/tests/cases",
      "+test=preamble +vectors=build/src/tests/cases",
      "+test=config_edges +vectors=build/src/tests/cases",
      "+test=config_bursts +vectors=build/src/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/src/model/kilauea_model/top.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
