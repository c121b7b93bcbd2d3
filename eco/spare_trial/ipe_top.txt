# Spare trial of the top, cluster c12
level ipe_top

# NAND2 of two run-bound register outputs
net spare_trial_c12_nand
connect spare_c12_nand2_0 A _00597_
connect spare_c12_nand2_0 B _00579_
connect spare_c12_nand2_0 Y spare_trial_c12_nand

# Spare flop samples it in place of its tie
connect spare_c12_flop D spare_trial_c12_nand
