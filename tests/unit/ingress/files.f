rtl/kilauea_upt_pkg.sv
rtl/common/upt_sync_bit.sv
rtl/ingress/upt_lane_writer.sv
rtl/ingress/upt_ingress_reader.sv
rtl/ingress/upt_lane_deskew.sv
rtl/ingress/upt_ingress.sv
tests/unit/ingress/tb_ingress.sv
