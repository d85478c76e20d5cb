# Revision 1 of the speed grade as gates of the spare kinds, over nets of
# the start's final netlist. scripts/change_list.py assigns each gate to a
# spare and writes eco/metal_rev1_changes.tsv.
#
# gate NAME KIND OUTPUT PIN=NET ...   a spare gate; OUTPUT and NET may be new
#                                     nets (m1_*), FLOP.QN names a spare
#                                     flip-flop's existing output net
# flop NAME KIND PIN=NET ...          a spare flip-flop; only the listed pins
#                                     change, scan and clock stay
# pin INSTANCE PIN NET                a pin of a start cell moves to NET (- for none)
#
# start nets used
#   _029143_  write_word > 4 (AXI write error decode)
#   _029138_  no register write this cycle
#   net2657   s_axil_awaddr[4] after its input buffer
#   net2691   s_axil_wstrb[0] after its input buffer
#   net742    lite_reset inverted
#   net4588   the CLEAR_STATUS command level's next value (hold buffer output)
#   net2666 net2677 net2683 net2684   s_axil_wdata[3:0] after their input buffers
#   _010997_  clear_pulse inverted (its register's QN)
#   _030137_  the unread output net of bit 28's tie-high

# write to STATUS with byte strobe 0, out of reset
gate status_word nor m1_status_word A=_029143_ B=_029138_
gate status_write_n nand m1_status_write_n A=m1_status_word B=net2657
gate strobe_n nand m1_strobe_n A=net2691 B=net742
gate status_clear nor m1_status_clear A=m1_status_write_n B=m1_strobe_n

# clear level: CLEAR_STATUS or a write to STATUS
gate clear_load_n nor m1_clear_load_n A=net4588 B=m1_status_clear
gate clear_load inv m1_clear_load A=m1_clear_load_n
pin u_bse.u_regs.clear_level$_SDFF_PP0_ D m1_clear_load

# mask bit i: loaded with wdata[i] by a STATUS write, with 1 by CLEAR_STATUS,
# held otherwise. Bits 0 and 1 take an AOI22 with wdata inverted, bits 2 and 3
# an OAI22 with the STATUS write's zero bits, so that both kinds of the two
# register-block tiles serve.
gate data0_n inv m1_data0_n A=net2666
gate mask0_next aoi m1_mask0_next A1=m1_status_clear A2=m1_data0_n B1=m1_clear_load_n B2=mask0.QN
flop mask0 lite D=m1_mask0_next
gate data1_n inv m1_data1_n A=net2677
gate mask1_next aoi m1_mask1_next A1=m1_status_clear A2=m1_data1_n B1=m1_clear_load_n B2=mask1.QN
flop mask1 lite D=m1_mask1_next
gate data2_zero nor m1_data2_zero A=m1_status_write_n B=net2683
gate mask2_next oai m1_mask2_next A1=m1_clear_load_n A2=m1_data2_zero B1=m1_clear_load B2=mask2.QN
flop mask2 lite D=m1_mask2_next
gate data3_zero nor m1_data3_zero A=m1_status_write_n B=net2684
gate mask3_next oai m1_mask3_next A1=m1_clear_load_n A2=m1_data3_zero B1=m1_clear_load B2=mask3.QN
flop mask3 lite D=m1_mask3_next

# flag i keeps its value unless the clear pulse and mask bit i are both high
gate clear0 nor m1_clear0 A=_010997_ B=mask0.QN
gate keep0 inv m1_keep0 A=m1_clear0
pin _080480_ A3 m1_keep0
gate clear1 nor m1_clear1 A=_010997_ B=mask1.QN
gate keep1 inv m1_keep1 A=m1_clear1
pin _080481_ A3 m1_keep1
gate clear2 nor m1_clear2 A=_010997_ B=mask2.QN
gate keep2 inv m1_keep2 A=m1_clear2
pin _080482_ A3 m1_keep2
gate clear3 nor m1_clear3 A=_010997_ B=mask3.QN
gate keep3 inv m1_keep3 A=m1_clear3
pin _080483_ A3 m1_keep3

# METAL_REV = 1: bit 28 from its tie-high, whose unread net the tie-low
# takes over
pin u_bse.u_regs.gen_metal_rev\[0\].u_metal_rev.u_tie_low L _030137_
pin u_bse.u_regs.gen_metal_rev\[0\].u_metal_rev.u_tie_high H u_bse.u_regs.gen_metal_rev\[0\].u_metal_rev.revision_bit
