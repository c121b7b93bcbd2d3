# Release 2.1 on the routed release 2.0 top: result bit 29 older and ID 0x1FE0_0003
level ipe_top

# Inputs of the result output register (u_result_out). Each is taken where its
# wires stay on M1 to M4, ahead of its hold buffers where that holds.
#   run[0] _12437_, run[1] _12441_, run[2] net20388 (after hold23037)
#   mask[1] net20321 (after hold22970), mask[2] _12465_, mask[3] _12469_,
#   mask[4] net20248 (after hold22897), mask[5] _12477_, mask[6] net19712
#   (after hold22361), mask[7] _12485_
#   load enable net22254 and its complement net22260, copies by rebuffer24903 and rebuffer24909

# Decode of the run and the mask groups
net older_run0_n
connect spare_c38_inv_0 A _12437_
connect spare_c38_inv_0 Y older_run0_n

net older_run2_n
connect spare_c46_inv_1 A net20388
connect spare_c46_inv_1 Y older_run2_n

net older_mask67
connect spare_c38_or2_0 A net19712
connect spare_c38_or2_0 B _12485_
connect spare_c38_or2_0 Y older_mask67

net older_mask45
connect spare_c46_or2_0 A net20248
connect spare_c46_or2_0 B _12477_
connect spare_c46_or2_0 Y older_mask45

net older_mask4to7_n
connect spare_c46_nor2_0 A older_mask45
connect spare_c46_nor2_0 B older_mask67
connect spare_c46_nor2_0 Y older_mask4to7_n

net older_mask4to7
connect spare_c46_inv_0 A older_mask4to7_n
connect spare_c46_inv_0 Y older_mask4to7

net older_mask23_n
connect spare_c38_nor2_0 A _12465_
connect spare_c38_nor2_0 B _12469_
connect spare_c38_nor2_0 Y older_mask23_n

net older_mask2to7
connect spare_c38_nand2_0 A older_mask23_n
connect spare_c38_nand2_0 B older_mask4to7_n
connect spare_c38_nand2_0 Y older_mask2to7

# Runs 0 to 3 selected: masks 4 to 7, or mask 3 above run 1 or 3, or any of masks 1 to 3 above runs 0 and 2
net older_low1_n
connect spare_c46_aoi21_0 A1 _12469_
connect spare_c46_aoi21_0 A2 older_run0_n
connect spare_c46_aoi21_0 B older_mask4to7
connect spare_c46_aoi21_0 Y older_low1_n

net older_low0_n
connect spare_c38_aoi21_0 A1 net20321
connect spare_c38_aoi21_0 A2 older_run0_n
connect spare_c38_aoi21_0 B older_mask2to7
connect spare_c38_aoi21_0 Y older_low0_n

net older_low
connect spare_c38_oai21_0 A1 _12441_
connect spare_c38_oai21_0 A2 older_low0_n
connect spare_c38_oai21_0 B older_low1_n
connect spare_c38_oai21_0 Y older_low

# Runs 4 to 7 selected: the same with masks 5 to 7
net older_high1_n
connect spare_c46_nand2_0 A _12485_
connect spare_c46_nand2_0 B older_run0_n
connect spare_c46_nand2_0 Y older_high1_n

net older_high0_n
connect spare_c46_aoi22_0 A1 _12477_
connect spare_c46_aoi22_0 A2 older_run0_n
connect spare_c46_aoi22_0 B1 older_mask67
connect spare_c46_aoi22_0 B2 older_mask67
connect spare_c46_aoi22_0 Y older_high0_n

net older_high
connect spare_c46_oai21_0 A1 _12441_
connect spare_c46_oai21_0 A2 older_high0_n
connect spare_c46_oai21_0 B older_high1_n
connect spare_c46_oai21_0 Y older_high

# Select by run bit 2, inverted
net older_next_n
connect spare_c38_oai22_0 A1 older_run2_n
connect spare_c38_oai22_0 A2 older_high
connect spare_c38_oai22_0 B1 net20388
connect spare_c38_oai22_0 B2 older_low
connect spare_c38_oai22_0 Y older_next_n

# Register with the result fields' load enable; the flop keeps its clock and scan connections
net older_d
connect spare_c38_aoi22_0 A1 net22254
connect spare_c38_aoi22_0 A2 older_next_n
connect spare_c38_aoi22_0 B1 net22260
connect spare_c38_aoi22_0 B2 scan_chain_0_12
connect spare_c38_aoi22_0 Y older_d
connect spare_c38_flop D older_d

# Drive result_data[29] in place of its tie cell, which keeps a net of its own so
# that it stays in the netlist
net result_data29_tie
connect _51914__9 L result_data29_tie
connect spare_c38_inv_1 A scan_chain_0_12
connect spare_c38_inv_1 Y result_data[29]

# ID bit 0: 1 on a read of ID unless a RUN or CONFIG read overrides it
net id_overridden
connect spare_c01_nand2_0 A _07832_
connect spare_c01_nand2_0 B _07833_
connect spare_c01_nand2_0 Y id_overridden

net id_bit0
connect spare_c01_nor2_0 A _07834_
connect spare_c01_nor2_0 B id_overridden
connect spare_c01_nor2_0 Y id_bit0

net rdata_bit0
connect spare_c01_or2_0 A net589
connect spare_c01_or2_0 B id_bit0
connect spare_c01_or2_0 Y rdata_bit0
connect output590 A rdata_bit0
