# After the top's global placement: the regions released, the reorder banks' clock gates, then the spare gates
source [file join $::env(IPE_SCRIPTS_DIR) top_release_regions.tcl]
source [file join $::env(IPE_SCRIPTS_DIR) macro_gates.tcl]
source [file join $::env(IPE_SCRIPTS_DIR) spare_gates.tcl]
