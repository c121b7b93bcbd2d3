# After global placement, before repair and detailed placement: the spare gates
source [file join $::env(IPE_SCRIPTS_DIR) spare_cells.tcl]
ipe_spare_insert_gates
