rtl/kilauea_upt_pkg.sv
rtl/timing/upt_interpolator.sv
rtl/timing/upt_gardner_detector.sv
rtl/timing/upt_timing_filter.sv
rtl/timing/upt_timing_loop.sv
tests/unit/timing/tb_timing.sv
