# Spare mixes of the spare check's test cases, in the form of flow/scripts/spare_cells.tcl
set ::ipe_spare_gates(light) {
  inv INVx2_ASAP7_75t_L 1
  nand2 NAND2x1_ASAP7_75t_L 1
}
set ::ipe_spare_gates(double) {
  inv INVx2_ASAP7_75t_L 1
  nand2 NAND2x1_ASAP7_75t_L 1
}
set ::ipe_spare_flops(light) 1
set ::ipe_spare_flops(double) 2
set ::ipe_spare_ties(light) 2
set ::ipe_spare_ties(double) 2
set ::ipe_spare_flop_master SDFHx1_ASAP7_75t_R
set ::ipe_spare_tie_master TIELOx1_ASAP7_75t_L
