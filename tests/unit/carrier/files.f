rtl/kilauea_upt_pkg.sv
rtl/common/upt_trig_pkg.sv
rtl/carrier/upt_carrier_bps.sv
rtl/carrier/upt_carrier_preamble.sv
rtl/carrier/upt_carrier_llr.sv
rtl/carrier/upt_carrier.sv
rtl/carrier/upt_soft_output.sv
tests/unit/carrier/tb_carrier.sv
