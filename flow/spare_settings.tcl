# SPARE CELLS
# The spare stage places clusters of spare cells in the fill of the routed layout. Each cluster
# holds the mix below in LVT, the flavour that synthesis maps to, so that a spare can join the
# LMS update's and the carrier's paths. Clusters beside the macro ports also hold hold buffers.
set spare_logic_mix {
  flop  SDFHx1_ASAP7_75t_L  3
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2  NOR2x1_ASAP7_75t_L  2
  aoi22 AOI22x1_ASAP7_75t_L 2
  oai22 OAI22x1_ASAP7_75t_L 1
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  and2  AND2x2_ASAP7_75t_L  1
  or2   OR2x2_ASAP7_75t_L   1
  xor2  XOR2x1_ASAP7_75t_L  1
  inv   INVx2_ASAP7_75t_L   2
  buf2  BUFx2_ASAP7_75t_L   1
}
set spare_hold_mix {
  hold1 HB1xp67_ASAP7_75t_L 2
  hold2 HB2xp67_ASAP7_75t_L 2
  hold3 HB3xp67_ASAP7_75t_L 2
  hold4 HB4xp67_ASAP7_75t_L 2
}
set spare_tie_low    TIELOx1_ASAP7_75t_L
set spare_tie_high   TIEHIx1_ASAP7_75t_L
set spare_tie_fanout 34     ;# input pins on one tie cell, whose Liberty sets no load limit

# Each kind's inputs are tied to the level at which it leaks least at SS in the kit's Liberty,
# low for most kinds and high for these. Tied low alone, the spares leaked 15 uW in all.
set spare_high_kinds {nor2 aoi21 or2 buf2 hold1 hold2 hold3 hold4}

# Reach is the Manhattan distance from a logic cell to the centre of its nearest cluster. A
# spare that joins a net at that distance adds up to twice the reach of wire, about 0.9 ps/um
# with an x2 drive at SS and 0.011 ps/um2 of wire delay. The reach of each unit spends its
# worst setup slack at SS less 10 ps for the spare's own stage, at most 30 ps.
set spare_reach_um {u_carrier 15.0 u_lms 25.0 default 26.0}
# The output register's 53 cells run as a strip through the carrier and count with the cells
# outside the units.
set spare_units {u_ingress u_timing u_equalizer u_lms u_carrier u_context}
set spare_macros {u_ctx0 u_ctx1 u_ctx2 u_ctx3 u_err u_slip}
set spare_register_units {u_context/u_registers u_context/u_apb}
set spare_leaf_min_sinks 8
