# LIBRARIES
set nldm /opt/orfs/flow/platforms/asap7/lib/NLDM

read_liberty [lsort [glob $nldm/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*]]
read_liberty $nldm/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $nldm/fakeram_256x128.lib $nldm/fakeram7_256x32.lib

# Small cells and the scan, clock-gate and Q-output flip-flops are barred as in the platform.
# DFFHQx4 has no scan twin, so every register maps to the DFFHQN class that the flow swaps to SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# The regular-Vt buffers are read only as the port driver of the constraints. SLVT is left to the layout's repair.
set_dont_use *_ASAP7_75t_R

# DESIGN RULES
set_thread_count $env(SYNTH_THREADS)
set_flatten_separator /
set_keep_hierarchy {upt_ingress upt_timing_loop upt_butterfly upt_lms_update upt_carrier upt_soft_output upt_context_manager}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# SOURCES
read_rtl -top kilauea_upt -ignore_assertions $env(RTL_FILES)

# Instantiated clock gates and asynchronous reset stages stay even where their output is idle in a stub.
set_dont_touch [get_cells -hierarchical {*u_icg *u_first *u_second}]

read_sdc -read_dir /opt/signoff constraints/func.sdc

# BUILD
set out $env(SYNTH_DIR)

synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
write_register_record -flat $out/registers.tsv

# NETLIST AND REFERENCE
write_netlist -flat -paths $out/kilauea_upt.v
write_reference -findings $out/reference.findings $out/reference.v
