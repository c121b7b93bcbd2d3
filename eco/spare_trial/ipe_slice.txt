# Spare trial of the slice, cluster c05
level ipe_slice

# NAND2 of two engine register outputs
net spare_trial_c05_nand
connect spare_c05_nand2_0 A _04893_
connect spare_c05_nand2_0 B _06297_
connect spare_c05_nand2_0 Y spare_trial_c05_nand

# Spare flop samples it in place of its tie
connect spare_c05_flop D spare_trial_c05_nand
