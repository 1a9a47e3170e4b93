{
  "top": "kilauea_upt",
  "files": [
    "build/eco14/src/rtl/kilauea_upt_pkg.sv",
    "build/eco14/src/rtl/common/upt_trig_pkg.sv",
    "build/eco14/src/rtl/common/upt_clock_gate.sv",
    "build/eco14/src/rtl/common/upt_reset_sync.sv",
    "build/eco14/src/rtl/common/upt_sram_ctx.sv",
    "build/eco14/src/rtl/common/upt_sram_stat.sv",
    "build/eco14/src/rtl/common/upt_sync_bit.sv",
    "build/eco14/src/rtl/ingress/upt_ingress.sv",
    "build/eco14/src/rtl/ingress/upt_ingress_reader.sv",
    "build/eco14/src/rtl/ingress/upt_lane_deskew.sv",
    "build/eco14/src/rtl/ingress/upt_lane_writer.sv",
    "build/eco14/src/rtl/timing/upt_gardner_detector.sv",
    "build/eco14/src/rtl/timing/upt_interpolator.sv",
    "build/eco14/src/rtl/timing/upt_timing_filter.sv",
    "build/eco14/src/rtl/timing/upt_timing_loop.sv",
    "build/eco14/src/rtl/equalizer/upt_butterfly.sv",
    "build/eco14/src/rtl/equalizer/upt_lms_update.sv",
    "build/eco14/src/rtl/carrier/upt_carrier.sv",
    "build/eco14/src/rtl/carrier/upt_carrier_bps.sv",
    "build/eco14/src/rtl/carrier/upt_carrier_llr.sv",
    "build/eco14/src/rtl/carrier/upt_carrier_preamble.sv",
    "build/eco14/src/rtl/carrier/upt_soft_output.sv",
    "build/eco14/src/rtl/context/upt_apb_slave.sv",
    "build/eco14/src/rtl/context/upt_context_manager.sv",
    "build/eco14/src/rtl/context/upt_event_counter.sv",
    "build/eco14/src/rtl/context/upt_grant_sequencer.sv",
    "build/eco14/src/rtl/context/upt_macro_port.sv",
    "build/eco14/src/rtl/context/upt_register_file.sv",
    "build/eco14/src/rtl/kilauea_upt.sv"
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
      "build/eco14/src/tb/upt_tb_pkg.sv",
      "build/eco14/src/tb/upt_tb.sv",
      "build/eco14/src/tb/models/fakeram_256x128.v",
      "build/eco14/src/tb/models/fakeram7_256x32.v",
      "build/eco14/src/tb/models/upt_kit_cells.v"
    ],
    "inc": [],
    "data": [
      "build/eco14/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +vectors=build/eco14/src/tests/cases",
      "+test=drift +vectors=build/eco14/src/tests/cases",
      "+test=core_reset +vectors=build/eco14/src/tests/cases",
      "+test=apb_reset +vectors=build/eco14/src/tests/cases",
      "+test=lane_reset +vectors=build/eco14/src/tests/cases",
      "+test=back_to_back +vectors=build/eco14/src/tests/cases",
      "+test=apb_collisions +vectors=build/eco14/src/tests/cases",
      "+test=grant_errors +vectors=build/eco14/src/tests/cases",
      "+test=review +vectors=build/eco14/src/tests/cases",
      "+test=preamble +vectors=build/eco14/src/tests/cases",
      "+test=config_edges +vectors=build/eco14/src/tests/cases",
      "+test=config_bursts +vectors=build/eco14/src/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco14/src/model/kilauea_model/top.py",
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
