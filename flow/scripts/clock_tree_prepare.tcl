# Clock tree preparation

# The tree builder refuses a kept sink: free the spare flops until it is built
source [file join $::env(IPE_SCRIPTS_DIR) spare_cells.tcl]
ipe_spare_keep_flops 0

# Estimate clock wires on M5, where the tree is routed, not by the platform's
# average of all layers
set_wire_rc -clock -layer M5
