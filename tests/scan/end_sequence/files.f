rtl/kilauea_upt_pkg.sv
rtl/common/upt_trig_pkg.sv
rtl/common/upt_clock_gate.sv
rtl/common/upt_reset_sync.sv
rtl/common/upt_sram_ctx.sv
rtl/common/upt_sram_stat.sv
rtl/common/upt_sync_bit.sv
rtl/ingress/upt_ingress.sv
rtl/ingress/upt_ingress_reader.sv
rtl/ingress/upt_lane_deskew.sv
rtl/ingress/upt_lane_writer.sv
rtl/timing/upt_gardner_detector.sv
rtl/timing/upt_interpolator.sv
rtl/timing/upt_timing_filter.sv
rtl/timing/upt_timing_loop.sv
rtl/equalizer/upt_butterfly.sv
rtl/equalizer/upt_lms_update.sv
rtl/carrier/upt_carrier.sv
rtl/carrier/upt_carrier_bps.sv
rtl/carrier/upt_carrier_llr.sv
rtl/carrier/upt_carrier_preamble.sv
rtl/carrier/upt_soft_output.sv
rtl/context/upt_apb_slave.sv
rtl/context/upt_context_manager.sv
rtl/context/upt_event_counter.sv
rtl/context/upt_grant_sequencer.sv
rtl/context/upt_macro_port.sv
rtl/context/upt_register_file.sv
rtl/kilauea_upt.sv
tb/models/fakeram_256x128.v
tb/models/fakeram7_256x32.v
tb/models/upt_kit_cells.v
tests/scan/end_sequence/tb_end_sequence.sv
