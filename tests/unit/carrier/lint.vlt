`verilator_config
// Rounding and scaling temporaries keep only the bits the format defines.
lint_off -rule UNUSEDSIGNAL -file "*/rtl/carrier/upt_carrier*.sv" -match "Bits of signal are not used: '*sum_*'*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/carrier/upt_carrier*.sv" -match "Bits of signal are not used: '*shifted*'*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/carrier/upt_carrier_bps.sv" -match "Bits of signal are not used: 'square'*"
// Shared files that the unit reads only in part.
lint_off -rule UNUSEDPARAM -file "*/rtl/kilauea_upt_pkg.sv"
lint_off -rule SYMRSVDWORD -file "*/rtl/kilauea_upt_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/common/upt_trig_pkg.sv"
// The RTL carries no timescale. The testbench sets it.
lint_off -rule TIMESCALEMOD
