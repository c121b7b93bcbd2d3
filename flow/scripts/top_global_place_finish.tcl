# After the top's global placement: the regions released, then the spare gates
source [file join $::env(IPE_SCRIPTS_DIR) top_release_regions.tcl]
source [file join $::env(IPE_SCRIPTS_DIR) spare_gates.tcl]
