# Speed grade meerane_bse_1g2, read after the released settings

# the two-port block's outline and pins, which the speed grade keeps as a
# drop-in
set frozen_rows 630
set frozen_sites 3796
set pin_table [file join [file dirname [info script]] grade_pins.txt]

# The port registers must stay within 5% of 833 ps of their mean (41.65 ps),
# so the antenna input registers are built 33 ps ahead instead of 40, and
# hold at FF on the antenna inputs is paid with hold cells.
set input_clock_lead 33

# spare groups
# One group stands in each tile of an 11 by 9 grid over the core (18.6 by
# 18.9 um), on the open side of a tile that a macro or channel covers in part.
# The two tiles with the most lite_clk registers get two lite_clk flops each.
set spare_columns 11
set spare_rows 9
set spare_group {
  inv0 INVx1_ASAP7_75t_R inv1 INVx1_ASAP7_75t_R buf0 BUFx2_ASAP7_75t_R
  nand0 NAND2x1_ASAP7_75t_R nand1 NAND2x1_ASAP7_75t_R nor0 NOR2x1_ASAP7_75t_R nor1 NOR2x1_ASAP7_75t_R
  aoi0 AOI22x1_ASAP7_75t_R oai0 OAI22x1_ASAP7_75t_R xor0 XOR2x1_ASAP7_75t_R xnor0 XNOR2x1_ASAP7_75t_R
  flop0 SDFHx1_ASAP7_75t_R tie0 TIELOx1_ASAP7_75t_R
}
set spare_lite_tiles 2
set spare_lite_per_tile 2

# revision pairs of STATUS.METAL_REV
set revision_bits 4
set revision_tie_low *u_metal_rev.u_tie_low
set revision_low_name u_tie_low
set revision_high_name u_tie_high
