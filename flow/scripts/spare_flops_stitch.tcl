# After the first global placement: the spare flops, placed and fixed, then the
# scan chains, which take them in
source [file join $::env(IPE_SCRIPTS_DIR) spare_cells.tcl]
ipe_spare_insert_flops
source [file join $::env(IPE_SCRIPTS_DIR) scan_stitch.tcl]

# Keep the flops once the stitch has wired them
ipe_spare_keep_flops 1
