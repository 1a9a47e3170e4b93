rtl/kilauea_upt_pkg.sv
rtl/common/upt_trig_pkg.sv
rtl/equalizer/upt_butterfly.sv
rtl/equalizer/upt_lms_update.sv
-v tb/models/upt_kit_cells.v
tests/unit/equalizer/tb_equalizer.sv
