rtl/kilauea_upt_pkg.sv
rtl/common/upt_sync_bit.sv
rtl/common/upt_reset_sync.sv
rtl/common/upt_sram_ctx.sv
rtl/common/upt_sram_stat.sv
rtl/context/upt_event_counter.sv
rtl/context/upt_macro_port.sv
rtl/context/upt_grant_sequencer.sv
rtl/context/upt_apb_slave.sv
rtl/context/upt_register_file.sv
rtl/context/upt_context_manager.sv
tb/models/fakeram_256x128.v
tb/models/fakeram7_256x32.v
tb/models/upt_kit_cells.v
tests/unit/context/tb_context.sv
